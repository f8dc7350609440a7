flow-18: the mended RTL from synthesis
======================================

flow-18 is ``make signoff`` in a fresh clone with ``build/`` empty, on the RTL
with the three mends made after Release 1.0 (the canceller's sign, the BIST
command condition and the BIST port's return to idle in reset). It started at
commit 38d3213 with the Makefile's pinning (6 threads on CPUs 0 to 5, 12 for
detailed routing on CPUs 0 to 11). It has not reached the views: it stopped
twice in the first ECO round, each time on a fault of the ECO scripts that
the new placement brought out. The third attempt finished that round and was
in the second round when this record was written.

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
extraction is not the one that counts. The second round starts from
sign-off's parasitics of the finished first round::

   [INFO FLW-0760] ECO before: setup 0.097 ns (0 endpoints), TNS 0.000 ns, hold -0.111 ns (14 endpoints), 8 slew and 9 capacitance violators
   [INFO FLW-0760] ECO after repair: setup 0.122 ns (0 endpoints), TNS 0.000 ns, hold 0.057 ns (0 endpoints), 0 slew and 0 capacitance violators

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

Not run to their end on flow-18: the second and third ECO rounds, the views,
the sign-off command and the project's own checks on a final netlist. No
routed database of the mended RTL has been signed off. The build folder
keeps the stage records, so ``make signoff`` in the same clone resumes at
the second round. In a fresh checkout over that folder,
OpenROAD-flow-scripts would judge synthesis through detailed route by the
new file dates and run them again.
