flow-20: clock nets routed inside their pins' box
=================================================

flow-20 runs the three ECO rounds of ``make signoff`` again from flow-18's
detailed route, with the clock net guard of commit ccd32cf. It runs in a
copy of flow-19's clone, so the route, the first finish and sign-off's
parasitics of it are reused. It runs on CPUs 6 to 11 at the Makefile's
6 threads, which every ECO stage uses, its detailed routes included. The
run was stopped once in the third round, and the same clone resumed at
commit 022234e, which changes records only. The ledger found every earlier
stage up to date and reran the third round from its start.

Cause
-----

flow-19 missed port skew at slow by 13 ps at one late register
(``runs/flow-19-clock-mux-nets.rst``). ``u_pilot.pilot_z_i[4]_reg`` sits
behind ``clkbuf_1_0_0_clk``, whose input net, the clk trunk split net
``clock_split_net_4926355``, came from the main route 585 um out of its pins'
box round the column's south-west corner. The same net feeds the macros'
clock mux, so the macros' clk also came late. The ECO had only moved early
registers, and it kept every clock net's main route.

Fix
---

Commit ccd32cf makes each first round look at every clock net of the
routed database, the macros' own branch and the nets that it touches
anyway aside. A net whose wire leaves the box of its pins, ports included,
by more than two gcells loses its wire and is routed again with guides over
that box. flow-20's first round found eleven such nets, and the incremental
global route sent two more of the touched clock nets out of their box,
which got the same guides::

   [INFO FLW-0798] ECO clock nets: 11 routed out of their pins' box, to be routed again inside it
   [INFO FLW-0768] ECO nets: 18 nets given guides clear of the macros, 13 of them clock nets out of their pins' box
   [INFO FLW-0766] ECO route: 0 router violations, 0 antenna nets, 229 diodes added

Rounds
------

Each round starts from sign-off's parasitics of the finish before it. The
first round gave 12 clock buffers to six early port registers and routed
clean in 98 minutes. The second began with no hold endpoint and no early
port register, added 88 cells and routed in 20 minutes. The third sized up
three drivers for 13 slew and 3 capacitance violators and added five cells
in 12 minutes::

   [INFO FLW-0760] ECO before: setup 0.113 ns (0 endpoints), TNS 0.000 ns, hold 0.001 ns (0 endpoints), 0 slew and 7 capacitance violators
   [INFO FLW-0760] ECO before: setup 0.113 ns (0 endpoints), TNS 0.000 ns, hold 0.169 ns (0 endpoints), 13 slew and 3 capacitance violators
   [INFO FLW-0760] ECO after repair: setup 0.113 ns (0 endpoints), TNS 0.000 ns, hold 0.169 ns (0 endpoints), 0 slew and 0 capacitance violators
   [INFO FLW-0766] ECO route: 0 router violations, 0 antenna nets, 0 diodes added

The views of the final database were committed before the checks stage
(cc28763). The LEF is unchanged, and the timing models and SDC differ from
flow-19's in their figures and in the port budgets' reference registers.

Sign-off
--------

