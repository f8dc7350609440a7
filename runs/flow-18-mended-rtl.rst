flow-18: the mended RTL from synthesis
======================================

flow-18 is ``make signoff`` in a fresh clone with ``build/`` empty, on the RTL
with the three mends made after Release 1.0 (the canceller's sign, the BIST
command condition and the BIST port's return to idle in reset). It started at
commit 38d3213 with the Makefile's pinning (6 threads on CPUs 0 to 5, 12 for
detailed routing on CPUs 0 to 11). It stopped twice in the first ECO round,
each time on a fault of the ECO scripts that the new placement brought out,
and went on in the same clone after each fix. The third attempt finished
the three rounds, the views and the sign-off step at commit c70fc68.

Synthesis to route
------------------

Synthesis gave 61,162 cells without ABC's buffers (849,903 um2), 121 more
than flow-17, most of them in the canceller and the BIST port. Placement,
clock tree and global route followed with the same scripts as flow-17::

   [INFO FLW-0750] Global route before repair: setup -0.866 ns, TNS -13.352 ns, hold -0.832 ns, 76621 cells
   [INFO FLW-0750] Global route after repair: setup 0.201 ns, TNS 0.000 ns, hold -0.832 ns, 76654 cells
   [INFO FLW-0753] Global route hold at slow after repair: 0.039 ns, setup 0.201 ns, 394 hold buffers
   [INFO FLW-0753] Global route hold at fast after repair: 0.046 ns, setup 2.578 ns, 530 hold buffers

The global route has no overflow, and the detailed route ended with 0
violations and 0 antenna nets after 73 minutes. Sign-off's parasitics of
the first finish gave the ECO its starting point::

   [INFO FLW-0760] ECO before: setup -2.994 ns (6 endpoints), TNS -3.185 ns, hold -0.680 ns (557 endpoints), 79 slew and 54 capacitance violators
   [INFO FLW-0760] ECO after repair: setup 0.101 ns (0 endpoints), TNS 0.000 ns, hold 0.051 ns (0 endpoints), 2 slew and 0 capacitance violators

First stop: a fixed buffer sized up
-----------------------------------

The first ECO round stopped at its placement check, 98 minutes into the
run::

   [WARNING DPL-0005] Overlap check failed (1).
    bist_write_data\[13\]_mouth_1 (sg13g2_buf_4) overlaps bist_write_data\[12\]_mouth_1 (sg13g2_buf_8)
   [ERROR DPL-0033] detailed placement checks failed.

Repair had sized up ``bist_write_data[12]_mouth_1``, one of the FIRM buffers
at the channel mouths, into its FIRM neighbour. The ECO legalizes only new
and resized cells, and neither that step nor its fallback over every placed
cell moves a FIRM cell. Commit efd0f1f frees the given cells that are FIRM
for the legalization and fixes them again after it. A copy of the route's
database in a variant of its own then passed the check with the same repair
lines.

Pulling the fix into the clone changed ``flow/eco_limits.tcl``, which the
global route's hold step also sources, so make ran the global and detailed
route again. Both repeated the first pass exactly: the same violation count
at every router iteration and the same SHA-256 for ``5_3_fillcell.odb``
(a925eb349526eda1).

Second stop: a Metal4 short over a macro
----------------------------------------

From the route on, the run went on with the new stage-by-stage ``make
signoff`` (commit 7ae19aa). Its ECO route left three router violations::

   [INFO FLW-0763] ECO route: 3 router violations
   [INFO FLW-0769] ECO route with the pin-edge bands covered: 6 router violations

All are one Metal4 short between ``clknet_leaf_2_hclk`` and a VDD! stripe of
``u_group1.u_state.u_macro`` at x = 474.6 um, y = 855.8 to 869.1 um, 5 um
above the macro's pin edge. The ECO had split that hclk leaf net and put one
split buffer in the channel below the macro, so the net's guides crossed the
macro's blocked Metal2 and Metal3. Such a net gets guides of its own over its
pins' box, and those allowed Metal4 over the whole macro, its pin-edge band
included. The route with the pin-edge bands covered by a Metal4 obstruction
kept the short. Commit 28bba47 gives those guides Metal5 alone where a tile
over a macro meets the 46 um pin-edge band. The run was stopped in its
antenna rounds and started again with the fix.

The restart showed the resumption of ``make signoff``: the route stage found
nothing to do, ``finish_0`` and ``eco_parasitics_1`` were up to date by their
records, and ``eco_1`` ran again because ``flow/eco.tcl`` had changed.

Third attempt
-------------

