flow-14: register names kept, a lighter clock tree and a clean global route
=========================================================================

flow-14 takes the frozen RTL of flow-13 from synthesis again with four
changes, each from a flow-13 report: synthesis keeps every flip-flop under
its register's name for the ``rtl`` proof, the clock tree is built from
sg13g2_buf_8 for idle power, the tree builder's delay buffers above
late-launching clock gates are removed, and the resizer keeps a fifth of
every slew and capacitance limit in hand. The Metal3 adjustment of the
global router went from 0.20 to 0.15. The build variants of the trials are
named below (``s5`` to ``s12``), and flow-14 itself is ``s12``.

Synthesis and the rtl check
---------------------------

Sign-off's ``rtl`` proof of flow-13 left 811 registers unproved. Turning off
FSM recoding and naming flip-flops before mapping (trial ``s7``) brought it
to 646, all unmatched through merged or removed registers::

   OPEN  rtl          5 of 6 items passed, 205 s
         fail registers: 646 of 6549 registers' next states differ from the RTL
         note: 39 registers of the RTL have no partner: u_ici.offset_q[27], ...

With every flip-flop kept from merging and removal (``keep`` on the
word-level flip-flops after ``proc``, and ``opt -keepdc`` after mapping),
only ``u_ici.offset_q[1:0]`` were left. They load the constant low bits of
511 every cycle and have no reset, so synthesis ties them to the constant,
and they are listed under ``[[retimed]]``. The check then passes on the
synthesized netlist (``build/signoff/s12_rtl2``). The design has 6,505
flip-flops, 38 more than flow-13, and 60,734 cells (843,581 um2).

Read data at the macro pins, dropped
------------------------------------

flow-13's sign-off found 90 A_DOUT pins over their 64 fF limit, because
global placement had put the read-data registers and the BIST read gates up
to 300 um east of their pins. Trial ``s5`` moved every A_DOUT load into the
channel beside its pin after global placement. The read paths gained a
nanosecond (1.39 ns of slack after the tree), but each read bit then took
two wires out of the channel, the register's output and the BIST gate's,
where it had taken one. The global router's report at its 20th iteration
held 11,199 congested gcells, against 28 for flow-13, spread over the
column's east half, and the run was stopped. The A_DOUT loads stay where
global placement puts them, and the ECO buffers the pins that sign-off
finds over their limit.

Clock tree
----------

The power windows of flow-13 drew 10.48 mW in idle, of which the
sg13g2_buf_16 tree and delay buffers above the gates took 8.4 mW::

   tree:sg13g2_buf_16                         4.9049 mW    190
   sg13g2_buf_16 (delay buffers, ECO splits)  2.9981 mW    142
   sg13g2_sdfrbpq_1 (ungated)                 1.5837 mW    328

With ``CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8`` the tree builder takes
sg13g2_buf_8 throughout, and the vectorless clock power estimate at the slow
corner after the tree fell from 22.6 to 14.0 mW. The weaker buffers made one
gated branch late: the tracker's ``u_m01_b_gate`` sat behind seven delay
buffers and launched ``m0_b`` 0.86 ns after the product registers that
capture it::

   3.300    3.300   clock network delay (propagated)     u_tracker.m0_b[1]_reg
   2.436   10.946   clock network delay (propagated)     u_tracker.m0_product[33]_reg
  -0.450   slack (VIOLATED)

The same registers' inputs had 0.83 ns to spare. ``flow/clock_skew.tcl``
removes such a delay buffer where every register below it has more slack at
its inputs than at its outputs by twice the buffer's delay and 0.05 ns, one
buffer of a chain per round. ``-balance_levels`` and
``-delay_buffer_derate 0`` gave a database identical to the stock command's
(trials ``s9`` and ``s11``).

.. list-table:: After the tree, slow corner, the flow's own report
   :header-rows: 1

   * - Trial
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Global route
   * - s5
     - read data at the pins, buf_16 tree
     - -0.22
     - -3.08
     - -0.09
     - stopped, 11,199 congested gcells at iteration 20
   * - s6
     - as s5, buf_8 tree
     - -0.39
     - -1.57
     - +0.05
     - stopped
   * - s7
     - placement as flow-13, buf_8 tree
     - -0.45
     - -2.15
     - +0.05
     - no overflow
   * - s10
     - s7's placement, buf_16 tree
     - -0.28
     - -5.07
     - -0.08
     - not run
   * - s12 (flow-14)
     - flip-flops kept, 10 delay buffers removed
     - -0.00
     - -0.00
     - -0.08
     - no overflow

The hold figure of the flow's report holds the test controls, which the flow
leaves free, and hold is repaired in the ECO on sign-off's parasitics.

Global route
------------

With Metal3 at 0.15 the global router ended without overflow on s7 and on
flow-14, after 16 and 49 of its extra iterations::

   Metal2          270577        143860           53.17%             0 /  0 /  0
   Metal3          671120        275139           41.00%             0 /  0 /  0
   Metal5          804568         66663            8.29%             0 /  0 /  0
   Total          2295416        591466           25.77%             0 /  0 /  0

Its parasitic estimate read setup -1.077 ns and hold -0.713 ns, against
-3.096 and -2.778 ns for flow-13, whose detours round the mouths had read as
clock latency.

