Macro column and channel mouths
===============================

Runs flow-09 to flow-12 replaced the plan's floorplan, two pairs in a
north-west column and the third pair on the south edge, whose global routes
overflowed in flow-01 to flow-08. The outline set from the measured cell area
is over 1,520 um tall, which fits a column of all three pairs on the west
edge. The change was reviewed (F1 to F8 in the design review) before the
runs.

Column of three pairs
---------------------

flow-09 stacked the pairs on the west edge with the RTL and synthesis of
flow-06 (69,349 cells). flow-10 added Booth multipliers in the four stream
units only (``BOOTH_UNITS`` in ``flow/config.mk``), which cut the design to
61,349 cells and 845,961 um2 without slowing the tracker, whose products
keep the default multipliers::

   unit        flow-06 cells   flow-10 cells
   u_interp           20,505          17,400
   u_slope            15,075          11,863
   u_ici               7,849           6,333
   u_doppler           4,433           4,334
   total              69,349          61,349

Both placed databases still overflowed when routed globally, although the
south-west region was gone. The overflow was vertical over the column, on
nets such as ``u_group2.state_write_data[15]`` whose loads sit in two pairs'
channels. Their shortest trees and the placer's repair buffers lay over the
macros, where no vertical track is free (review finding F1)::

   net25655  u_group2.state_write_data[15]_reg/D (175,360)
             u_group1.state_write_data[15]_reg/D (203,839)
             place25655/X (200,1029)      <- repair buffer over a macro

Buffers at the mouths
---------------------

flow-11 inserts, once the macros are placed, one buffer per pair on every
net that has loads in two or more pairs, fixed in the rows just east of that
pair's channel mouth (``flow/channel_feeds.tcl``). The BIST pins moved east of
the column (F3). Inserting the buffers after global placement instead left the
placer's repair buffers over the macros and made the overflow worse, and
marking them dont_touch stopped the placer's repair (RSZ-3006), so they are
only fixed in place. flow-11 still left 11 nets with pins in two pairs, the
OR gates of the BIST read data, which gather one bit from each pair and were
placed in the middle channel. flow-12 also feeds such gathering cells from
the mouths::

   [INFO FLW-0740] Channel feeds: 807 mouth buffers, 269, 269 and 269 at the mouths of pairs 0 to 2

Each mouth carries about 410 nets (read and write data, BIST data and
address, enables), against 255 Metal3 and 255 Metal5 tracks in a 107 um
channel.

Metal5 over the macros
----------------------

The global router counts no Metal5 track over a macro, although the macro
obstructs only Metal1 to Metal4 and the grid's Metal5 straps take about a
fifth of the area. Removing the straps from a copy of the database left the
Metal5 resources unchanged, and Metal5 had fewer resources than Metal3, which
the macros do obstruct::

   Layer     Direction    Resources
   Metal3    Horizontal      815759
   Metal5    Horizontal      804568

So the global router sees the channel as the only way out, while the detailed
router can spread the mouths' wires over the macros on Metal5. Layer
adjustments of 0.30 on both layers overflowed at the mouths, and lower
adjustments only inside the channels (a region adjustment) made it worse.
Metal3 at 0.20 and Metal5 at 0.0 cleared it. The placed database of flow-11
was routed globally with 15 congestion iterations and each setting:

.. list-table::
   :header-rows: 1

   * - Database
     - Metal3 / Metal5 adjustment
     - Overflow (tracks)
   * - flow-06 (plan's floorplan), globally placed
     - 0.30 / 0.30
     - 6,788
   * - flow-09, globally placed
     - 0.30 / 0.30
     - 5,086
   * - flow-10, globally placed
     - 0.30 / 0.30
     - 5,615
   * - flow-11, placed
     - 0.30 / 0.30
     - 2,874
   * - flow-11, placed
     - 0.30 / 0.10
     - 480
   * - flow-11, placed
     - 0.20 / 0.0
     - 0
   * - flow-11, after the tree
     - 0.20 / 0.0
     - 226, all at the three mouths

Clock tree
----------

After the tree, flow-11's setup repair strung chains of 37, 25 and 20
rebuffer cells on side paths of the tracker's first product stage, which
left it at -0.77 ns. ``flow/post_cts.tcl`` now removes every chain of three
or more rebuffer cells and repairs setup again without the rebuffering move.
The first attempt passed the list to ``remove_buffers`` as one collection and
removed all 11,132 buffers, clock tree included, so the names are now passed
one by one::

   before   worst slack max -0.77   tns max -1.93   hold +0.05
   after    worst slack max -0.04   tns max -0.17   hold +0.05

Results
-------

Timing is at the slow corner with scan, clock gates, 5% derate and 0.26 ns
uncertainty, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Placed WNS / TNS (ns)
     - Tree WNS / TNS, hold (ns)
     - Global route
   * - flow-09
     - 69,349
     - -0.04 / -0.04
     - not run
     - not run
   * - flow-10
     - 61,349
     - -0.02 / -0.04
     - not run
     - not run
   * - flow-11
     - 61,349
     - -0.10 / -0.16
     - -0.04 / -0.17, +0.05
     - stopped when flow-12 started
   * - flow-12
     - 61,349
     - -0.07 / -0.42
     - -0.27 / -1.67, +0.05
     - see runs.csv

What went unchecked
-------------------

The overflow figures of the globally placed databases come from an
unlegalized placement. The Metal5 finding rests on the global router's
resource table and a copy without straps, not on its source.

flow-12 was then routed globally by the project's own step (3 overflowing
tracks after 100 iterations) and in detail with 0 violations after antenna
repair. Its extracted timing missed setup by 1.018 ns and hold by 0.165 ns.
The ECO repaired both to +0.03 ns in its session, but its incremental
detailed route stopped on the access wires of the macro pins::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(20.88, 743.09) end=(20.64, 744.66), layer Metal2 on net net2219

A repair at global route instead stopped on the mouths' overflow
(GRT-0232). No GDS was written and sign-off did not judge the layout.
