Channels, regions and the macros' early clock
=============================================

These runs kept the RTL of flow-02 (TAPS 3) and changed only the flow. They
aimed at the overflow that stopped global routing in flow-01 and flow-02, and
at the 3,250 hold buffers of flow-02.

Macro clock
-----------

The tree builder puts the macros' clock mux at the registers' depth, so the
macros were clocked 0.27 ns after the registers at the slow corner. After the
tree, ``flow/post_cts.tcl`` moves the mux's core input up the trunk to the
buffer that gives the macros the wanted lead::

   [INFO FLW-0730] Macro clock: registers 3.251 ns, macros 3.126 ns, tap at 1.371 ns for 1.387 ns
   [INFO FLW-0731] Macro clock: macros now at 2.811 ns

A lead of 0.44 ns at the slow corner still left the macros late at the fast
corner, where the long wires of the branch scale less than its cells. For one
write-data bit of u_group1::

   slow: register clock 2.84 ns, A_CLK 2.85 ns, hold 0.97 ns
   fast: register clock 1.47 ns, A_CLK 2.22 ns, hold 0.38 ns, five dlygate4sd3 cells to meet it

The hold buffers fell from 3,250 to 2,539 only. Of those, 384 end at A_DIN
after chains of delay cells and 202 at scan inputs. With the lead set to
1.0 ns at the slow corner (flow-05) the tap moved to 0.87 ns on the trunk::

   [INFO FLW-0730] Macro clock: registers 3.251 ns, macros 3.126 ns, tap at 0.869 ns for 0.887 ns
   [INFO FLW-0731] Macro clock: macros now at 2.332 ns

and the hold buffers fell to 1,551 (350 of them at A_DIN, 188 at scan
inputs).

Channels
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Channel setting
     - Tree WNS / TNS
     - Hold buffers
     - Global route
   * - flow-02
     - soft blockage
     - -0.013 / -0.03 ns
     - 3,250
     - overflow over the macros
   * - flow-03
     - 30% partial blockage, soft before legalization
     - -0.09 / -0.10 ns
     - 2,539
     - overflow over the macros
   * - flow-04
     - regions without groups
     - -0.51 / -1.38 ns
     - 2,627
     - overflow over the macros
   * - flow-05a
     - exclusive regions with groups
     - none
     - none
     - global placement diverged
   * - flow-05
     - as flow-03, macros 0.92 ns ahead
     - -0.08 / -0.08 ns
     - 1,551
     - overflow over the macros and in the channels

A plain partial blockage stops the detailed placer (DPL-0036, 504 cells deep
in the group0 channel), since it takes any blockage as a wall. It is now
turned soft once global placement is done.

In every run the read registers (u_groupN.state_data, covariance_data) and
the BIST read logic, which takes A_DOUT of all six macros and feeds bist_dout,
were placed south of the column, towards the BIST pins. A_DOUT of the column
then runs straight across the lower macros, where neither Metal2 nor Metal4 is
left. The congestion report of flow-03 after ten iterations::

   4945 overflowing gcells: vertical with no capacity 8094, vertical 426, horizontal 2273
   read_data_3[14]  u_group1.u_covariance.u_macro/A_DOUT[14] (10, 575) -> u_group1.covariance_data[14]_reg (174, 503), u_bist._497_ (182, 507)

Placement regions for these cells (one per channel, one for the BIST read
logic between the channel mouths) were tried in flow-04 and flow-05a.
Membership alone (flow-04) was ignored by the placer. With groups, the placer
took each region's free area as negative and diverged::

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [INFO GPL-0023] Placement target density:      -0.0500
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

An inset of 5 um from the macros did not change that. The regions were
dropped, and the flow keeps flow-03's channel blockage. What is left is a
structural question for the RTL and the plan: the BIST read OR of all six
macros' A_DOUT has to sit between the channel mouths, or the read data has to
be registered on hclk beside each pair, as the plan's "registered beside the
memories" suggests.

flow-05 placed at WNS 0.00 ns (TNS 0) and reached -0.08 ns after the tree,
where the worst path runs from fft_valid through a 24-cell increment into
u_pilot.early_position[10]. Its global route reported, after 20 iterations,
5,000 overflowing gcells (13,005 tracks): 10,092 over the macros, 1,327 in the
channels (584 horizontal in u_group1's, 665 in u_group2's, 78 in
u_group0's) and 1,586 elsewhere. It had not converged when it was stopped.

Not run: detailed routing, DRC, extraction, the sign-off timing and the
power-grid checks.

BIST read data in the groups (flow-06)
--------------------------------------

The RTL then registered the BIST read data in each memory group. flow-06 ran
it with the flow of flow-05 (69,349 cells without buffers, 917,166 um2, 0.9%
over the area that sets the outline). Placement met WNS 0.00 ns, the tree step
gave -0.082 ns (TNS -0.35 ns, hold +0.05 ns, 1,467 hold buffers), and
``make check-floorplan``, both modes of ``flow/ci_check.tcl`` and
``signoff run --early`` (SIGNOFF PARTIAL) passed on its placed database.

Global routing still overflowed: 4,934 gcells and 10,201 tracks after 20
iterations, 8,075 of them over the macros and 1,109 in the channels. The
group's own registers (read capture and the new BIST read stage) were placed
just south of the column, between the macros and their loads in the tracker
and the BIST port, so A_DOUT of the upper pairs still runs across the lower
macros::

   u_group0.state_data[24]_reg/D (285, 507)  u_group0._117_/B (285, 480)  wire28541/X (285, 779)

The next step is to hold these registers at the pins: placement regions that
the placer accepts (flow-05a's diverged), or registers placed and fixed by
script in the channel rows before global placement, and repair buffers kept
off the straight line across the macros.
