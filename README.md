# Scorpius-CE

Scorpius-CE is the pilot channel estimator and interpolator of a DVB-T/H-class
demodulator. It takes the FFT output one carrier per cycle, tracks the channel
at every third carrier with a two-state Kalman filter per position and
diversity branch, interpolates the estimate and its slope to every carrier,
cancels the first-order inter-carrier interference, and hands each carrier to
the equalizer exactly 32 cycles after it arrived. It is one flat block on IHP
SG13G2 with a 117.5 MHz core clock, a 50 MHz AHB-Lite fabric clock and six
512x64 single-port SRAMs.

![Placed design, run flow-06](doc/images/placed.png)

The picture is the placed design of run flow-06: two macro pairs in the
north-west column, the third pair on the south edge beyond the corridor, the
PLL keep-out at the north-east corner, and the standard cells around them.

The design is **not signed off**. No routed database exists yet, because
global routing still overflows over the macro column (see Status).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Function, bit-exact against the model | every bench run passes | 11 of 11 runs pass | `make function`, commit 6353ff9 |
| Throughput | one result per cycle over a burst | output_rate_pct 100 | same |
| Latency | at most 32 cycles, fixed | latency_cycles 32, every carrier | same |
| Coverage | 90% of lines and branches | passes | same |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (open), control passes | same |
| Core clock, setup, slow corner | 8.51 ns, WNS no worse than -0.43 ns placed | placed WNS 0.00 ns, after the tree -0.08 ns | flow-06 |
| Global route | no overflow | 10,201 overflowing tracks, 8,075 over the macros | flow-06 |
| Idle power | at most 15% of full load | 6.49% (estimate), 2.45 of 37.77 mW | `make power`, synthesized netlist of flow-06, typical corner |
| One-branch 2K power | at most 60% of full load | 53.89% (estimate), 20.35 mW | same |
| Flip-flops behind clock gates | at least 90% | 95.48% | `make gated`, same netlist |
| Cells | about 31,000 planned, 62,000 ceiling | 69,349 without ABC buffers (917,166 um2) | flow-06 synthesis |
| Outline | about 1.6:1, 52% starting utilization | die 2513.28 x 1572.48 um, core 2494.08 x 1557.36 um | flow-06 |
| Hold at the fast corner, IR drop, DRC, LVS, antennas | sign-off | not run | |

The power figures come from a zero-delay gate-level run of the workload on the
synthesized netlist at the typical corner, without wires, clock tree or scan,
so they are estimates until the routed netlist and its parasitics exist. The
SRAMs' own power is left out, as the specification asks.

## Status

The specification, the model, the RTL at full size (TAPS = 3), the
self-checking testbench, the unit benches of the crossings and the BIST
hand-over, the constraints of both modes and the flow through placement and
the clock tree are in place. The bench passes bit-exactly in every run, and
`signoff run --early` passes on the placed database.

Open items, each also in `signoff/pending` or in the table above:

- Global routing does not converge. Most overflow is vertical over the macro
  column, where the macros leave no vertical track: buses between the column's
  channels and the logic south of the column are routed straight across the
  macros. Registers fixed in the channels (flow-07) and a region for the
  tracker (flow-08) did not help (runs/flow-07-channel-registers.rst), and the
  flow stays at the settings of flow-06.
- The design has 69,349 cells against a plan of 31,000 and a ceiling of
  62,000. The interpolator, tracker and slope normalizer are each two to five
  times their planned size.
- Mutants: 24 of 30 are caught where 26 are needed. The survivors and their
  reasons are listed in `signoff/pending`.
- Clock tree to sign-off (detailed route, GDS, a whole sign-off run, hand-off
  views, IR drop) has not been run. The RTL is not frozen.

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
| `make place`, `make cts`, `make grt` | placement, clock tree, global route |
| `make flow-report STAGE=3_place` | slow-corner timing of a stage |
| `make power`, `make gated` | power in the three workload windows, gated flip-flops |
| `make ci-flow`, `make ci-floorplan`, `make ci-early` | the flow checks that CI runs |
