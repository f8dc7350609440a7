Scorpius-CE integration notes
=============================

Scorpius-CE is delivered as one hard block, ``scorpius_ce``, for the
demodulator's top level. These notes give what chip integration needs beyond
the interface description: the outline and the PLL keep-out, the pins, the
clocks and resets, the port budgets, the power grid and its IR drop, the
power figures, the views, BIST and scan. The outline, pins and grid are
those of every run since flow-15, whose floorplan scripts have not changed,
and the abstract of flow-20, the layout of the present RTL and of Release
1.1, equals Release 1.0's. The scan, drop and power figures are read from
flow-20's final routed database, which is not signed off (the README gives
its open items).

Outline
-------

The die is 2469.60 x 1546.02 um with its origin at the south-west corner, and
the core runs from (9.60, 7.56) to (2460.00, 1538.46), 2450.40 x 1530.90 um.
The outline is derived from the frozen synthesized cell area of
845,961 um2 and the six macros (900,614 um2) at a starting utilization of
52%, counted over the core less the keep-out, at an aspect of 1.6:1.

The PLL keep-out takes 30% of the core's width and 35% of its height at the
north-east corner and runs out to the die edges. In die coordinates it is the
box from (1724.64, 1001.70) to (2469.60, 1546.02), 744.96 x 544.32 um, of which
735.36 x 536.76 um lie in the core. The block leaves this area to the PLL.
It has no cells there, because the keep-out is a hard placement blockage with
its rows removed. It routes no signal there, because Metal1 to Metal5 are
obstructed over the keep-out. No grid strap of the block enters it, because
the TopMetal1 straps below it stop at y = 1000.06 um.

The final database has no instance, row, signal wire or supply shape in the
keep-out and no pin on its edges. The standard cells of the rows that end at
the keep-out still reach slightly into it in the layout, their Metal1 rails
0.22 um above its south edge, and their wells and implants up to 0.39 um
above the south edge and 0.24 um east of the west edge. The PLL keeps its own
spacing to these shapes, for example 1.8 um between NWells of different nets,
which puts its wells at least 2.2 um inside the keep-out's south edge and
2.1 um inside its west edge.

The block's abstract leaves the keep-out to the PLL. Its obstructions on
Metal1 to TopMetal1 and its outline on the OVERLAP layer cover the die less
the keep-out, an L-shaped outline of two rectangles, and the Metal1
obstruction also covers the strip of rails. The chip can therefore place the
PLL in the keep-out and route to it on every layer, and it routes over the
rest of the block on TopMetal2 only. The GDS boundary (prBoundary) is still
the whole die rectangle.

Pins
----

