# Scorpius-CE

Scorpius-CE is the pilot channel estimator and interpolator of a DVB-T/H-class
demodulator. It takes the FFT output one carrier per cycle, tracks the channel
at every third carrier with a two-state Kalman filter per position and
diversity branch, interpolates the estimate and its slope to every carrier,
cancels the first-order inter-carrier interference, and hands each carrier to
the equalizer exactly 32 cycles after it arrived. It is one flat block on IHP
SG13G2 with a 117.5 MHz core clock, a 50 MHz AHB-Lite fabric clock and six
512x64 single-port SRAMs.

![Routed layout of run flow-20](doc/images/routed.png)

The picture is the routed design of run flow-20, the layout of the present
RTL and of Release 1.1: the six macros as three pairs in one column on the
west edge, each pair's channel wires leaving east through its mouth, the PLL keep-out at the north-east corner, and the
standard cells east of the column.

## Releases

Release 1.1 hands the present RTL to chip integration as the final routed
database of run flow-20 and its views, committed at cc28763. It is **not
signed off**. Its release sign-off, the checks stage of `make signoff`, gives
SIGNOFF FAIL with 28 checks passed and `mutants` failed, the miss of
Release 1.0. The `clocks` check failed only on its pending row, which named
a port skew miss of the run before that flow-20 mended, and the row was
removed after the run. Every check of the project's own passes.

Release 1.1 mends three defects of Release 1.0 (run flow-17): the
inter-carrier interference canceller added the first-order interference
instead of removing it, a BIST write presented in the first cycles of
hresetn could reach a macro, and a power-up state could run the BIST
hand-over without `bist_en`. Its views add an early timing model at each
corner and take each corner's SPEF from sign-off's own extraction. flow-20
is a resumed `make signoff`, not a rebuild from a clean checkout. It ran the
three ECO rounds, the views and the checks stage with the present scripts
on the synthesis, placement, tree and route of flow-18, in a copy of the
build folder that flow-18's `make signoff` made
(`runs/flow-20-clock-box.rst`).
`doc/release.rst` records both releases, and the open items stand in
`signoff/pending`.

## Targets and results

