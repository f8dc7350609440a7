First placements of the full RTL
================================

The first two runs took the full RTL through synthesis, the designed
floorplan, placement with scan and the clock tree. Both stopped in global
routing. They fixed the outline, the synthesis flow and the channel blockage
that the later runs use.

Synthesis
---------

The units keep their boundaries until mapping and are flattened afterwards,
so that every cell name starts with its unit's instance name and the cells can
be counted by unit. The first attempt failed Yosys' check with 67 undriven
bits of the units' adders, which ``insbuf`` left behind after flattening; a
clean-up pass before and after the tie cells removed them. Synchronizers keep
their own boundary too, so that both of their stages carry the synchronizer's
name and stay out of the scan chains (28 flip-flops in 13 instances).

.. list-table:: Cells without ABC buffers, by unit
   :header-rows: 1

   * - Unit
     - flow-01 (TAPS 4)
     - flow-02 (TAPS 3)
   * - u_interp
     - 24,217
     - 20,505
   * - u_tracker
     - 16,060
     - 16,939
   * - u_slope
     - 14,832
     - 15,075
   * - u_ici
     - 7,816
     - 7,849
   * - u_doppler
     - 4,545
     - 4,433
   * - others
     - 4,363
     - 4,363
   * - total
     - 71,833 (931,970 um2)
     - 69,164 (908,794 um2)

The plan counted 31,000 cells. The total is within the limits file's
ceiling of 62,000 only with the ABC buffers removed and the macros' groups
counted apart, which the counts above do.

Outline and channels
--------------------

The outline follows the measured cell area at 52% with the six macros over
the core less the keep-out: (908,794 + 900,614) um2 / 0.52 / (1 - 0.30 x 0.35)
= 3.89 mm2 of core at 1.6:1, which gives a core of 2494.08 x 1557.36 um.

A pair's channel carries 348 nets that leave the pair (tie cells at the pins
left out), counted by ``scripts/check_floorplan.py`` on the placed database.
At 70% of the Metal3 and Metal5 tracks (0.42 um pitch each) that needs
348 / (0.7 x 2) x 0.42 um = 104.4 um. The channels are set to 105 um and come
out at 107.3 um once the macros are snapped to the rows.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - Tree WNS / TNS
     - Hold buffers
     - Global route
   * - flow-01
     - -0.69 ns (no setup repair)
     - -0.21 ns / -0.2 ns
     - 3,002
     - did not converge
   * - flow-02
     - +0.08 ns
     - -0.013 ns / -0.03 ns
     - 3,250
     - did not converge

flow-01 placed cells in the channels at 34 to 71% density, and global routing
kept iterating on overflow. flow-02 put a soft blockage over each channel.
The channels then held 3 to 8% of cells, but the read-data registers moved
out to the mouths, and the resizer's buffers on the long A_DOUT nets were
placed on the straight line across the macros and legalized into the
neighbouring channel. The congestion reports then showed about 10,000
overflowing gcells, nearly all of them vertical, with no capacity, over the
column's macros::

   violation type: Vertical congestion
       comment: capacity:0 usage:1 overflow:1
   read_data_1[39]: wire29283/A (515, 862)  u_group0.u_covariance.u_macro/A_DOUT[39] (10, 1074)

flow-02 also showed the macros clocked 0.27 ns after the registers at the
slow corner, where the plan has them 0.5 ns ahead, and the hold repair put up
to four delay cells on each A_DIN bit (3,250 buffers against the plan's 500).

What followed: a partial blockage (30%) over the channels, which leaves room
for the read and write registers at the pins, and an early tap of the macros'
clock mux on the trunk (``flow/post_cts.tcl``), both in flow-03. Detailed
routing, DRC and extraction were not run.

Floorplan check
---------------

``scripts/check_floorplan.py`` passed on the placed database of flow-02 and
was seen to fail on two bad inputs made from it: a copy of the settings with
``MACRO_CHANNEL = 70``, and a copy of the database with the lower macro of
u_group1 turned to R0::

   FAIL  u_group0: channel as set  107.3 um, setting 70.0
   FLOORPLAN FAIL

   FAIL  u_group1: lower macro mirrored, upper not  R0 R0
   FAIL  u_group1: channel as set  -84.1 um, setting 105.0
   FAIL  every macro supply stripe crossed by a strap  1200 stripes, 58 uncrossed u_group1.u_covariance.u_macro/VDD! at x 787.0
   FLOORPLAN FAIL

Its first version counted the nets at the macro pins as found, so that a net
which the resizer had split into one per macro counted twice (402 nets for
u_group1 after placement). It now follows each input back through buffers
to its source, and counts 348 nets for each pair at every stage.