The signal pins are placed by the flow's pin script in one group for each
edge segment, ordered by name with bit 0 at the low end (south on the west and
east edges, west on the south and north edges). Each pin is 0.20 x 0.72 um,
on Metal3 at a pitch of 0.84 um on the west and east edges and on Metal2 at a
pitch of 0.96 um on the south and north edges. Positions are the pins' centres
along the edge, in die coordinates (y on the west and east edges, x on the
south and north edges).

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - fft_branch
     - 1
     - west
     - Metal3
     - 27.30
   * - fft_first
     - 1
     - west
     - Metal3
     - 28.14
   * - fft_i[11:0]
     - 12
     - west
     - Metal3
     - 28.98 to 38.22
   * - fft_q[11:0]
     - 12
     - west
     - Metal3
     - 39.06 to 48.30
   * - fft_ready
     - 1
     - west
     - Metal3
     - 49.14
   * - fft_symbol[1:0]
     - 2
     - west
     - Metal3
     - 49.98 to 50.82
   * - fft_valid
     - 1
     - west
     - Metal3
     - 51.66
   * - eq_branch
     - 1
     - east
     - Metal3
     - 737.10
   * - eq_chan_i[15:0]
     - 16
     - east
     - Metal3
     - 737.94 to 750.54
   * - eq_chan_q[15:0]
     - 16
     - east
     - Metal3
     - 751.38 to 763.98
   * - eq_data_i[15:0]
     - 16
     - east
     - Metal3
     - 764.82 to 777.42
   * - eq_data_q[15:0]
     - 16
     - east
     - Metal3
     - 778.26 to 790.86
   * - eq_first
     - 1
     - east
     - Metal3
     - 791.70
   * - eq_pilot
     - 1
     - east
     - Metal3
     - 792.54
   * - eq_valid
     - 1
     - east
     - Metal3
     - 793.38
   * - bist_addr[8:0]
     - 9
     - south
     - Metal2
     - 1198.56 to 1206.24
   * - bist_din[63:0]
     - 64
     - south
     - Metal2
     - 1207.20 to 1267.68
   * - bist_dout[63:0]
     - 64
     - south
     - Metal2
     - 1268.64 to 1329.12
   * - bist_en
     - 1
     - south
     - Metal2
     - 1330.08
   * - bist_men[5:0]
     - 6
     - south
     - Metal2
     - 1331.04 to 1335.84
   * - bist_ready
     - 1
     - south
     - Metal2
     - 1336.80
   * - bist_ren
     - 1
     - south
     - Metal2
     - 1337.76
   * - bist_wen
     - 1
     - south
     - Metal2
     - 1338.72
   * - ahb_haddr[7:0]
     - 8
     - south
     - Metal2
     - 1434.72 to 1441.44
   * - ahb_hrdata[31:0]
     - 32
     - south
     - Metal2
     - 1442.40 to 1472.16
   * - ahb_hready
     - 1
     - south
     - Metal2
     - 1473.12
   * - ahb_hreadyout
     - 1
     - south
     - Metal2
     - 1474.08
   * - ahb_hresp
     - 1
     - south
     - Metal2
     - 1475.04
   * - ahb_hsel
     - 1
     - south
     - Metal2
     - 1476.00
   * - ahb_hsize[2:0]
     - 3
     - south
     - Metal2
     - 1476.96 to 1478.88
   * - ahb_htrans[1:0]
     - 2
     - south
     - Metal2
     - 1479.84 to 1480.80
   * - ahb_hwdata[31:0]
     - 32
     - south
     - Metal2
     - 1481.76 to 1511.52
   * - ahb_hwrite
     - 1
     - south
     - Metal2
     - 1512.48
   * - hclk
     - 1
     - south
     - Metal2
     - 1513.44
   * - hresetn
     - 1
     - south
     - Metal2
     - 1514.40
   * - irq
     - 1
     - south
     - Metal2
     - 1515.36
   * - scan_en
     - 1
     - south
     - Metal2
     - 1516.32
   * - scan_in[7:0]
     - 8
     - south
     - Metal2
     - 1517.28 to 1524.00
   * - scan_out[7:0]
     - 8
     - south
     - Metal2
     - 1524.96 to 1531.68
   * - test_mode
     - 1
     - south
     - Metal2
     - 1532.64
   * - clk
     - 1
     - north
     - Metal2
     - 1586.40
   * - rst_n
     - 1
     - north
     - Metal2
     - 1587.36

The FFT pins lie in the strip below the macro column, whose lowest macro
starts at y = 56.70 um, so no input wire uses a macro channel. The equalizer
pins lie on the east edge about 208 um below the keep-out. The BIST pins
start 404 um east of the macro column's east side (x = 794.08 um), and the
AHB, interrupt, scan and test pins follow 96 um further east together with
hclk and hresetn. clk and rst_n lie on the north edge about 138 um west of
the keep-out. The 350 signal pins use Metal2 and Metal3 only. The block's
signals are routed on Metal1 to Metal5 and its grid uses Metal5 and
TopMetal1, so TopMetal2 is left to the chip. The supply pins are the
TopMetal1 straps described under Power grid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and edge
     - Source
     - func
     - scan_shift
   * - clk
     - clk, north
     - demodulator PLL
     - 8.51 ns (117.5 MHz)
     - 40 ns (25 MHz), shifts chains 0 to 6
   * - hclk
     - hclk, south
     - fabric, asynchronous to clk
     - 20 ns (50 MHz)
     - 40 ns (25 MHz), shifts chain 7

clk enters on the north edge beside the keep-out, where the PLL is, and hclk
on the south edge with the bus. The two clocks are asynchronous to each other
in both modes, and every signal between them crosses on the block's own
synchronizers. Uncertainty is 0.26 ns for setup and 0.05 ns for hold on every
clock, with 5% on-chip variation on cells and wires. The constraints assume
that each clock port is driven by an sg13g2_buf_8. In scan_shift the tester's
shift clock of 25 MHz must reach both clock ports, so the chip needs a test
path to clk that bypasses the PLL.

