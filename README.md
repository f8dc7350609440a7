# Scorpius-CE

Scorpius-CE is the pilot channel estimator and interpolator of a DVB-T/H-class
demodulator. It takes the FFT output one carrier per cycle, tracks the channel
at every third carrier with a two-state Kalman filter per position and
diversity branch, interpolates the estimate and its slope to every carrier,
cancels the first-order inter-carrier interference, and hands each carrier to
the equalizer exactly 32 cycles after it arrived. It is one flat block on IHP
SG13G2 with a 117.5 MHz core clock, a 50 MHz AHB-Lite fabric clock and six
512x64 single-port SRAMs.

![Routed layout of run flow-13](doc/images/routed.png)

The picture is the routed design of run flow-13 after its first ECO round:
the six macros as three pairs in one column on the west edge, each pair's
channel wires leaving east through its mouth, the PLL keep-out at the
north-east corner, and the standard cells east of the column.

The design is **not signed off**. See Status for what is open.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Function, bit-exact against the model | every bench run passes | 12 of 12 runs pass, also on the final netlist (gatesim) | `make function`, flow-14 `signoff run` |
| Throughput | one result per cycle over a burst | output_rate_pct 100 | same |
| Latency | at most 32 cycles, fixed | latency_cycles 32, every carrier | same |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.6% of branches | same |
| Mutants | 85% of 30, and 70% of 20 in control | 27 of 30, 19 of 20 | same |
| Cells | about 61,000 planned (the requirements' 31,000, corrected at the first synthesis), 62,000 in the limits | 60,734 without ABC buffers (843,581 um2) | flow-14 synthesis |
| Core clock, setup, slow corner | 8.51 ns, placed WNS no worse than -0.43 ns | placed -0.03 ns, after the tree -0.00 ns | flow-14 |
| Global route | no overflow | no overflow; detailed route 0 violations | flow-14 |
| Setup, signed off | met at slow in both modes | -0.715 ns, 36 endpoints (flow-13: -0.204 ns, 20 endpoints) | flow-14 after its ECO, `signoff run` |
| Hold, signed off | met at every corner | +0.028 ns | same |
| Slew, capacitance, fanout | sign-off | 19 slew and 30 capacitance pins over at slow; fanout met | same |
| Register equivalence with the RTL (`rtl`) | sign-off | pass (589 of 21,448 points rest on random cycles) | same |
| Routing, antennas | sign-off | 14 Metal4 shorts and 87 antenna nets after the ECO (flow-13: pass) | same |
| Grid, clocks, parasitics, crossings | sign-off | pass | same |
| Static IR drop | at most 3% per rail | 0.49% (5.9 mV) | same |
| DRC, LVS | no violation | pass on flow-13's first ECO round and on signoff-01; not run on flow-14 | flow-13, signoff-01 |
| Outline | about 1.6:1, 52% starting utilization | die 2469.60 x 1546.02 um, core 2450.40 x 1530.90 um | RTL freeze |
| Idle power | at most 15% of full load | 12.95%, 7.20 of 55.61 mW | `make power` on flow-14's netlist before its last ECO step, extracted, typical corner |
| One-branch 2K power | at most 60% of full load | 57.28%, 31.86 mW | same |
| Flip-flops behind clock gates | at least 90% | 95.33% | `make gated`, same netlist |

Placement and clock-tree timing come from the flow's own reports (`make
flow-report`) at the slow corner with scan flip-flops, clock gates, 5% derate
and 0.26 ns uncertainty. The signed-off figures are from `signoff run` on
flow-14's final database after its ECO (`build/signoff/flow14`, and `build/signoff/flow14_mouths` for the layout and
timing checks after the last ECO step), with its own extraction at three
corners. The power windows come from the testbench's
workload run on flow-14's final netlist (`make views`) with its extracted
parasitics at the typical corner. flow-13's netlist, with a clock tree of
sg13g2_buf_16, gave 15.71%. The SRAMs' own power is left out, as the
specification asks. Sign-off's own power figure of flow-14 is 37.3 mW over
the whole workload.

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
self-checking testbench, the unit benches, the constraints of both modes and
the flow to GDS with a timing ECO on the routed database are in place. The
bench passes bit-exactly in every run, on the RTL and on the final netlist.

flow-14 rebuilt the frozen RTL from synthesis with every flip-flop kept
under its register's name, a clock tree of sg13g2_buf_8 with the delay
buffers above late-launching gates removed, and the resizer keeping a fifth
of each slew and capacitance limit in hand. Its global route has no
overflow and its detailed route ended with 0 violations. Its ECO on
sign-off's parasitics left router shorts on two clock nets, and sign-off of
the result passes 22 checks, `rtl`, `crossings` and `ir` among them. See
`runs/flow-14-clock-tree-and-synthesis.rst`. flow-13's second ECO round
remains the last layout whose routing and antenna checks pass, and DRC and
LVS last passed on its first round (`runs/flow-13-route-eco-signoff.rst`).

Open items, each also in `signoff/pending`:

- Setup misses by 0.715 ns at 36 endpoints on flow-14 after its ECO
  (0.204 ns on flow-13), on tracker paths. 19 pins miss their slew limit and
  30 their capacitance limit at the slow corner, down from 51 and 123.
- flow-14's ECO left 52 shorts with the macros' supply stripes. Moving a
  clock driver from its channel to the mouth cleared 38 of them, and 14
  remain on nets that cross a macro's pin-edge band. Its antenna repair was
  not run (87 nets).
- Sign-off's `record` check fails on flow-14, because the figures recorded
  in `runs/signoff.csv` are flow-13's and are kept there until a layout
  passes its routing checks again.
- `make signoff` has run once from a clean checkout (signoff-01), before the
  ECO was part of it. DRC and LVS were not run on flow-14.
- Four mutants survive with no effect at the ports in a zero-delay
  simulation: two inverted clocks (15, 16), the missing reset of
  `u_tracker.pilot_stage` (20) and an enable condition of the interpolator's
  centre tap (97). The bench's README explains each and the closest checks
  that were added.
- The testbench cannot see a one-LSB error of the gain K1 on a negative
  predicted P01, which needs an exact rounding tie that no case reaches.
- The SDC sets no slew limit on clock paths, so the project has no clock-slew
  script of its own. Sign-off's clock-pin slew check passes (93 ps at most).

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
| `make eco`, `make finish` | timing ECO on the routed database (`ECO_SPEF_DIR` names sign-off's parasitics, `ECO_START` a later round's start), fill and GDS |
| `make views` | GDS, LEF, Liberty of both corners, netlists, SPEF and SDC of both modes |
| `make feeds` | the IR-drop feed points of sign-off, from the floorplan's straps |
| `make scan-shift` | shift through every scan chain of the final database |
| `make signoff` | the whole flow to GDS, sign-off's parasitics of the route, the ECO, GDS again, the views, `signoff run` and the project's own checks |
| `make flow-report STAGE=3_place` | slow-corner timing of a stage |
| `make flow-image IMAGE_STAGE=6_final` | layout picture of a stage |
| `make power`, `make gated` | power in the three workload windows, gated flip-flops |
| `make ci-flow`, `make ci-floorplan`, `make ci-early` | the flow checks that CI runs |
