Registers at the macro pins and the tracker's place
===================================================

Runs flow-06 to flow-08 used the RTL with the BIST read data registered in
each memory group. They aimed at the vertical overflow over the macro column
that stopped global routing in every earlier run.

Cause
-----

Over a macro only Metal5 is free for signals, and it runs east to west. The
macros block Metal3 whole and most of Metal2 and Metal4, so no net can cross
the column from north to south. In flow-06 the registers at the macro pins were
placed south of the column, and A_DOUT of the upper pairs ran across the lower
macros. flow-07 placed every flip-flop of each memory group in its own channel
before global placement (``flow/channel_place.tcl``, 1,011 flip-flops, each set
FIRM beside the macro pin it connects to). The overflow then moved from A_DOUT
to the captured data on its way to the tracker, which the placer had again put
south of the column, towards the FFT pins. The congestion report of flow-07
after ten extra iterations, summed in tiles of 250 um::

   vertical congestion 6,879 gcells, overflow 7,714
   horizontal congestion 1,544 gcells, overflow 2,622
   most used nets over the column: covariance_data_0[*] and their repair buffers

flow-08 kept the channel placement and held the tracker and the Doppler
estimator (22,770 cells) to an inclusive region east of the column, north of
the third pair and west of the keep-out, so that the captured buses would leave
through the channel mouths towards their consumer.

Results
-------

Timing is at the slow corner with scan, clock gates, 5% derate and 0.26 ns
uncertainty, from ``make flow-report``.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ns)
     - Tree WNS / TNS, hold (ns)
     - Hold buffers
     - Global route overflow
   * - flow-06
     - 0.00 / 0.00
     - -0.08 / -0.35, +0.05
     - 1,467
     - 10,201 after 20 iterations, 8,075 over the macros
   * - flow-07
     - -0.07 / -0.14
     - -0.04 / -0.07, +0.03
     - 2,306
     - 10,336 after 10 iterations, mostly over the column; stopped at 15
   * - flow-08
     - -2.64 / -439 during repair, stopped
     - not reached
     - not reached
     - not reached

Because flow-07 and flow-08 stopped at different points, the three globally
placed databases were routed again alike (``global_route`` with the flow's
layer settings, 15 congestion iterations, before any repair), to compare the
overflow. Column means the macro column and its channels::

   flow-06   6,788 tracks   column 3,905   third pair 2,125   elsewhere   758
   flow-07   7,606 tracks   column 6,492   third pair   861   elsewhere   253
   flow-08  12,761 tracks   column 9,613   third pair   109   elsewhere 3,039

Neither change helped. Fixing the registers in the channels moved the
overflow from A_DOUT to the captured buses and raised it over the column, and
the region pulled the tracker away from the registers that feed it, which
cost 2.6 ns of slack during repair and doubled the overflow. Both were taken
out of the flow again, which stays at the settings of flow-06. The overflow
is set by the column as such: every bus between the column's channels and the
logic south or east of it must leave through the two mouths on the east side
and the corridor, and the column gives no vertical track over its 990 um.
The next attempt is a floorplan change to be reviewed, such as turning the
column's pairs so that their channels open towards the tracker, or a wider
corridor, rather than another placement setting.

The channel registers raised the hold buffers from 1,467 to 2,306: with the
registers right at the pins the write data no longer has the wire delay that
covered the macros' hold time against their early clock.

What went unchecked
-------------------

No run reached detailed routing, so the channels' real track use, DRC and the
extracted timing are not known. Hold was read at the fast corner only as the
flow's repair reports it.
