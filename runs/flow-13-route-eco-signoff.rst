flow-13: routed design, timing ECO and the first whole sign-off
===============================================================

flow-13 is the frozen RTL of flow-12 (61,349 cells, 845,961 um2) taken
again from synthesis through the unchanged floorplan, placement and clock
tree, then global and detailed routing, a timing ECO on the routed database,
fill and GDS, and a whole ``signoff run`` in both modes at all three corners.
The same commits also ran ``make signoff`` from a clean checkout (run
``signoff-01`` below). Both builds are identical up to the routed database:
their ``5_3_fillcell.odb`` files have the same checksum.

Global route
------------

The global route leaves 8 overflowing tracks, all at the channel mouths::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          623424        270747           43.43%             1 /  0 /  3
   Metal5          804568         78291            9.73%             1 /  0 /  4
   Total          2247720        596910           26.56%             2 /  1 /  8

A timing repair at this stage was tried first. Its design repair stalled
after 11,000 of 79,613 nets, because ``global_route -start_incremental``
takes its iterations and its congestion rule from its own arguments, and with
the defaults every repaired net was routed again with the whole congestion
budget spent on the mouths. More to the point, the estimates themselves are
wrong here. To clear the mouths the global router sends some nets far round,
the clock nets of the group registers among them::

   8  0.763  0.039  0.094  1.950 ^ clkbuf_1_1_0_u_group2.u_write_gate.gated_clock/X (sg13g2_buf_16)
   2  0.055  0.103  2.384  4.334 ^ clkbuf_4_11_0_u_group2.u_write_gate.gated_clock/X (sg13g2_buf_16)

That leaf net spans 180 um but reads 0.76 pF and 2.4 ns at the fast corner,
so the estimate gave setup -3.096 ns and hold -2.778 ns, where the extracted
routed design gave -0.872 ns and -0.453 ns. Repair on such figures would have
filled the design with hold buffers, so timing is repaired on the extracted
routed design only (``flow/global_route.tcl`` reports the estimate and no
more).

Detailed route
--------------

The detailed router ended with 0 violations after 22 minutes on 8 threads,
and two rounds of antenna repair (374 and then 13 nets) each ended at 0 as
well, 48 minutes in all.

Timing ECO
----------

Sign-off of the unrepaired route (``signoff-01``) missed setup by 1.305 ns
(fft_valid to ``u_group0.core_address[5]``, 130 endpoints), hold by 0.437 ns
at the fast corner (scan paths between the group write registers), the
fanout limit on ten clock nets (root buffers of small gated trees with 16 or
32 leaves), clock-pin slew at the typical corner (204 ps at
``u_bist.read_macro[0]_reg``, whose leaf spans 1 mm of sparse hclk
registers) and 194 slew and 147 capacitance limits at the slow corner.

``flow/eco.tcl`` reads that run's parasitics of the same database, one file a
corner, splits every clock net of more than 8 loads or 500 um of spread
(``flow/clock_fanout.tcl``, 56 buffers), repairs the design rules, setup with
0.05 ns of margin and hold with 0.05 ns, and routes the design again on its
guides::

   ECO before: setup -1.249 ns, hold -0.437 ns, setup TNS -27.502 ns
   Clock nets: 56 buffers on nets over 8 loads or 500 um of spread
   Inserted 109 buffers in 267 nets.
   Resized 114 instances: 114 up
   Inserted 93 hold buffers.

Three tries of the routing part failed before this one:

* Extraction in the ECO's own session dropped the router's patches from the
  database in memory, and the detailed router then started from 708,630
  violations. Extraction now runs in a session of its own
  (``flow/extract.tcl``).
* Old wires that reach an off-grid pin, at the macros and at the ports, are
  read back as non-orthogonal (DRT-1010, on ``bist_dout[45]``,
  ``ahb_hrdata[16]`` and ``scan_out[1]``).
* With only the touched nets and every net on a macro pin or port routed
  again, 2,874 nets, the router kept about 100 Metal4 shorts for 40
  iterations. Routing every net again gave the same shorts, all on the
  macros' clock branch (``clknet_0_clock_macro`` and
  ``clknet_1_1_0_clock_macro``) across the macros' Metal4 VDD! stripes at
  x = 383 to 416 um. The clock split had cut that branch into single loads,
  and the new buffers were reached over the macros. The branch is now left
  alone, and a net of two loads is never split.