With the fix the repair repeated its lines exactly, and the ECO route came
out clean::

   [INFO FLW-0763] ECO route: 0 router violations
   [INFO FLW-0765] ECO antenna round 1: 234 diodes, 0 router violations
   [INFO FLW-0765] ECO antenna round 2: 10 diodes, 0 router violations
   [INFO FLW-0765] ECO antenna round 5: 8 diodes, 0 router violations
   [INFO FLW-0766] ECO route: 0 router violations, 0 antenna nets, 268 diodes added
   [INFO FLW-0770] Extracted 5_4_eco.odb: setup 0.181 ns, setup TNS 0.000 ns, hold -0.915 ns

The antenna rounds cleared 99 nets in the first round. From the third round
to the fifth each left one net, each time another of the BIST write-data feed
nets (``bist_write_data[22]_feed_1``, then ``[24]_feed_1``), whose Metal3 run
to a hold delay cell exceeded the cumulative ratio of 200, and the sixth
found none. The round took 73 minutes. The hold figure of the flow's own
extraction is not the one that counts.

Second and third rounds
-----------------------

The second round started from sign-off's parasitics of the finished first
round. Its slow pass repaired the slew and capacitance violators and a few
hold endpoints, and its fast pass added 659 delay cells::

   [INFO FLW-0760] ECO before: setup 0.097 ns (0 endpoints), TNS 0.000 ns, hold -0.111 ns (14 endpoints), 8 slew and 9 capacitance violators
   [INFO FLW-0760] ECO after repair: setup 0.122 ns (0 endpoints), TNS 0.000 ns, hold 0.057 ns (0 endpoints), 0 slew and 0 capacitance violators
   [INFO FLW-0760] ECO before: setup 2.584 ns (0 endpoints), TNS 0.000 ns, hold -0.177 ns (501 endpoints), 0 slew and 0 capacitance violators
   [INFO FLW-0760] ECO after repair: setup 2.584 ns (0 endpoints), TNS 0.000 ns, hold 0.050 ns (0 endpoints), 0 slew and 0 capacitance violators
   [INFO FLW-0762] ECO nets: 1294 of 80644 signal nets routed again (1.60%)
   [INFO FLW-0766] ECO route: 0 router violations, 0 antenna nets, 30 diodes added

The first round's fast pass had reached a hold slack of 0.050 ns before
its reroute, so the 501 fast endpoints under zero here come from the wires
that the round routed, as sign-off extracts them. The reroute was clean at
once, and four antenna rounds (4, 4, 2 and 1 nets) took most of the round's
76 minutes.

The third round found little to do::

   [INFO FLW-0760] ECO before: setup 0.092 ns (0 endpoints), TNS 0.000 ns, hold 0.169 ns (0 endpoints), 1 slew and 2 capacitance violators
   [INFO FLW-0760] ECO before: setup 2.585 ns (0 endpoints), TNS 0.000 ns, hold 0.008 ns (0 endpoints), 0 slew and 0 capacitance violators
   [INFO FLW-0761] ECO cells: 10 added, 0 resized, 0 moved, 6 with pins swapped, 0 removed
   [INFO FLW-0766] ECO route: 0 router violations, 0 antenna nets, 8 diodes added

It sized up two drivers, buffered one net and added ten delay cells at
fast, and 28 nets were routed again in 25 minutes. The final database,
``6_final.odb``, has the SHA-256 629628da7247c393.

Sign-off
--------

The views stage wrote the LEF, the six timing models and the two SDC files,
which commit c70fc68 put under ``views/``. The release step was then stopped
in favour of ``signoff run --record`` on the same database (non-release,
``build/signoff/record_flow18``), which also writes ``runs/signoff.csv``.
Two checks failed besides the open mutants::

   FAIL  slack        40 of 42 items passed
         fail output_hold/func/fast_1p32V_m40C: -0.011857 ns (at least 0), u_align.eq_chan_q[7]_reg/Q to eq_chan_q[7]; 13 of 177 endpoints miss, by 0.06837 ns in all
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.65855 ns (at most 0.5), u_tracker.token_read[1]_reg/CLK at 2.247, mean 2.906; 6 of 226 port registers over

The other 26 checks passed, among them equivalence, crossings, gate-level
simulation, electrical, grid, IR drop (0.09% on each rail), routing,
antennas, LVS and DRC with the kit's extra rules, which a non-release run
takes. ``make decks`` on the same database passed as well. The run ended::

   SIGNOFF FAIL scorpius_ce (not signed off): 26 passed; failed: slack, clocks; open: mutants; not applicable: lock, frozen, levels, faults, record
The project's own checks passed on the final database: all eight chains
shift, the power windows give idle 13.10% and one-branch 2K 57.35% of
56.05 mW, 95.34% of 6,547 flip-flops are gated, and the views read back.

