# Scorpius-CE

Scorpius-CE is the pilot channel estimator and interpolator of a DVB-T/H-class
demodulator. It takes the FFT output one carrier per cycle, tracks the channel
at every third carrier with a two-state Kalman filter per position and
diversity branch, interpolates the estimate and its slope to every carrier,
cancels the first-order inter-carrier interference, and hands each carrier to
the equalizer exactly 32 cycles after it arrived. It is one flat block on IHP
SG13G2 with a 117.5 MHz core clock, a 50 MHz AHB-Lite fabric clock and six
512x64 single-port SRAMs.

![Layout of run flow-12](doc/images/placed.png)

The picture is the placed design of run flow-12: the six macros as three pairs in one column on
the west edge, each pair's channel opening east, the PLL keep-out at the
north-east corner, and the standard cells east of the column.

The design is **not signed off**. See Status for what is open.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Function, bit-exact against the model | every bench run passes | 12 of 12 runs pass | `make function` |
| Throughput | one result per cycle over a burst | output_rate_pct 100 | same |
| Latency | at most 32 cycles, fixed | latency_cycles 32, every carrier | same |
| Coverage | 90% of lines and branches | passes | same |
| Mutants | 85% of 30, and 70% of 20 in control | 27 of 30, 18 of 20 | same |
| Cells | about 31,000 planned, 62,000 ceiling | 61,349 without ABC buffers (845,961 um2) | flow-12 synthesis |
| Core clock, setup, slow corner | 8.51 ns, placed WNS no worse than -0.43 ns | placed -0.07 ns, after the tree -0.05 ns | flow-12 |
| Hold, fast corner | met | +0.05 ns after the tree (flow's estimate) | flow-12 |
| Global route | no overflow | 3 tracks, at the channel mouths | flow-12 |
| Outline | about 1.6:1, 52% starting utilization | die 2469.60 x 1546.02 um, core 2450.40 x 1530.90 um | RTL freeze |
| Idle power | at most 15% of full load | 14.82% (estimate), 9.76 of 65.85 mW | `make power`, clock-tree netlist of flow-12, typical corner |
| One-branch 2K power | at most 60% of full load | 58.10% (estimate), 38.26 mW | same |
| Flip-flops behind clock gates | at least 90% | 95.48% | `make gated`, same netlist |
| Routing, DRC, LVS, antennas, IR drop, sign-off timing | sign-off | routed with 0 router violations; setup -1.018 ns and hold -0.165 ns on the flow's own extraction; no GDS, not judged by sign-off | flow-12 |

Timing figures are from the flow's own reports (`make flow-report`) at the
slow corner with scan flip-flops, clock gates, 5% derate and 0.26 ns
uncertainty, with parasitics estimated from placement. The power figures come
from the testbench's workload run on the clock-tree netlist of flow-12, with
parasitics estimated from placement, at the typical corner, so they are
estimates until the routed netlist and its extracted parasitics are used.
The SRAMs' own power is left out, as the specification asks.

## RTL freeze

The RTL is frozen as of this revision. Its synthesized cell area is
845,961 um2 (61,349 cells without the buffers that ABC inserts), and the six
macros take 900,614 um2. At a starting utilization of 52% over the core less
the PLL keep-out and an aspect of 1.6:1 they give a die of
2469.60 x 1546.02 um and a core of 2450.40 x 1530.90 um from (9.60, 7.56),
with the keep-out from (1724.64, 1001.70) to the die's north-east corner
(735.36 x 536.76 um of core). Later RTL changes need a reason from a report,
a review or a failing test.

## Status

The specification, the model, the RTL at full size (TAPS = 3), the
self-checking testbench, the unit benches of the crossings and the BIST
hand-over, the constraints of both modes and the flow through global routing
are in place. The bench passes bit-exactly in every run, mutants and coverage
pass, and `signoff run --early` passes on the placed database of flow-12.

The floorplan changed in this revision. The plan's two-pair column with the
third pair on the south edge overflowed in every global route. All three
pairs now stand as one column on the west edge, every net that reaches into
two pairs is fed from a buffer at each pair's channel mouth, and global
routing is down from 10,201 overflowing tracks (flow-06) to 3 (flow-12), see
`runs/flow-09-macro-column.rst`.

Open items, each also in `signoff/pending`:

- Global routing leaves 3 overflowing tracks at the channel mouths, which
  are left to the detailed router. The stock global route step stops on them
  in its incremental reroute, so the flow has its own step, and antennas are
  repaired after detailed routing only.
- flow-12 is routed (0 router violations after antenna repair), but its
  extracted timing misses setup by 1.018 ns and hold by 0.165 ns. The timing
  ECO (`make eco`) repairs both on the routed database, but its incremental
  detailed route stops on the macro pins' access wires (DRT-1010), and a
  repair at global route stopped on the mouths' overflow (GRT-0232). No GDS
  has been written, so DRC, LVS, antennas, IR drop, sign-off timing in both
  modes and the hand-off views are open. `make signoff` has not been run end
  to end.
- The idle power estimate meets its target by 0.18 points only. The clock
  tree above the gates, which runs in idle, draws most of it, and the
  balancing buffers that the tree builder puts above the gates are about a
  third of that.
- The testbench cannot see a one-LSB error of the gain K1 on a negative
  predicted P01, which needs an exact rounding tie that no case reaches.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`) |
| rtl/ | SystemVerilog, one module per file, top `scorpius_ce` |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact Python model, case generator and model tests |
| tests/ | generated bench cases, unit benches, the four-state check's driver and the project's clock-gate model |
| constraints/ | one SDC per mode, `func` and `scan_shift` |
| flow/ | OpenROAD-flow-scripts configuration and the project's hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the open items |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest.

## Use

The test command is `bash .ci/run`. It runs the model tests, the unit benches,
the four-state reset check, the sign-off checks of function (`lock`, `design`,
`bench`, `coverage`, `mutants`), the flow through placement with its
constraint, macro and supply checks, the floorplan and scan check, and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make model` | model tests |
| `make cases` | regenerates the bench cases from the model |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make units` | unit benches of the crossings and the BIST hand-over |
| `make xcheck` | four-state simulation, no unknown control output after reset |
| `make synth` | synthesis, with the cell count by unit |
| `make place`, `make cts`, `make grt`, `make route` | placement, clock tree, global route, detailed route |
| `make eco`, `make finish` | timing ECO on the routed database, fill and GDS |
| `make views` | GDS, LEF, Liberty of both corners, netlists, SPEF and SDC of both modes |
| `make feeds` | the IR-drop feed points of sign-off, from the floorplan's straps |
| `make scan-shift` | shift through every scan chain of the final database |
| `make signoff` | the whole flow to GDS, the views, `signoff run` and the project's own checks |
| `make flow-report STAGE=3_place` | slow-corner timing of a stage |
| `make power`, `make gated` | power in the three workload windows, gated flip-flops |
| `make ci-flow`, `make ci-floorplan`, `make ci-early` | the flow checks that CI runs |