The six macros take their clock from one clock multiplexer (an sg13g2_mux2_1
ahead of each macro's clock gate), which selects clk in function and hclk
while the macros are on the BIST port. Its two branches are generated clocks
on the multiplexer's output, ``clk_macro`` and ``hclk_macro``, and the
multiplexer switches only with both gate enables low. The chip sees no third
clock, but hclk must run whenever BIST is used. The multiplexer sits on the
clk tree where the macros lead the registers' mean clock arrival by 1.0 ns at
the slow corner.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Minimum length
   * - rst_n
     - clk
     - asynchronous, timed to reach the reset synchronizer within 8.51 ns of the port
     - asynchronous, the core is released at the second clk edge after rst_n rises (straight from the port while test_mode is high)
     - 60 ns
   * - hresetn
     - hclk
     - asynchronous
     - synchronous to hclk by the fabric, as AMBA requires, within the 9 ns bus budget, with recovery and removal timed from the port
     - 60 ns

Both resets are active low. Each must be held for at least 60 ns (three hclk
periods, seven clk periods), alone or together, and at power-up both together
for at least 200 ns (ten hclk periods), so that the flip-flops without reset
of the BIST hand-over settle from any start state. Both clocks must run
while either reset is asserted, because the BIST port and the handshakes
between the domains clear through synchronizers. hclk may stop outside the
resets and BIST, and clk while no burst is in progress. The crossings resume
when the clock runs again. The bus-facing flip-flops take hresetn directly, so
a transfer in the first hclk cycle after its release is served.

After rst_n the block accepts no burst until the configuration that the
fabric side sends again after the later release has been loaded.
``fft_ready`` rises within 50 hclk cycles of the later release, and the first
burst may start in the first cycle in which it is high. After hresetn alone
``fft_ready`` stays high and the core keeps running with the configuration it
holds. Only rst_n makes the registers backed by the core answer ERROR. They
do so while rst_n holds the core and after its release until the
configuration and the first status snapshot have crossed, within the bound
that the Scorpius-CE interface gives under Registers, unless a release of
hresetn ends the wait. After hresetn alone every access answers OKAY at once,
and STATUS and BURSTS read zero until the first snapshot arrives. What each
reset alone does is given in the Scorpius-CE interface, section Resets, and in
the Scorpius-CE specification, section Clocks, resets and BIST.

In normal operation the FFT waits for ``fft_ready`` and keeps bursts at least
16 cycles apart. Every carrier leaves the block exactly 32 clk cycles after
it entered, so the equalizer's data delay is fixed at 32.

Port budgets
------------

The port budgets are the specification's. Each counts from the clock's mean
arrival at the block's registers, and the minimum delay is zero at every port
in both modes, so hold is checked with the chip's paths taken as having no
delay. scan_shift keeps the functional budgets on the functional ports, at
its own 40 ns clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - scan_shift
     - Driver or load
   * - fft_* inputs
     - clk
     - 4.3 ns input delay
     - 4.3 ns input delay
     - sg13g2_buf_4
   * - fft_ready
     - clk
     - 4.3 ns output delay
     - 4.3 ns output delay
     - 20 fF
   * - eq_*
     - clk
     - 3.4 ns output delay
     - 3.4 ns output delay
     - 10 fF
   * - ahb_* and bist_* inputs
     - hclk
     - 9.0 ns input delay
     - 9.0 ns input delay
     - sg13g2_buf_2
   * - ahb_* and bist_* outputs, irq
     - hclk
     - 9.0 ns output delay
     - 9.0 ns output delay
     - 20 fF
   * - hresetn
     - hclk
     - 9.0 ns input delay
     - 9.0 ns input delay
     - sg13g2_buf_2
   * - scan_in[6:0], scan_out[6:0]
     - clk
     - 4.0 ns input and output delay
     - 4.0 ns input and output delay
     - sg13g2_buf_2, 20 fF
   * - scan_in[7], scan_out[7]
     - hclk
     - 4.0 ns input and output delay
     - 4.0 ns input and output delay
     - sg13g2_buf_2, 20 fF
   * - rst_n
     - none
     - at most 8.51 ns from the port, no hold check
     - held high
     - sg13g2_buf_2
   * - test_mode, scan_en
     - none
     - held low
     - held high
     - sg13g2_buf_2

bist_en and hresetn also cross into the clk domain through synchronizers, and
their paths from the port into that domain are bounded at 17.51 ns, the bus
budget plus one core period. In function the chip must hold test_mode and
scan_en low. While the chains shift it must hold test_mode, scan_en and rst_n
high, and hresetn high as well, since hresetn clears the hclk flip-flops of
chain 7 directly.

Power grid
----------

Metal1 rails feed the cells. The block's supply pins are TopMetal1 straps of
VDD and VSS, 2.2 um wide, running north to south at a pitch of 75.6 um for
each net, with the two nets alternating 37.8 um apart. The VSS straps stand
at x = 23.20 + 75.6 n um (33 straps, to x = 2442.40 um) and the VDD straps at
x = 61.00 + 75.6 n um (32 straps, to x = 2404.60 um). They run the core's full
height, except the 20 straps from x = 1724.20 um eastward, which stop at
y = 1000.06 um below the keep-out. Inside the block, Metal5 straps 4 um wide in
VDD and VSS pairs at a 36 um pitch cross every Metal4 supply stripe of the six
macros and connect to TopMetal1.

The chip feeds the block from TopMetal2 straps that run east to west across
it and drop vias onto every TopMetal1 strap of the same net that they cross.
The static IR drop was judged with feed points at those crossings only, with
the chip's TopMetal2 straps taken 150 um apart for each net, VDD at
y = 37.5 + 150 n um and VSS at y = 112.5 + 150 n um, so that straps of the two
nets alternate 75 um apart. That gives 312 feed points on VDD and 290 on VSS.
A chip grid whose TopMetal2 straps of one net lie farther apart, or that
leaves out the vias at any crossing, is not covered by the figure below.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Where
   * - VDD
     - 0.083% (1.00 mV)
     - (2398.82, 1001.37)
   * - VSS
     - 0.082% (0.99 mV)
     - (806.37, 203.99)

The drop is from sign-off of flow-20's final database (the checks stage of
its ``make signoff``), static, at 1.2 V, with the power of the whole
workload run (49.6 mW, which includes 2.0 mW for each macro). Sign-off of flow-16's database had given 0.17% on VDD at the top
of the short straps below the keep-out, and the cause of the difference was
not looked into. Full load draws more than the average, so its drop would be
somewhat higher, an estimate that was not run. The
specification's limit of 3% per rail is the block's share, and the chip's
own drop adds to it.

