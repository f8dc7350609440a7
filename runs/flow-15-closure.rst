flow-15: RTL stages rebalanced, wire models fitted to the extraction
====================================================================

flow-15 (build variant ``s15``) rebuilds the design from synthesis after a
reading of flow-14's sign-off. The RTL changes where sign-off's setup slack
was under 0.3 ns in two routed runs, the flow's wire models are fitted to
sign-off's extraction, setup is repaired at global route and hold one corner
at a time, every A_DOUT pin drives a buffer fixed in the channel at the pin,
and the flow reads the macro's Liberty from the kit. ``s13`` and ``s14`` were
trials on the way.

RTL stages
----------

flow-14's worst sign-off path ran from ``u_tracker.pilot_p00[1]`` to the R
register (``doppler_r`` after synthesis) at -0.715 ns. R' took a three-term
difference, a rounding add, a second add, two compares and the clamp in one
cycle, about 45 cells after the launching flip-flop::

   Startpoint: u_tracker.pilot_p00[1]_reg
   Endpoint: u_tracker.doppler_r[10]_reg
      3    0.024    0.103    0.419    3.254 v u_tracker.pilot_p00[1]_reg/Q (sg13g2_sdfrbpq_2)
      ...
      1    0.018    0.289    0.270   11.213 ^ u_tracker._16441_/Y (sg13g2_a22oi_1)
                                    -0.715   slack (VIOLATED)

The stages under 0.3 ns in both flow-13's second ECO round and flow-14 were
read from sign-off's endpoint slacks and changed as below. Latency, the memory
read and write-back schedule and every register value at the outputs and the
memories are unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-13, flow-14 (ns)
     - Change
   * - ``u_tracker.pilot_p00`` and ``innovation_power`` to R'
     - -0.108, -0.719
     - R' = floor((v + 15 R - P00p + 8 - [v < P00p + R]) / 16). The terms with R and P00p are registered two cycles ahead, and R' is limited from the top bits of two parallel sums, chosen by the compare
   * - ``u_tracker.covariance_pick`` to ``gain_s``
     - -0.204, -0.117
     - one copy of the group choice for each 16-bit field of the covariance word, and max(1, S) read from the bits of a sum that is never negative
   * - ``u_tracker.m3_product`` and ``m2_product`` to P00', P01', P11'
     - +0.079 to +0.098, -0.010 to +0.028
     - rnd's constant enters the multiplier's own sum, as for the other products, so the next stage only subtracts and saturates
   * - ``u_group2.state_data`` to ``u_tracker.grid_h_q``
     - +0.088, -0.494
     - tried and dropped (see below): the predicted H of each group held in a register from its predict cycle
   * - ``u_doppler.held_r`` to ``power_term``
     - +0.003, +0.006
     - -16 R enters the power pair's sum a stage earlier, and the stage into ``power_term`` only clamps at zero
   * - ``u_slope.round_k`` to ``slope_s_q``
     - +0.047, +0.178
     - the shift holds k - 1, the range is read from the product's top bits against k, and the increment is a carry select over groups of four bits
   * - ``fft_valid`` to ``u_pilot.in_index``, ``early_position``, ``early_row``
     - +0.059 to +0.299, +0.123 to +0.217
     - the registers on the ``fft_valid`` clock gate no longer decode ``fft_valid``, and ``fft_first`` chooses last between the following counts and the burst start

The multipliers' own stages (``m0_b`` to ``m0_product`` and the like, +0.003
to +0.14 ns) are left as they are, since each product goes straight into a
register and the plan gives a 16 by 16 product 6.8 ns of the period. The
macro reads and ``fft_valid`` to ``u_group0.core_address`` (+0.086, +0.041)
are wire paths of the floorplan.

