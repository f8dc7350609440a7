Scorpius-CE integration notes
=============================

Scorpius-CE is delivered as one hard block, ``scorpius_ce``, for the
demodulator's top level. This note gives what chip integration needs beyond
the interface description: the outline, the pins and their budgets, clocks
and resets, the power grid and how its IR drop was judged, and the views.

Outline
-------

The block is a rectangle of about 1.6:1. The PLL keep-out at its north-east
corner takes 30% of the core's width and 35% of its height, and extends to the
die edges. The block has no cell, no signal wire and no grid strap there, so
the chip may route over it on any layer that the PLL allows. The outline is
derived in ``flow/outline.py`` from the synthesized cell area at a starting
utilization of 52%, counted over the core less the keep-out. The current
figures are in the README and in ``flow/config.mk``. At the synthesized area of
run flow-06 the die is 2513.28 x 1572.48 um and the core 2494.08 x 1557.36 um,
with the keep-out about 748 x 545 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - fft_*
     - west, below the macro column
     - Metal3
   * - eq_*
     - east, below the keep-out
     - Metal3
   * - bist_*
     - south, west of the third macro pair
     - Metal2
   * - ahb_*, irq, scan_*, test_mode, hclk, hresetn
     - south, east of the third macro pair
     - Metal2
   * - clk, rst_n
     - north, beside the keep-out
     - Metal2

No pin lies on the keep-out's edges. The block's signals use Metal1 to Metal5,
its grid uses Metal5 and TopMetal1, and TopMetal2 is left to the chip.

Timing budgets
--------------

The port budgets are the specification's and count from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Driver and load
   * - fft_*
     - clk, 8.51 ns
     - 4.3 ns input and output delay
     - sg13g2_buf_4, 20 fF
   * - eq_*
     - clk
     - 3.4 ns output delay
     - sg13g2_buf_4, 10 fF
   * - ahb_*, bist_*, irq
     - hclk, 20 ns
     - 9 ns input and output delay
     - sg13g2_buf_2, 20 fF
   * - hresetn
     - hclk
     - 9 ns, recovery and removal timed from the port
     - sg13g2_buf_2
   * - scan_in, scan_out
     - clk or hclk, 40 ns in shift
     - 4 ns
     - sg13g2_buf_2, 20 fF

clk and hclk are asynchronous to each other. rst_n, test_mode and scan_en are
treated as static or asynchronous inputs. Uncertainty is 0.26 ns for setup and
0.05 ns for hold on every clock.

Clocks and resets
-----------------

clk enters on the north edge beside the keep-out, where the PLL is. Both
clocks must run while either reset is asserted. Each reset must be held for at
least 60 ns (three hclk periods). rst_n is released inside the block through a
synchronizer. hresetn must be released synchronously to hclk, as AMBA
requires, and a transfer may follow in the first hclk cycle after its release.

After rst_n the block accepts no burst until the configuration resent by the
fabric side has been loaded, which takes at most 50 hclk cycles. The FFT must
wait for ``fft_ready`` and keep bursts at least 16 cycles apart. Every carrier
leaves the block exactly 32 clk cycles after it entered, so the equalizer's
data delay is fixed at 32.

Power grid
----------

The supply pins are TopMetal1 straps of VDD and VSS, 2.2 um wide, running
north to south at a pitch of 75.6 um. Metal1 rails feed the cells, and
Metal5 straps cross every Metal4 supply stripe of the six macros. The chip
connects to the block from TopMetal2 straps, which run east to west across
the block and drop vias onto every TopMetal1 strap that they cross. Static IR
drop is judged with feed points at those crossings only, with the chip's
TopMetal2 straps taken at a pitch of 150 um for each net. The IR-drop limit of
3% per rail is the block's share. The chip's own drop adds to it.

Views
-----

The hand-off views are written from the routed database: GDS, LEF (an
abstract with the pins on their layers and the keep-out as an obstruction),
Liberty timing models of the slow and fast corners, the Verilog netlist, SPEF
for each corner and the SDC of each mode. Each Liberty view is to be written
in a session with only its own corner loaded, so that the fast view carries
the fast clock-to-output delays. The design has not been routed yet, so no
view has been written (see the README).

BIST
----

The six macros are reached from the fabric through the ``bist_`` port on
hclk. Macro i of ``bist_men`` is position group i div 2, with the state bank
at even i. The interface description gives the sequence and latencies. The end
of BIST restarts the channel estimator, so the chip needs no other step after
a memory test.