The output hold miss comes from the order in which the ECO read its inputs.
The SDC takes its port budgets from the register nearest the clock's mean
arrival (``at_mean_arrival``), which it picks when it is read. The ECO read
the SDC before sign-off's parasitics, so at fast it took
``u_align.g_chan[31].u_gate_chan.enable_reg`` where sign-off takes
``u_tracker.k0_mask[11]_reg``, whose clock arrives 0.2 ns later. Read both
ways on the final database::

   SDC before the SPEF:  eq_chan_q[7] (output)   1.07    1.25    0.18 (MET)
   SDC after the SPEF:   eq_chan_q[7] (output)   1.27    1.25   -0.01 (VIOLATED)

The ECO therefore saw no output port under its hold margin in any round.
Commit 7b662b7 reads the SDC after the parasitics in the ECO and in the
flow's extraction report. With that order the first round's fast pass of a
new attempt found 20 output ports under zero, which the load-pin hold repair
leaves alone, so commit 0e5fb72 adds a delay cell at the input of each such
port buffer. On flow-18's final database it took all 48 ports under the
margin to +0.05 ns.

The port skew miss is the clock tree's. Six registers on port paths arrive
0.51 to 0.66 ns before the mean at slow, where sign-off allows 0.5 ns, while
the latest port register is 0.47 ns after it. The earliest,
``u_tracker.token_read[1]_reg``, hangs on a branch of the register tree two
buffers shorter than that of sign-off's reference register. Commit a27343f gives every port register that is more
than 0.38 ns early tree buffers in front of its clock pin within the ECO. On
flow-18's final database that took 22 registers and 29 buffers, and the
earliest then lay 0.37 ns before the mean.

Both faults were in flow-17 as well. Its ECO read the SDC in the same
order and its tree was built by the same scripts, and its figures happened
to pass.

The tree stage and the global route's repair also read the SDC before they
estimate parasitics, so their port budgets count from a register chosen
without wires. They were left as they are, because changing them reruns the
flow from the tree, and the ECO rounds, which now measure as sign-off does,
repair what they leave.

Time
----

Stage times of the first attempt come from the file dates of its logs, the
later ones from ``build/stages/times.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis, floorplan, placement, clock tree
     - 12 min
   * - global route with its hold repair
     - 5 min
   * - detailed route
     - 73 min (74 min in the repeat)
   * - first finish (``finish_0``)
     - 4 min 15 s
   * - sign-off's parasitics of it (``eco_parasitics_1``)
     - 1 min 53 s
   * - ECO round 1, second attempt, to its antenna rounds
     - 39 min, stopped
   * - ECO round 1, third attempt (``eco_1``)
     - 72 min 57 s
   * - finish of round 1 (``finish_1``)
     - 4 min 20 s
   * - sign-off's parasitics of it (``eco_parasitics_2``)
     - 2 min 4 s
   * - ECO round 2 (``eco_2``), finish and parasitics
     - 76 min 12 s, 3 min 54 s, 1 min 55 s
   * - ECO round 3 (``eco_3``) and finish
     - 24 min 34 s, 5 min 24 s
   * - sign-off's parasitics of the final database, views
     - 2 min 30 s, 3 min 32 s
   * - ``signoff run --record`` on six threads, beside ``make decks`` on six more and flow-19's ECO
     - 171 min, most of it in the kit's extra DRC rules

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-17 (Release 1.0 RTL)
     - flow-18
   * - cells without ABC's buffers
     - 61,041
     - 61,162
   * - global route, setup at slow after repair
     - +0.20 ns
     - +0.201 ns
   * - global route overflow
     - 0
     - 0
   * - detailed route violations, antenna nets
     - 0, 0
     - 0, 0
   * - ECO round 1 route
     - 0 violations
     - 3 violations (second attempt), 0 violations and 0 antenna nets (third)
   * - setup on sign-off's parasitics of the first finish
     - -0.449 ns (13 endpoints)
     - -2.994 ns (6 endpoints)
   * - setup on sign-off's parasitics after round 1
     - not in flow-17's record
     - +0.097 ns, with 14 hold endpoints and 17 slew or capacitance violators left for round 2
   * - sign-off of the final database
     - 29 checks pass (release run), mutants open
     - 26 checks pass (record run), slack and clocks fail, mutants open
   * - worst output hold at fast, port skew at slow
     - met, within 0.5 ns
     - -0.012 ns at 13 ports, 0.659 ns at 6 registers

Not run on flow-18: the release step of ``make signoff``, which the record
run stood in for, and ``make xcheck`` and ``make tie-check``, which depend on
the RTL alone and passed in CI at b29a3c5. flow-18 is therefore not signed
off. The ECO with the three fixes above is run again from flow-18's route as
flow-19, in a copy of this clone, so that its first finish and sign-off's
parasitics of it are reused.

flow-19's first attempt met output hold and port skew but left the
macros' BIST clock behind a detour of the ECO's own making. Its run record
gives the cause, the fix and the result.