A synthesis of each stream unit alone, without wires, counted 27 cells
(4.05 ns) from ``held_r`` to ``power_term`` before and 7 (1.92 ns) from the
new sum after, 39 (4.78 ns) from ``round_k`` to ``slope_s_q`` before and 29
(3.68 ns) after, and 25 cells (6.87 ns with the input delay) from the pins
to ``early_position`` before and 8 (5.87 ns) after.

All twelve bench runs pass on the changed RTL, and on the final RTL with the
held predictions dropped. Three deliberate faults in
the new tracker logic were each caught by the bench: +9 in place of +8 in
R's offset (static_noise, restart_noise), the rounding constant left off
K0 P01p (static_noise, restart_noise) and the held Q prediction loaded with
I (workload and both noise runs). The slope rounding was also proved equal
to the old expression for every product and shift with Yosys's ``sat
-prove`` on a miter of the two, and the same miter with the range compare's
shift inverted failed with a counterexample. The tracker took 16,831 cells
(207,668 um2) against 16,979 (201,845 um2), and the design 60,662 cells
(849,853 um2) at the tracker change alone.

Held predictions, dropped
-------------------------

Holding each group's predicted H in a register took the adders of the grid
stream off the groups' read data, whose only load was then the tracker's
choice among the three groups. Global placement put those choice gates where
the three capture registers of one bit meet, at the same x in the middle
channel, since it sees no cost in a wire across a macro. The trials showed it
in the channels' contents after placement and in the global router's
congestion reports:

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Tracker cells in the middle channel
     - Nets through the mouths (pairs 0, 1, 2)
     - Congested gcells, iteration 20 / 40
   * - s12 (flow-14)
     - frozen
     - 0
     - 391, 406, 376
     - 18 / 6 (converged at 49)
   * - s14
     - tracker and stream changes
     - 113
     - 453, 509, 426
     - 234 / 837
   * - s16
     - as s14, tracker cells moved to the mouth
     - 114 (legalized back into the channel's last 35 um)
     - 417, 493, 401
     - 314 / 1,338
   * - s17
     - as s14, tracker cells moved 120 um east of the mouth
     - 0
     - 418, 496, 399
     - not routed
   * - s18
     - the grid stream's per-group sums back
     - 0
     - 393, 408, 385
     - see below

The congested gcells of s14 and s16 lay over the macros' east ends, with no
vertical capacity, on the read data of groups 0 and 2 and the middle pair's
write and BIST data::

   violation type: Horizontal congestion
        srcs: ... net:covariance_data_0\[9\] net:state_data_0\[17\] net:u_group1.covariance_read_data\[49\] ...
        comment: capacity:30 usage:31 overflow:1

The held registers were dropped, and the grid stream forms its prediction
from the capture as before. The post-placement move of foreign cells out of
the channels (``flow/channel_cells.tcl``) stays in the flow, 120 um east of the
mouth, and moves nothing with the final RTL.

Wire models and the placement margin
------------------------------------

flow-14's sign-off extraction of its first detailed route read setup
-0.862 ns (TNS -39.4 ns), where placement had read -0.03 ns and the tree
stage -0.00 ns. The worst 200 sign-off paths were replayed under each of the
flow's estimates on flow-14's databases, one corner per session, with the
platform's wire models and with models fitted to the extraction by least
squares over the routed nets' lengths per layer:

.. list-table::
   :header-rows: 1

   * - Stage estimate
     - Wire models
     - Worst setup (ns)
     - TNS (ns)
     - Stage delay error, mean and spread (ps)
     - Path slack error, mean and spread (ns)
   * - after the tree, placement estimate
     - platform
     - -0.001
     - -0.00
     - -15.2, 53.5
     - +0.625, 0.405
   * - after the tree, placement estimate
     - fitted
     - -0.378
     - -20.8
     - -6.6, 48.9
     - +0.287, 0.414
   * - global route
     - platform
     - -1.077
     - -165.0
     - +8.2, 30.1
     - -0.269, 0.328
   * - global route
     - fitted
     - -0.605
     - -48.3
     - -0.6, 23.9
     - +0.024, 0.202
   * - sign-off extraction
     -
     - -0.862
     - -39.4
     -
     -

Wire delay itself agreed within 1.5 ps. The error was in load capacitance
and in the platform's resistance (2.5 ohm/um on Metal2 and 2 ohm a via,
against about 0.45 ohm/um and 20 ohm extracted). ``flow/layer_rc.tcl`` sets
the fitted values (Metal2 to Metal5 at 0.43 to 0.48 ohm/um and 0.100, 0.206,
0.172 and 0.218 fF/um, 20 ohm a cut, placement wires 0.46 ohm/um and
0.200 fF/um) and is read by the placement and tree repairs, the global route
and the stage reports. Metal2 takes less than its extracted 0.144 fF/um
because the estimator runs a Metal2 stub from every pin to its gcell's
centre. Paths without a detour read 0.028 ns optimistic at placement with a
spread of 0.164 ns, so placement repair keeps a margin of 0.3 ns
(``SETUP_SLACK_MARGIN``). The 63 of 200 paths that detour round the mouths
read about 0.85 ns optimistic there and are left to the repair at global
route, which sees the detours.