Detailed route
--------------

The detailed router ended with 0 violations and, after two rounds of
antenna repair (17 and 2 nets), 0 antenna faults, in 52 minutes on 12
threads. Sign-off's parasitics of this route read setup -0.862 ns (TNS
-39.4 ns) and hold -0.328 ns, against -1.249 and -0.437 ns for flow-13's
route.

ECO
---

``flow/eco.tcl`` read those parasitics, split 10 clock nets, mended 153
nets that sign-off's parasitics put over a slew or capacitance limit (17
drivers sized up, 136 buffered by ``flow/eco_limits.tcl``), resized 140
cells for setup and added 375 hold buffers. Every signal net was then routed
again on its guides. Three tries of that route are recorded:

* With the global router's default adjustments the detailed router stayed
  at 95 violations from its eighth iteration on, 83 of them Metal4 shorts,
  half with the macros' supply stripes. ``clknet_4_5_0_clk_regs``, a leaf
  driven from a buffer in pair 1's channel to registers in pair 0's, was
  guided straight over two macros.
* The ECO sessions now source ``flow/fastroute.tcl``, which also takes all
  Metal4 over the macros away from the global router. The route was the same
  to the violation, because the incremental global router keeps the old
  guides of every net it is not told about. It went down to 68 and came
  back to 77 at the twentieth iteration, where it now stops.
* ``flow/eco_reroute.tcl`` reconnects the driver of each net that is left
  with a violation, which gives those 8 nets new guides, and routed them to
  44 violations in 30 iterations. A second pass with Metal5 also barred over
  the macros gave the 4 nets still at fault new guides, and ended at 87. That
  pass is not kept in the script.

The interrupted ECO sessions lost the first pass's database, because make
removes a target whose recipe is stopped, so the second pass's database was
taken on. Sign-off found 52 shorts there, 40 on ``clknet_4_5_0_clk_regs``,
whose driver stood in pair 1's channel with loads in pair 0's.
``flow/eco_mouths.tcl`` moves the driver of such a clock net to its
channel's mouth, east of the column, and routes the nets with violations
again. It cleared that net, and 14 Metal4 shorts remain, on
``clknet_leaf_2_hclk`` and two buffer nets that cross a macro's pin-edge
band, where VDD! stripes fill the Metal4. The antenna repair in the same
session stopped with DRT-1231 (no access point at
``u_group0.u_covariance.u_macro/A_BIST_DIN[62]``, beside a new diode), so
the script leaves antennas to the separate session of
``flow/eco_antennas.tcl``, which was not run on flow-14 for lack of time.
The database before that repair was filled and finished (87 antenna nets).

Sign-off
--------

``signoff run --only function,logic,timing,layout,project`` on flow-14's
final database (``build/signoff/flow14``) gave SIGNOFF FAIL with 22 checks
passed, among them ``rtl``, ``equiv``, ``gatesim``, ``parasitics``,
``clocks``, ``power`` (37.3 mW) and ``ir`` (0.49%), with hold met at every corner (+0.028 ns at fast). ``crossings`` failed
because ``u_regs.sender_down`` now keeps its own name where it was stored
as ``sender_up``, and passes with the entry renamed
(``build/signoff/flow14_crossings``). The rest::

   FAIL  routing      rules/Short/Metal4: 50 ... VDD and clknet_4_5_0_clk_regs at 517.440 927.780 um
   (after flow/eco_mouths.tcl, build/signoff/flow14_mouths)
   OPEN  routing      rules/Short/Metal4: 14 ... VDD and net29053 at 699.817 1219.680 um
   FAIL  antenna      86 nets break an antenna rule
   OPEN  slack        setup -0.71862 ns, u_tracker.pilot_p00[1]_reg/Q to u_tracker.doppler_r[10]_reg/D; 36 of 14019 endpoints
   OPEN  electrical   slew 19 pins over at slow, capacitance 30 pins over at slow
   FAIL  record       the figures recorded from flow-13 differ

.. list-table::
   :header-rows: 1

   * - Item
     - flow-13, second ECO round
     - flow-14, ECO
   * - Setup, slow (ns)
     - -0.204, 20 endpoints
     - -0.715, 36 endpoints
   * - Slew and capacitance pins at slow
     - 51 and 123
     - 19 and 30
   * - Router violations, antenna nets
     - 0, 0
     - 14 shorts, 87 (52 and 86 before the mouth move)
   * - rtl
     - 811 registers unproved
     - pass
   * - Power over the workload, IR drop
     - 45.2 mW, 1.05%
     - 37.3 mW, 0.49%
   * - Cell area (um2)
     - 1,187,521
     - 1,149,809

What went unchecked
-------------------

DRC and LVS were not run on flow-14. Its routing shorts would fail DRC, so
flow-13's second ECO round stays the last layout whose routing and antenna
checks pass, and DRC and LVS last passed on flow-13's first round. The ECO
setup margin (0.10 ns) did not hold through the reroute: the repair ended at
-0.168 ns against the margin, and the extracted result is 0.72 ns short. The
next step is to keep the clock nets that join two channels out of the
reroute, or to place their drivers at a mouth, and to run the antenna repair
and a second ECO round on sign-off's parasitics of the result.