Power
-----

The power figures are the standard cells' power in the three windows of the
testbench's workload run, simulated on flow-20's final netlist and read with
its extracted parasitics at the typical corner (typ_1p20V_25C) by
``make power``. Full load is two-branch 2K with every burst at the minimum
gap (1,289 to 118,455 ns), one-branch 2K has one burst where full load has
two (to 235,621 ns), and idle has the clocks running with no bursts and no
bus traffic (to 286,681 ns). The activity comes from a simulation without
cell delays, so glitch power is not counted.

.. list-table:: Standard-cell power of each window by group (mW)
   :header-rows: 1

   * - Window
     - Clock tree
     - Gated flip-flops
     - Ungated flip-flops
     - Combinational
     - Hold buffers
     - Total
     - Share of full load
   * - full load
     - 17.657
     - 21.806
     - 1.713
     - 14.271
     - 0.533
     - 55.980
     - 100%
   * - one-branch 2K
     - 11.604
     - 11.486
     - 1.530
     - 7.215
     - 0.269
     - 32.103
     - 57.35%
   * - idle
     - 5.534
     - 0.335
     - 1.447
     - 0.009
     - 0.001
     - 7.325
     - 13.08%

The specification's limits are idle at most 15% and one-branch 2K at most
60% of full load. The clock tree is every cell that a clock reaches from its
port other than a flip-flop, clock gates included, and the hold buffers are
the 3,021 delay cells and buffers named hold_load_N or holdN. ``make gated`` on the same netlist
counts 6,242 of 6,547 flip-flops, 95.34%, behind 128 clock gates, against the
limit of at least 90%.

The macros are not part of the targets. Priced from the typical Liberty's
energy for each read, write and idle clock edge at the accesses counted in
the run, one read and one write per macro every nine cycles at full load,
the six macros add about 11.93 mW at full load, 5.97 mW in one-branch 2K
and 2 uW of leakage at idle. These are estimates from the Liberty's scalar
energies. OpenSTA's own macro figure is lower (2.63 mW at full load),
because it weighs each access condition by its pins' duty as if they were
independent. Sign-off's power check adds 2.0 mW for each macro to its own
figure and to the drop analysis.