Repair at global route
----------------------

``flow/global_route.tcl`` now repairs setup on its estimate with a margin of
0.2 ns and routes the changes incrementally. With both corners in one
session the macros' generated clocks took the slow corner's latency at the
fast corner, and hold repair buffered 560 macro pins of flow-14 that met
hold at each corner alone. Hold is therefore repaired in two more sessions
with one corner each (``flow/grt_hold.tcl``), by one delay cell at each
failing load, since ``repair_timing -hold`` buffers a driver ahead of all its
failing loads (flow-14's ``hold30132`` drove three loads 660 um apart,
375.8 fF against 300). The tree stage no longer repairs hold. The first such
session crashed in the detailed placer's ``pointOffMacro`` inside
``insert_buffer``, and a legalization at the start of the session avoided it.

Barring Metal4 over every macro in the main route (flow-14's ECO rule) left
the global router unconverged after 150 iterations in ``s13``, because no
vertical track then crosses the column. The rule now holds in ECO sessions
only.

Read data at the macro pins
---------------------------

``flow/dout_buffers.tcl`` gives every A_DOUT pin one buffer in the row at the
pin, placed and fixed before global placement: sg13g2_buf_8 where the run to
the mouth is over 100 um (336) and sg13g2_buf_4 elsewhere (48). One wire per
read bit still leaves the channel, and the pin sees about 10 fF. In a trial
on flow-14's netlist (``dout``) the largest placed A_DOUT load fell from
54.3 to 9.5 fF, the worst read path after the tree rose from 0.456 to
0.891 ns, and the design had 296 fewer cells, since the resizer's 368 wire
buffers on the A_DOUT nets were no longer needed.

Global route and the clock tree's spacing rules
-----------------------------------------------

``s19`` is the final RTL through the flow above. ``s20`` took its placement
with a tree built without spacing rules (``-apply_ndr none``) to compare:

.. list-table::
   :header-rows: 1

   * - Build
     - Extra iterations
     - Overflow
     - Setup before and after repair (ns)
     - Hold cells, slow and fast sessions
   * - s19, tree with spacing rules
     - 19
     - 0
     - -0.624, +0.198
     - 418 and 691
   * - s20, tree without them
     - 21
     - 0
     - -0.873, +0.172
     - 454 and 603

``s19`` went on to the detailed route.

.. list-table:: s19 (flow-15), slow corner, flow's own reports
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Design area (um2)
   * - placed
     - -0.12
     - -0.68
     - 1,952,018
   * - after the tree
     - +0.21
     - 0.00
     - 2,004,015
   * - global route, after repair
     - +0.20
     - 0.00
     - 2,021,562

The synthesized netlist has 61,041 cells (849,010 um2) without ABC's
buffers. The stage reports load both corners, so their hold figure repeats
the generated clocks' error (-0.64 ns); the one-corner sessions ended at
+0.035 ns (slow) and +0.042 ns (fast).

Detailed route and ECO
----------------------

The detailed route of ``s19`` on 12 threads reached 0 violations in 19
minutes, and its antenna repair took three more rounds (440, 39 and 3 nets,
718, 89 and 8 diodes) to 0 antenna nets, 80 minutes in all. Sign-off's
extraction of that route, read in the ECO, gave setup -0.449 ns at 13
endpoints (TNS -1.81 ns), 61 slew and 55 capacitance violators, hold
+0.078 ns at slow and -0.139 ns at 140 endpoints at fast.

The ECO's first run loaded both corners, read hold -0.763 ns at 902
endpoints and added 2,638 delay cells, the generated clocks' error again,
and its legalization then failed. It now repairs in two sessions, one
corner each. A mouth buffer that the repair sized up also overlapped a
locked neighbour (DPL-0033), so the ECO legalizes every placed cell when the
locked legalization leaves an overlap. The final ECO:

.. list-table::
   :header-rows: 1

   * - Session
     - Cells added, resized, moved
     - Nets routed again
     - Result
   * - slow
     - 57, 74, 44
     - 365 of 77,954
     - setup +0.114 ns, 14 delay cells, 61 drivers sized up for slew and capacitance
   * - fast
     - 253, 0, 0
     - 441 of 78,207
     - hold +0.050 ns
   * - route
     - 90 diodes
     -
     - 0 violations after 9 iterations, antennas 26, then 3, then 0 nets

Sign-off of the result
----------------------

``signoff run`` on ``s19``'s final database (``build/signoff/flow15``), all
checks but DRC and LVS::

   SIGNOFF FAIL scorpius_ce (not signed off): 22 passed; failed: mutants, routing, antenna;
     open: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs

Routing and antenna fail only because their pending rows no longer cover a
miss, and the rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-14 after its ECO
     - flow-15 after its ECO
   * - setup, slow, func
     - -0.715 ns, 36 endpoints
     - -0.886 ns, 6 endpoints (TNS -2.28 ns)
   * - hold, worst corner
     - +0.028 ns
     - -0.124 ns at fast, 8 endpoints
   * - slew and capacitance pins, slow
     - 19 and 30
     - 20 and 10
   * - router violations, antenna nets
     - 14 shorts, 87 nets
     - 0, 0
   * - IR drop
     - 0.49%
     - 0.17%
   * - power over the workload
     - 37.3 mW
     - 37.1 mW
   * - standard-cell area
     - 1,149,809 um2
     - 1,130,549 um2

The worst setup path runs from ``u_pilot.early_valid_reg`` to
``u_group1.core_address[6]_reg`` through ``place22279`` (sg13g2_buf_1 driving
350 fF) and ``u_group1._212_`` (270 fF), wires that the ECO routed again
round the macros with Metal4 barred over them. The slew and capacitance
misses (eight of the ten capacitance pins) and the hold misses are on the
BIST write data of the middle pair (``u_bist.bist_write_data[21]_reg/Q`` drives 564.3 fF against 300),
whose nets the ECO's delay cells at the A_BIST_DIN pins sent round the
channel. A second ECO round on these parasitics, with the delay cells of the
BIST pins at the mouth buffers' inputs, is the next step, and was not run.
``scan_in[2]``, ``[5]``, ``[6]`` and ``[7]`` now meet logic with no buffer,
which the electrical check reports; the cause was not found in the time.

The tracker's R path, the gain path and the grid stream no longer appear
among the failing endpoints. Power windows from the workload on the final
netlist and extracted parasitics at the typical corner (``make power``):
idle 12.78% and one-branch 57.20% of full load (55.41 mW), and 95.36% of
6,546 flip-flops behind clock gates. DRC and LVS were not run on flow-15.
