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
the chip routes over it only as the PLL allows. The block's abstract
obstructs Metal1 to TopMetal1 over the whole outline, the keep-out included.
The outline is derived in ``flow/outline.py`` from the synthesized cell area at a starting
utilization of 52%, counted over the core less the keep-out. The current
figures are in the README and in ``flow/config.mk``. At the frozen cell area
of 845,961 um2 the die is 2469.60 x 1546.02 um and the core
2450.40 x 1530.90 um, with the keep-out 735.36 x 536.76 um from
x = 1724.64 um and y = 1001.70 um to the die's north-east corner.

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
     - south, from 20 to 620 um east of the macro column
     - Metal2
   * - ahb_*, irq, scan_*, test_mode, hclk, hresetn
     - south, east of the bist_ pins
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

The hand-off views are written by ``make views`` from the flow's final routed
database, ``6_final.odb``, into ``build/flow/views/``. Every view except the
GDS comes from an OpenROAD session of its own that reads the database afresh,
and the target fails if any file is missing or empty.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - How it is made
   * - scorpius_ce.gds
     - layout
     - a copy of the flow's final GDS
   * - scorpius_ce.lef
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``, with the signal pins on Metal2 and Metal3 and the VDD and VSS straps on TopMetal1. Metal1 to TopMetal1 are obstructed over the whole block, the keep-out included, and the target checks that the keep-out's obstruction lies inside the abstract's.
   * - scorpius_ce.v
     - netlist
     - ``write_verilog`` without the filler cells
   * - scorpius_ce_lvs.v
     - netlist for LVS
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - scorpius_ce.spef
     - parasitics
     - OpenRCX with the platform's extraction rules
   * - scorpius_ce_slow.lib, scorpius_ce_fast.lib
     - timing models
     - ``write_timing_model``, in one session for each corner
   * - scorpius_ce_func.sdc, scorpius_ce_scan_shift.sdc
     - constraints
     - ``write_sdc`` after reading the mode's constraints on the final database

Each timing model is written with only its own corner's libraries loaded, the
standard cells at slow_1p08V_125C or fast_1p32V_m40C and the macro at
slow_1p08V_125C or fast_1p32V_m55C, because with several corners in one
session the fast model would get the slow clock-to-output delays. The session
reads the SPEF and then the functional constraints with the clock tree built,
propagates the clocks and sets the source latency to zero. The arcs therefore
count from the clk and hclk pins and include the block's insertion delay. The
constraints' port drivers are left out of these sessions, because the model
would otherwise carry the clock driver's delay in every arc, and the chip adds
its own. test_mode and scan_en are held low, so the models have no scan arcs.

The platform has one set of extraction rules, at nominal, so one SPEF serves
both corners and the power figures. Sign-off extracts the slow corner with
maximum and the fast corner with minimum parasitics, so its slacks can differ
slightly from those that these views give. The constraints of each mode are
written as read on the final database, so the port budgets refer to a
register clock pin near the mean arrival of the built tree. The reasons for
the timing exceptions are kept in the committed constraint files, because
``write_sdc`` drops comments.

BIST
----

The six macros are reached from the fabric through the ``bist_`` port on
hclk. Macro i of ``bist_men`` is position group i div 2, with the state bank
at even i. The interface description gives the sequence and latencies. The end
of BIST restarts the channel estimator, so the chip needs no other step after
a memory test.