Views
-----

The hand-off views are written by ``make views`` from the flow's final routed
database, ``6_final.odb``, into ``build/flow/views/``, after sign-off's own
extraction of that database (``make final-parasitics``). Every view except
the GDS and the SPEF files comes from an OpenROAD session of its own that
reads the database afresh, and the target fails if any file is missing or
empty. The abstract, the timing models and the constraints are also
committed under ``views/``, and sign-off compares them with the ones that
each full run builds. The committed views are flow-20's (Release 1.1).

.. list-table::
   :header-rows: 1

   * - File
     - View
     - How it is made
   * - scorpius_ce.gds
     - layout, macros merged
     - a copy of the flow's final GDS
   * - scorpius_ce.lef
     - abstract
     - ``write_abstract_lef``, signal pins on Metal2 and Metal3, VDD and VSS straps on TopMetal1, obstructions on Metal1 to TopMetal1 and an OVERLAP outline over the die less the keep-out
   * - scorpius_ce.v
     - netlist
     - ``write_verilog`` without the filler cells
   * - scorpius_ce_lvs.v
     - netlist for LVS
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - scorpius_ce_slow.spef, scorpius_ce_typ.spef, scorpius_ce_fast.spef
     - parasitics
     - sign-off's extraction at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - scorpius_ce_slow.lib, scorpius_ce_typ.lib, scorpius_ce_fast.lib
     - timing models, latest clock-to-output arrival
     - ``write_timing_model``, in one session for each corner on that corner's SPEF
   * - scorpius_ce_slow_early.lib, scorpius_ce_typ_early.lib, scorpius_ce_fast_early.lib
     - timing models, earliest clock-to-output arrival
     - the same model with each clock-to-output arc moved to the earliest arrival, in the same session
   * - scorpius_ce_func.sdc, scorpius_ce_scan_shift.sdc
     - constraints
     - ``write_sdc`` after reading the mode's constraints on the final database

Each corner's SPEF is sign-off's own extraction of the final database at that
corner, taken from a parasitics-only sign-off run
(``signoff run --only parasitics``) after the last finish. Sign-off extracts
the layout once at nominal and scales its capacitance by 1.12 at slow and
0.88 at fast, so the models carry the wire delays that sign-off times. The
typical SPEF is the nominal extraction, which ``make power`` reads as well
within ``make signoff``.

Each timing model is written with only its own corner's libraries loaded:
slow_1p08V_125C for the standard cells and the macro, typ_1p20V_25C for
both, or fast_1p32V_m40C for the standard cells with fast_1p32V_m55C for the
macro. With several corners in one session the fast model would get the slow
clock-to-output delays. The session reads the SPEF and then the functional
constraints with the clock tree built, propagates the clocks and sets the
source latency to zero, so the arcs count from the clk and hclk pins and
include the block's insertion delay. The constraints' port drivers and
output loads are left out of these sessions, because the model would
otherwise carry the clock driver's delay in every arc and count the output
load twice, once in the delay and again from the chip's own load. The hold
exception between hclk and clk is stated at the ``bist_en`` port in these
sessions, because the model launches every input without a clock. test_mode
and scan_en are held low, so the models have no scan arcs.

The models carry no derate and no clock uncertainty. Their setup and hold
arcs are the worst over the block's registers. ``write_timing_model`` gives
each clock-to-output arc the latest arrival only, and one Liberty arc holds
one delay, so each corner has two models. The early model is the plain model
with every clock-to-output arc moved to the earliest arrival of the same
session. Its output slew tables stay those of the latest path. The chip
reads the plain model as the corner's maximum library and the early model as
its minimum library, in OpenSTA for example::

   read_liberty -corner fast -max scorpius_ce_fast.lib
   read_liberty -corner fast -min scorpius_ce_fast_early.lib

Setup at a neighbour then uses the latest and hold the earliest arrival. A
chip that loads only the plain model checks hold against the latest arrival.
On flow-20's final database the earliest arrival comes up to 1.10 ns
before the latest at slow and 0.45 ns at fast (``bist_dout[47]``), so such a
check can pass by that much where the block's output would fail it. VDD and VSS appear in the models as input
pins.