The first seven rows are of the present RTL, from `bash .ci/run` on a clean
clone at commit f85da5b. The rows from the cell count on are of flow-20, the
present RTL's layout and Release 1.1, from the checks stage of its
`make signoff` after commit cc28763, which runs the release sign-off and the
project's own checks on its final database. Release 1.0's figures are in
`doc/release.rst`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Function, bit-exact against the model | every bench run passes | 12 of 12 runs pass on the RTL (sign-off's bench check, 16 of 16 items) | CI at f85da5b |
| Throughput | one result per cycle over a burst | output_rate_pct 100 | same |
| Latency | at most 32 cycles, fixed | latency_cycles 32, every carrier | same |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.7% of branches | same |
| Mutants | 85% of 30, and 70% of 20 in control | 25 of 30 (missed), 19 of 20 | same |
| Negative rounding ties of K1 and K0 P01p | seen by the bench | both copies rounding toward zero fail | `make tie-check`, same |
| No unknown control output after reset | four-state simulation | pass, with every case statement as a mux tree | `make xcheck`, same |
| Cells | about 61,000 planned (the requirements' 31,000, corrected at the first synthesis), 62,000 in the limits | 61,162 without ABC buffers (849,903 um2) | flow-18 synthesis |
| Setup, signed off | met at slow in both modes, 8.51 ns with 0.26 ns uncertainty and 5% derate | met, +0.113 ns | flow-20 `make signoff` |
| Hold, signed off | met at every corner, 50 ps uncertainty | met, +0.169 ns at slow, +0.096 ns at typical, +0.036 ns at fast (a BIST write data bit at a macro), outputs +0.176 ns at fast | same |
| Slew, capacitance, fanout | sign-off | met at every corner; every port buffered | same |
| Register equivalence with the RTL (`rtl`, `equiv`) | sign-off | pass | same |
| Routing, antennas | no violation | pass, 0 router violations and 0 antenna nets | same |
| Clocks | port registers within 0.5 ns of the mean | met, 0.343 ns at slow (u_pilot.pilot_z_i[4]_reg, late), 0 of 226 over | same |
| Grid, parasitics, crossings | sign-off | pass | same |
| Static IR drop | at most 3% per rail | 0.083% (1.00 mV) on VDD, 0.082% (0.99 mV) on VSS | same |
| DRC, LVS | no violation | pass, without the kit's extra DRC rules | same; the extra rules pass on flow-20 too (`make decks`) |
| Outline | about 1.6:1, 52% starting utilization | die 2469.60 x 1546.02 um, core 2450.40 x 1530.90 um | RTL freeze |
| Idle power | at most 15% of full load | 13.08%, 7.32 of 55.98 mW | `make power` on flow-20's final netlist, extracted, typical corner |
| One-branch 2K power | at most 60% of full load | 57.35%, 32.10 mW | same |
| Flip-flops behind clock gates | at least 90% | 95.34% of 6,547 | `make gated`, same netlist |
| Scan shift through every chain | eight chains | pass, seven of 877 flip-flops on clk and one of 380 on hclk | `make scan-shift` on flow-20's final database |
| Hand-off views | GDS, LEF, Liberty at slow and fast | GDS, LEF, Liberty and early Liberty at slow, typical and fast, netlists, SPEF, SDC of both modes; read back within 2% or 5 ps | `make views`, `make check-views` in flow-20 |

The layout figures are from sign-off of flow-20's final database with
sign-off's own extraction at three corners, and `runs/signoff.csv` records
its main figures (`signoff run --record` on the same database). The power windows come from the
testbench's workload run on the same netlist with its extracted parasitics,
standard cells only, as the specification asks. The six macros add an
estimated 11.93 mW at full load, priced from their Liberty at the accesses
counted in the run. Sign-off's own power figure, 49.6 mW, is the average
over the whole workload run at the typical corner and includes 2.0 mW for
each macro.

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
self-checking testbench, the unit benches, the constraints of both modes,
the flow to GDS with a timing ECO on the routed database, and the hand-off
views are in place. The bench passes bit-exactly in every run on the RTL.

flow-16 keeps flow-15's synthesis, placement, tree and route and repeats
its ECO with the changed nets routed along their old paths, which meets
setup at sign-off. Two more ECO rounds, each on sign-off's parasitics of
the round before, meet slew, capacitance and hold. See
`runs/flow-16-eco-routes.rst`. flow-17 is `make signoff` from a clean
checkout, which rebuilt every stage in 3 h 34 min and came to the same
database (`runs/flow-17-clean-signoff.rst`).

After Release 1.0 the canceller's sign was reversed in the specification,
the model and the RTL, and a model test and the bench's ici_doppler case
now check that the canceller lowers the error against the carrier without
interference (1.19 dB below the input error). The BIST port takes a command
only while `bist_ready` is high, and a reset returns a port that the core has
not selected to idle, which the bist run and the BIST unit bench check. The
specification now asks for 200 ns of both resets at power-up, within which
the four-state check shows every control output known. The hand-off views
take each corner's SPEF from sign-off's own extraction and add an early
timing model at each corner, and `make signoff` resumes stage by stage in
its build folder.

flow-18 laid out the mended RTL from synthesis, and its sign-off found two
faults of the ECO scripts (`runs/flow-18-mended-rtl.rst`). flow-19 and
flow-20 ran the three ECO rounds again from its route with the mended
scripts. flow-19 missed port skew at one register behind a clock net that
the main route had sent round the macro column
(`runs/flow-19-clock-mux-nets.rst`), and flow-20, whose ECO routes such
clock nets again inside their pins' box, passes it.

Closed in Release 1.1, as in Release 1.0: function, throughput and latency,
coverage, setup and hold in both modes at every corner, slew, capacitance and
fanout, routing, antennas, grid, IR drop, clocks, crossings, register
equivalence, DRC, LVS, the power targets, the gated share, scan shift, and
the views with their readback.

The open items, also in `signoff/pending`, and limits:

- Release 1.1's database comes from a resumed `make signoff` on flow-18's
  route (`signoff_run`). A clean checkout at the present scripts rebuilt
  that route and its fill byte for byte, but the ECO rounds, views and
  checks were not rerun from it, so a whole `make signoff` from a clean
  checkout has not run (`runs/flow-20-clock-box.rst`).
- A rerun of `make signoff` skips the project's own stages by content, but
  OpenROAD-flow-scripts judges synthesis through detailed route by file
  dates, so a fresh checkout over an old build folder runs them again.
  A stopped run resumes in the clone that made its build folder.

- 25 of 30 mutants are caught, one short of the 85% bar. Besides the
  inverted clocks (15, 16) and the missing reset of `u_tracker.pilot_stage`
  (21), two change no output: `u_tracker.noise_base[8]` inverted at the
  register's output, which its own hold path restores before the register's
  only read, and a bit of the slope's range compare that is equal for odd
  indices. The bench's README explains each.
- `make signoff` judges as a release, which leaves out the kit's extra DRC
  rules above 10,000 cells. `make decks` runs them, and they passed on
  flow-17's database in 88 minutes on five threads, and on flow-18's in
  162 minutes on six threads beside other runs, and on flow-20's in
  167 minutes on six threads beside other runs.
- The GDS, netlists and SPEF of the views are built by `make views` and are
  not kept in the repository, which holds no netlist, GDS or SPEF. The LEF,
  the Liberty files and the SDC of both modes are committed under `views/`.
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
| views/ | the committed hand-off views: LEF, Liberty at three corners, SDC of both modes |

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
| `make xcheck` | four-state simulation of the RTL with every case statement as a mux tree, no unknown control output after reset |
| `make synth` | synthesis, with the cell count by unit |
| `make place`, `make cts`, `make grt`, `make route` | placement, clock tree, global route, detailed route |
| `make eco`, `make finish` | timing ECO on the routed database (`ECO_SPEF_DIR` names sign-off's parasitics, `ECO_STAGE` and `ECO_START` a later round), fill and GDS |
| `make final-parasitics` | sign-off's extraction of the final database at slow, typical and fast |
| `make views`, `make check-views` | GDS, LEF, netlists, SDC of both modes, and at each corner sign-off's SPEF, a timing model and an early timing model, and their readback |
| `make feeds` | the IR-drop feed points of sign-off, from the floorplan's straps |
| `make scan-shift` | shift through every scan chain of the final database |
| `make signoff` | the whole flow to GDS, three ECO rounds each on sign-off's parasitics of the finished database before it, sign-off's parasitics of the final database, the views, `signoff run --release` and the project's own checks; a rerun skips every stage whose inputs and outputs are unchanged in content, and each stage's wall time goes to `build/stages/times.txt` |
| `make decks` | the kit's DRC decks with the extra rules, which a release leaves out |
| `make flow-report STAGE=3_place` | slow-corner timing of a stage |
| `make flow-image IMAGE_STAGE=6_final` | layout picture of a stage |
| `make power`, `make gated` | power in the three workload windows, gated flip-flops |
| `make tie-check` | the bench on copies of the RTL that round a negative tie of K1 or K0 P01p toward zero, which must fail |
| `make ci-flow`, `make ci-floorplan`, `make ci-early` | the flow checks that CI runs |