The checks stage of ``make signoff`` ran the release sign-off and the
project's own checks on the final database. Every check passes but the
mutants. ``clocks`` failed only on its pending row, under which nothing
fails now, and the row was removed after the run::

   PASS  slack        42 of 42 items passed, 648 s
   FAIL  clocks       16 of 17 items passed, 987 s
           fail pending/*: nothing fails under the pending row scorpius_ce:clocks: remove the row
   FAIL  mutants      1 of 2 items passed, 1512 s
   SIGNOFF FAIL scorpius_ce (not signed off): 28 passed; failed: mutants, clocks; not applicable: lock, frozen, levels, faults

The latest port register at slow is still ``u_pilot.pilot_z_i[4]_reg``, now
0.343 ns after the clk mean of 2.782 ns, within the bound of 0.5 ns. A
session of the project's own with the ECO's procedures gave the same figure
before the run. The scan shift, four-state, power, gated, tie-check and view
readback checks pass.

``make decks``, the kit's DRC decks with the extra rules that a release of
this size leaves out, passes on flow-20's GDS in 9,996 s on CPUs 0 to 5::

   PASS  drc          3 of 3 items passed, 9996 s

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-19
     - flow-20
   * - setup at slow
     - +0.022 ns (macro read of ``u_group0.state_data[0]_reg``)
     - +0.113 ns (``u_tracker.gain_s[2]_reg`` to ``u_tracker.m1_b[5]_reg``)
   * - hold at slow, typical, fast
     - +0.043 ns at fast, +0.007 ns at typical (``fft_q[0]``)
     - +0.169, +0.096 and +0.036 ns (``u_bist.bist_write_data[33]_reg`` to a macro's BIST input at fast)
   * - output hold at fast
     - met
     - +0.176 ns (``ahb_hreadyout``)
   * - port skew at slow, clk
     - 0.513 ns, ``u_pilot.pilot_z_i[4]_reg`` late
     - 0.343 ns, the same register
   * - clk mean at slow
     - 2.927 ns
     - 2.782 ns
   * - macros' clk at slow against the read capture registers
     - 0.24 to 0.36 ns late (3.53 against 3.18 ns in group 0)
     - 0.50 to 0.64 ns early (2.32 against 2.82 ns in group 0)
   * - cells placed, hold cells
     - 81,628, 3,782
     - 80,814, 3,021
   * - static IR drop, VDD and VSS
     - 0.083%, 0.083%
     - 0.083%, 0.082%
   * - idle and one-branch power
     - 13.51%, 57.55% of 56.46 mW
     - 13.08%, 57.35% of 55.98 mW
   * - ECO rounds' wall time
     - 49, 31 and 21 min
     - 98, 20 and 12 min

The macros' clock arrivals are the latest at each macro's ``A_CLK`` and the
capture registers' clock arrival, read at slow on sign-off's parasitics in
the project's own session, not by sign-off. The plan has the macros about
0.5 ns ahead of their capture registers, which flow-20 gives again. The cell
counts leave out fillers and the macros and include antenna diodes.

Wall time by stage
------------------

From ``build/stages/times.txt`` of the clone. The stages up to
eco_parasitics_3 ran before the stop, and the rest after the resume.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - eco_1
     - 5,904
   * - finish_1, eco_parasitics_2
     - 373, 180
   * - eco_2
     - 1,189
   * - finish_2, eco_parasitics_3
     - 323, 132
   * - eco_3
     - 696
   * - finish_3, final_parasitics, views
     - 330, 140, 213
   * - checks
     - 2,961

Not run or unchecked
--------------------

The lock check found nothing to compare with in the clone, and it passes in
CI. The mutants stay at 25 of 30 with the same five survivors. The run
reuses flow-18's route, made at commit 38d3213. Two files that the stages up
to the route read have changed since, in code that those stages do not reach
on this design: the clock net split now leaves antenna diodes out, and the
tree stage runs it before any diode is placed, and the ECO's legalization
frees FIRM cells, which the global route's hold repair does not call.

To check that, run flow-21, a fresh clone at commit a99f21b (the scripts of flow-20) ran
``make synth``, ``make grt`` and ``make route`` with ``build/`` empty, at the
Makefile's thread counts (6, and 12 for detailed routing, on CPUs 6 to 14).
Synthesis, floorplan, placement, the tree, the detailed route and the fill
came out byte for byte as flow-18's (``5_2_route.odb`` SHA-256
4f6fc92d7dbca25e, ``5_3_fillcell.odb`` a925eb349526eda1). The global route
database has the same cells, placements, orientations, connections and
route guides, but its file is 28 bytes longer, with the same items listed in
another internal order. The detailed route's violation count followed
flow-18's at every iteration. The ECO rounds, the views and the checks were
not rerun from that clean build, so a whole ``make signoff`` from a clean
checkout at the present commit has still not run.