``make check-views`` reads the views back. It loads the abstract in OpenROAD
and compares its size, origin, every pin's edge, layer and rectangle, and
its OVERLAP outline with the database. At each corner it checks that the
SPEF is sign-off's extraction of that corner and that it gives parasitics to
every loaded net of the database, which a SPEF of another database would
not. It then compares every setup, hold and clock-to-output figure of both
models with the block's own timing in a session with the same database,
SPEF, constraints and libraries, within 2% or 5 ps, the plain model's
clock-to-output against the latest arrival and the early model's against the
earliest, and it fails on an arc that either side lacks. A copy of the
abstract with ``fft_valid`` moved 10 um off the west edge, and a fast model
with the slow model's ``fft_ready`` arcs, each made it fail. On flow-18's
first finished database, a fast SPEF that was sign-off's slow extraction
failed the extraction check, a fast model written on the slow SPEF failed
907 of 923 figures, and an early model that was a copy of the plain model
failed 194 of 923, every one a clock-to-output arc. That database, taken
before its ECO rounds, also failed the annotation check at every corner on
the 16 loaded nets that sign-off's parasitics check names there.

The constraints of each mode are written as read on the final database, so
the port budgets refer to a register clock pin near the mean arrival of the
built tree. ``write_sdc`` drops comments, so the reasons for the timing
exceptions stay in the committed constraint files.

BIST
----

The six macros are reached from the fabric through the ``bist_`` port on
hclk. Macro i of ``bist_men`` is position group i div 2, with the state bank at
even i. A memory test is entered, used and left as follows, and the
Scorpius-CE interface, section BIST, gives the cycles.

1. Entry. The fabric raises ``bist_en``. The core drops ``fft_ready`` within
   four clk cycles and refuses new bursts, lets an accepted burst run to its
   end, finishes its last memory write, stops the macro clocks, hands the
   macros to the BIST port and raises ``bist_ready``.
2. Use. A command (``bist_men``, ``bist_wen`` or ``bist_ren``, ``bist_addr``,
   ``bist_din``) is taken only while ``bist_ready`` is high. It is registered
   on hclk and applied to the enabled macros at the next hclk edge. A read
   presented at edge m returns the OR of the enabled macros' data on
   ``bist_dout`` after edge m + 2, and ``bist_dout`` holds it until the next
   read or ``hresetn``.
3. Exit. The fabric drops ``bist_en``. ``bist_ready`` falls at the next hclk
   edge, the macros return to the core with their clocks stopped, and the core
   restarts and raises ``fft_ready`` again.

The end of BIST restarts the channel estimator, so the chip needs no other
step after a memory test, although the macros then hold the test's patterns.
A ``bist_en`` pulse that ends before ``bist_ready`` rises hands the macros back
without raising ``bist_ready`` and restarts the core in the same way. A pulse
that lies within ``hresetn``, or ends before the fourth hclk edge after its
release, may or may not restart the core, and so may any pulse when ``hresetn``
falls before ``fft_ready`` has risen again after it.

Scan
----

Every flip-flop except the synchronizers' 28 is a scan flip-flop, and the
block has eight chains, each between ``scan_in[i]`` and ``scan_out[i]``. No
chain mixes clocks. Chains 0 to 6 share the clk flip-flops and chain 7 holds
the hclk ones, so the chip must shift chain 7 on hclk. ``scan_en`` selects
shift and is also the clock gates' test enable, which holds every gate open
while it is high. ``test_mode`` bypasses the reset synchronizers, so that
the resets come straight from their ports. The lengths below are those that
the flow stitched for flow-18, flow-19 and flow-20.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flip-flops
   * - 0
     - scan_in[0]
     - scan_out[0]
     - clk
     - 877
   * - 1
     - scan_in[1]
     - scan_out[1]
     - clk
     - 877
   * - 2
     - scan_in[2]
     - scan_out[2]
     - clk
     - 877
   * - 3
     - scan_in[3]
     - scan_out[3]
     - clk
     - 877
   * - 4
     - scan_in[4]
     - scan_out[4]
     - clk
     - 877
   * - 5
     - scan_in[5]
     - scan_out[5]
     - clk
     - 877
   * - 6
     - scan_in[6]
     - scan_out[6]
     - clk
     - 877
   * - 7
     - scan_in[7]
     - scan_out[7]
     - hclk
     - 380

The chains hold 6,519 flip-flops. A full load or unload takes 877 shift
cycles, the length of chains 0 to 6, which is about 35 us at 25 MHz.