* The antenna repair in the ECO's session then stopped with DRT-0352
  (route guides congested), and the database of 21 minutes of routing was
  lost. Antennas and fill now run in a second session
  (``flow/eco_antennas.tcl``), and the routed database is written first.

The fifth try routed with 0 violations in 21 minutes, repaired 70 antenna
nets with 118 diodes and routed them again to 0 violations. The flow's own
extraction then read::

   [INFO FLW-0770] Extracted 5_4_eco.odb: setup 0.016 ns, setup TNS 0.000 ns, hold -0.058 ns

Sign-off
--------

Sign-off judged the first ECO round's ``6_final`` in two runs, everything
but the decks with ``--record``, and the decks apart. The first gave
SIGNOFF FAIL with 24 checks passed and three failed::

   FAIL  electrical   6 of 19 items passed
         slew/func/slow_1p08V_125C: 63 pins over; worst u_group0.u_covariance.u_macro/A_BIST_DIN[0] 1.203 ns (at most 0.5952)
         capacitance/func/slow_1p08V_125C: 124 pins over; worst hold28527/X 394.3 fF (at most 300)
   FAIL  slack        41 of 42 items passed
         setup/func/slow_1p08V_125C: -0.24854 ns, u_group0.covariance_data[3]_reg/Q to u_tracker.gain_s[0]_reg/D; 37 of 13943 endpoints miss, by 2.76 ns in all
   FAIL  rtl          5 of 6 items passed

The ECO repaired against the unrepaired route's parasitics, and the nets
that it made had none, so its hold buffers drive wires that it took as
free, and the setup paths moved when the design was routed again.

A second round (``ECO_START`` on the first round's database,
``ECO_SPEF_DIR`` on its sign-off parasitics) split 6 more clock nets,
buffered 186 nets, resized 23 cells, added 52 hold buffers and routed with 0
violations and 0 antenna faults::

   ECO before: setup -0.249 ns, hold -0.174 ns, setup TNS -2.613 ns
   [INFO FLW-0770] Extracted 5_4_eco.odb: setup 0.008 ns, setup TNS 0.000 ns, hold 0.039 ns

Sign-off (``build/signoff/flow13_eco2``, SIGNOFF PARTIAL with the decks
left out and three checks open on the pending list) then read setup
-0.204 ns at 20 endpoints, hold +0.042 ns, and 51 slew and
123 capacitance pins over at slow. Design repair takes each net's parasitics
from its own estimate and not from the routed ones that the ECO read, so the
long routed nets that sign-off lists are never seen as over their limits.
The next round should size or buffer the drivers that sign-off lists.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-01 (route, no ECO)
     - flow-13, first ECO round
     - flow-13, second ECO round
   * - Setup, slow (ns)
     - -1.305, 130 endpoints
     - -0.249, 37 endpoints
     - -0.204, 20 endpoints
   * - Hold, worst corner (ns)
     - -0.437 (fast)
     - +0.016
     - +0.042
   * - Clock fanout over 8
     - 10 nets
     - none
     - none
   * - Clock-pin slew at typical
     - 204 ps
     - 81 ps
     - 82 ps
   * - Slew and capacitance at slow
     - 194 and 147 pins
     - 63 and 124 pins
     - 51 and 123 pins
   * - Parasitics, power, IR drop
     - fail (scan buffer names)
     - pass, 45.1 mW, drop 1.05%
     - pass, 45.2 mW, drop 1.05%
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - not run

``rtl`` fails on all three. Synthesis recodes ``u_doppler.previous_shift``, which
has no reset, as a one-hot state machine under the register's own name,
stores registers that reset to one inverted under numbered names, and
merges equal bits, so 811 registers are unproved. The fix is in synthesis
(no FSM recoding, names kept before mapping) and needs a rebuild from
synthesis.

What went unchecked
-------------------

DRC (1 h 55 min) and LVS (12 minutes) pass on the first ECO round's layout
(``build/signoff/flow13_decks``). They were not run on the second round's. ``signoff-01`` passed DRC (1 h 51 min) and LVS on the unrepaired
route of the same placement. The project's power windows on flow-13's final netlist give idle 15.71% of
full load, a miss (15.21% on ``signoff-01``'s, before the ECO's clock
buffers), and one-branch 58.54%; 95.48% of flip-flops are gated. The synthesis fix for ``rtl`` was tried on synthesis alone: it
gave 6,465 of 6,467 flip-flops an RTL name against 6,445, and was not run
through the flow.
