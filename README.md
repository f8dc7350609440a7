# Scorpius-CE

Scorpius-CE is the pilot channel estimator and interpolator of a DVB-T/H-class
demodulator. It takes the FFT output one carrier per cycle, tracks the channel
at every third carrier with a two-state Kalman filter per position and
diversity branch, interpolates the estimate and its slope to every carrier,
cancels the first-order inter-carrier interference, and hands each carrier to
the equalizer exactly 32 cycles after it arrived. It is one flat block on IHP
SG13G2 with a 117.5 MHz core clock, a 50 MHz AHB-Lite fabric clock and six
512x64 single-port SRAMs.

![Routed layout of run flow-15](doc/images/routed.png)

The picture is the routed design of run flow-15 after its ECO: the six
macros as three pairs in one column on the west edge, each pair's channel
wires leaving east through its mouth, the PLL keep-out at the north-east
corner, and the standard cells east of the column.

The design is **not signed off**. See Status for what is open.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Function, bit-exact against the model | every bench run passes | 16 of 16 items pass, also on the final netlist (gatesim) | flow-15 `signoff run` (`build/signoff/flow15`) |
| Throughput | one result per cycle over a burst | output_rate_pct 100 | same |
| Latency | at most 32 cycles, fixed | latency_cycles 32, every carrier | same |
| Coverage | 90% of lines and branches | pass | same |
| Mutants | 85% of 30, and 70% of 20 in control | 25 of 30 (missed), 19 of 20 | same |
| Negative rounding ties of K1 and K0 P01p | seen by the bench | both copies rounding toward zero fail | `make tie-check` |
| Cells | about 61,000 planned (the requirements' 31,000, corrected at the first synthesis), 62,000 in the limits | 61,041 without ABC buffers (849,010 um2) | flow-15 synthesis |
| Core clock, flow estimates, slow corner | 8.51 ns | placed -0.12 ns, after the tree +0.21 ns, global route +0.20 ns after repair | flow-15 |
| Global route | no overflow | no overflow after 19 extra iterations | flow-15 |
| Setup, signed off | met at slow in both modes | -0.886 ns, 6 endpoints (route before the ECO: -0.449 ns) | flow-15 after its ECO, `signoff run` |
| Hold, signed off | met at every corner | -0.124 ns at fast, 8 endpoints on BIST write pins | same |
| Slew, capacitance, fanout | sign-off | 20 slew and 10 capacitance pins over at slow, mostly on BIST write nets; fanout met | same |
| Register equivalence with the RTL (`rtl`) | sign-off | pass | same |
| Routing, antennas | sign-off | pass, 0 router violations and 0 antenna nets | same |
| Grid, clocks, parasitics, crossings | sign-off | pass | same |
| Static IR drop | at most 3% per rail | 0.17% (2.0 mV) | same |
| DRC, LVS | no violation | not run on flow-15; pass on flow-13's first ECO round and on signoff-01 | flow-13, signoff-01 |
| Outline | about 1.6:1, 52% starting utilization | die 2469.60 x 1546.02 um, core 2450.40 x 1530.90 um | RTL freeze |
| Idle power | at most 15% of full load | 12.78%, 7.08 of 55.41 mW | `make power` on flow-15's final netlist, extracted, typical corner |
| One-branch 2K power | at most 60% of full load | 57.20%, 31.69 mW | same |
| Flip-flops behind clock gates | at least 90% | 95.36% of 6,546 | `make gated`, same netlist |

The flow's estimates come from its own stage reports (`make flow-report`) at
the slow corner with the wire models fitted to sign-off's extraction. The
signed-off figures are from `signoff run` on flow-15's final database after
its ECO, with sign-off's own extraction at three corners, all checks but
DRC and LVS. The power windows come from the testbench's workload run on
the same netlist with its extracted parasitics. The SRAMs' own power is
left out, as the specification asks. Sign-off's own power figure is
37.1 mW over the whole workload.

## RTL freeze

The RTL is frozen as of this revision. Its synthesized cell area is
845,961 um2 (61,349 cells without the buffers that ABC inserts), and the six
macros take 900,614 um2. At a starting utilization of 52% over the core less
the PLL keep-out and an aspect of 1.6:1 they give a die of
2469.60 x 1546.02 um and a core of 2450.40 x 1530.90 um from (9.60, 7.56),
with the keep-out from (1724.64, 1001.70) to the die's north-east corner
(735.36 x 536.76 um of core). Later RTL changes need a reason from a report,
a review or a failing test. flow-15 changed the tracker and three stream
units on the reason of sign-off's timing reports of flow-13 and flow-14,
without changing latency, schedule or results (`runs/flow-15-closure.rst`).

## Status

The specification, the model, the RTL at full size (TAPS = 3), the
self-checking testbench, the unit benches, the constraints of both modes and
the flow to GDS with a timing ECO on the routed database are in place. The
bench passes bit-exactly in every run, on the RTL and on the final netlist.

flow-15 rebuilt the design after a reading of flow-14's sign-off. The RTL
changed where sign-off's setup slack was under 0.3 ns in two routed runs
(the tracker's R update and gain, the covariance rounding, the Doppler power
term, the slope rounding and the input counters), with latency, schedule
and results unchanged. The flow's wire models are fitted to sign-off's
extraction, setup is repaired at global route and hold one corner at a
time, every A_DOUT pin drives a buffer fixed at the pin, and the ECO changes
only what it repairs and routes again only those nets (about 1% of them).
The detailed route and the ECO ended with 0 router violations and 0 antenna
nets, and sign-off passes 22 checks. See `runs/flow-15-closure.rst`.

Open items, each also in `signoff/pending`:

- Setup misses by 0.886 ns at 6 endpoints and hold by 0.124 ns at 8, and
  20 pins miss their slew limit and 10 their capacitance limit, on wires
  that the ECO routed again round the macros, mostly the middle pair's BIST
  write data. A second ECO round on these parasitics was not run.
- scan_in[2], [5], [6] and [7] meet logic with no buffer after the ECO.
- 25 of 30 mutants are caught, one short of the 85% bar. Besides the
  inverted clocks (15, 16) and the missing reset of `u_tracker.pilot_stage`
  (21), two new ones change no output: `u_tracker.noise_base[8]` inverted at
  the register's output, which its own hold path restores before the
  register's only read, and a bit of the slope's range compare that is equal
  for odd indices. The bench's README explains each.
- Sign-off's `record` check fails, because `runs/signoff.csv` keeps
  flow-13's figures until a layout passes.
- `make signoff` with the ECO has not run from a clean checkout, and DRC
  and LVS were not run on flow-15.
- The SDC sets no slew limit on clock paths, so the project has no clock-slew
  script of its own. Sign-off's clock-pin slew check passes.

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
`bench`, `coverage`, `mutants`), the rounding-tie check of the bench, the flow through placement with its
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
| `make tie-check` | the bench on copies of the RTL that round a negative tie of K1 or K0 P01p toward zero, which must fail |
| `make ci-flow`, `make ci-floorplan`, `make ci-early` | the flow checks that CI runs |
