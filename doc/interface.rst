Scorpius-CE interface
=====================

This is what is seen at the ports and registers of ``scorpius_ce``. The
numeric rules behind the outputs are in the specification. Times are in cycles
of the clock named for each port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Description
   * - clk
     - in
     - north
     - core clock, 117.5 MHz
   * - rst_n
     - in
     - north
     - core reset, active low, asserted asynchronously, released through a synchronizer on clk
   * - hclk
     - in
     - south
     - fabric clock, 50 MHz, asynchronous to clk
   * - hresetn
     - in
     - south
     - fabric reset, active low, asserted asynchronously and released synchronously to hclk by the fabric
   * - test_mode
     - in
     - south
     - bypasses the reset synchronizers for test, low in function

FFT input (west edge, clk)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - fft_valid
     - 1
     - in
     - a carrier is present
   * - fft_first
     - 1
     - in
     - first carrier of a burst
   * - fft_branch
     - 1
     - in
     - diversity branch, read with the first carrier
   * - fft_symbol
     - 2
     - in
     - symbol number modulo 4, read with the first carrier
   * - fft_i, fft_q
     - 12 each
     - in
     - carrier, signed
   * - fft_ready
     - 1
     - out
     - the core accepts bursts

Equalizer output (east edge, clk)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - eq_valid
     - 1
     - out
     - a result is present, exactly 32 cycles after its carrier
   * - eq_first
     - 1
     - out
     - result for carrier 0
   * - eq_branch
     - 1
     - out
     - branch of the burst
   * - eq_pilot
     - 1
     - out
     - the carrier is a scattered pilot
   * - eq_chan_i, eq_chan_q
     - 16 each
     - out
     - channel estimate, signed
   * - eq_data_i, eq_data_q
     - 16 each
     - out
     - ICI-cancelled carrier, signed

All ``eq_`` outputs are zero while ``eq_valid`` is low.

AHB-Lite slave (south edge, hclk)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ahb_hsel
     - 1
     - in
   * - ahb_haddr
     - 8
     - in
   * - ahb_htrans
     - 2
     - in
   * - ahb_hwrite
     - 1
     - in
   * - ahb_hsize
     - 3
     - in
   * - ahb_hwdata
     - 32
     - in
   * - ahb_hready
     - 1
     - in
   * - ahb_hreadyout
     - 1
     - out
   * - ahb_hresp
     - 1
     - out
   * - ahb_hrdata
     - 32
     - out
   * - irq
     - 1
     - out

The slave completes every transfer without wait states, except that an ERROR
response takes its two cycles. Only word transfers (``ahb_hsize`` = 2) are
accepted, and any other size gets ERROR. Addresses that no register occupies
read as zero and ignore writes, with OKAY. ``irq`` is high while any bit of
``IRQ_STATUS`` and ``IRQ_ENABLE`` is set in both.

SRAM BIST (south edge, hclk)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - bist_en
     - 1
     - in
     - requests the BIST port
   * - bist_ready
     - 1
     - out
     - the macros are on the BIST port
   * - bist_men
     - 6
     - in
     - macro enables, macro i is group i div 2, state bank at even i
   * - bist_wen, bist_ren
     - 1 each
     - in
     - write and read
   * - bist_addr
     - 9
     - in
     - word address
   * - bist_din
     - 64
     - in
     - write data
   * - bist_dout
     - 64
     - out
     - read data

Scan (south edge)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - scan_en
     - 1
     - in
     - shift enable, also the clock gates' test enable
   * - scan_in
     - 8
     - in
     - chain inputs, chains 0 to 6 on clk and chain 7 on hclk
   * - scan_out
     - 8
     - out
     - chain outputs

Registers
---------

Registers are 32 bits wide at word addresses. Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Bits
     - Access
     - Reset
   * - 0x00
     - ID
     - block identifier
     - 31:0
     - RO
     - 0x5CE0_0100
   * - 0x04
     - CTRL
     - MODE_4K
     - 0
     - RW
     - 0
   * -
     -
     - TWO_BRANCH
     - 1
     - RW
     - 1
   * -
     -
     - INTERP_FORCE
     - 3:2
     - RW
     - 0
   * -
     -
     - RESTART
     - 8
     - W1, reads 0
     - 0
   * - 0x08
     - DS_THRESHOLD
     - threshold
     - 7:0
     - RW
     - 0xE0
   * - 0x0C
     - STATUS
     - DOPPLER_INDEX, the index in use (not the pending one)
     - 2:0
     - RO
     - 0
   * -
     -
     - MULTI_TAP_B0
     - 3
     - RO
     - 0
   * -
     -
     - MULTI_TAP_B1
     - 4
     - RO
     - 0
   * -
     -
     - READY
     - 5
     - RO
     - 0
   * -
     -
     - BIST_ACTIVE
     - 6
     - RO
     - 0
   * - 0x10
     - BURSTS
     - ACCEPTED
     - 15:0
     - RO
     - 0
   * -
     -
     - TRUNCATED
     - 23:16
     - RO
     - 0
   * -
     -
     - REFUSED
     - 31:24
     - RO
     - 0
   * - 0x14
     - IRQ_STATUS
     - BURST_DONE
     - 0
     - W1C
     - 0
   * -
     -
     - TRUNCATED
     - 1
     - W1C
     - 0
   * -
     -
     - REFUSED
     - 2
     - W1C
     - 0
   * - 0x18
     - IRQ_ENABLE
     - enables of IRQ_STATUS
     - 2:0
     - RW
     - 0

CTRL and DS_THRESHOLD form the configuration word. STATUS and BURSTS are the
latest status snapshot from the core. MULTI_TAP_Bb is the mode of the last
burst of branch b (1 for multi-tap), READY is ``fft_ready`` and BIST_ACTIVE is
high while the macros are on the BIST port. ACCEPTED counts every accepted
burst, truncated ones too, and REFUSED counts every first carrier that was not
accepted, including those offered while ``fft_ready`` is low. The counts wrap.
ACCEPTED and TRUNCATED count a burst when it ends, and MULTI_TAP_Bb is set in
the first cycles of each burst of branch b and kept until the next one, through
every restart but ``rst_n``. The IRQ_STATUS bits are set when a snapshot
arrives in which the matching count differs from the previous snapshot's.

CTRL, DS_THRESHOLD, STATUS and BURSTS are backed by the core. While the core
is held in reset, and until the configuration sent after its release has been
loaded and the first status snapshot after it has arrived, every access to
them gets ERROR and has no effect. This lasts at most 16 hclk cycles after the
later release, the time that the link handshake and then the configuration and
status crossings of the specification take with every synchronizer resolving
one edge late. Because rst_n reaches hclk through a synchronizer, an access
whose address phase is sampled at the first two hclk edges after rst_n falls,
or at the third if the synchronizer resolves late, can still get OKAY. ``hresetn``
ends the ERROR, so after ``hresetn`` alone, and after both resets when
``hresetn`` is released at the fifth hclk edge after ``rst_n`` rises or later,
every access to them answers OKAY from the first hclk cycle after the release.
ID, IRQ_STATUS and IRQ_ENABLE always answer OKAY. The first snapshot after a
reset sets no IRQ_STATUS bit, because there is no earlier snapshot to compare
with.

Configuration and status crossings
----------------------------------

The configuration word crosses from hclk to clk by a toggle handshake. A write
to CTRL or DS_THRESHOLD updates the register at once. If no transfer is in
flight, the word is sent at the next hclk edge. If one is in flight, the word
is sent again when it has been acknowledged, so the core always ends with the
last written value. The core loads a word whole and samples it only at burst
starts.

The status snapshot crosses from clk to hclk as a held word with a toggle. The
core sends one at the end of every accepted burst, at every refused burst and
whenever STATUS changes. A snapshot that falls due while one is in flight is
sent after the acknowledgement, holding the latest values. A read of STATUS or
BURSTS during a transfer returns the previous snapshot, whole.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register write during a configuration transfer
     - the register takes the new value at once, and the word is sent again after the acknowledgement
   * - status read during a snapshot transfer
     - the previous snapshot, never a mix of two
   * - bank read and write in one cycle
     - never happens: the schedule gives each group's reads and writes separate slots, across burst boundaries too
   * - BIST and core on one macro
     - never together: the core finishes its last write, and the macros change hands only with their clocks stopped
   * - new burst during the last write-back of the previous one
     - the minimum gap of 16 cycles covers the write-back, and a burst inside it is refused
   * - reset during a transfer
     - both ends of every handshake are cleared, the word in flight is dropped, and the whole configuration is sent again after the later release

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_n alone
     - 3 hclk periods (60 ns)
     - clears the core, its memories' tracking (a restart) and both ends of the handshakes. ``fft_ready`` stays low after the release until the configuration sent by the fabric has been loaded. Registers keep their values, and core-backed ones answer ERROR meanwhile.
   * - hresetn alone
     - 3 hclk periods (60 ns)
     - clears the registers to their reset values and both ends of the handshakes. The core keeps running with the word it holds, which is never a mix of two words. After the release the fabric side sends the reset configuration, which takes effect at the next burst start.
   * - both
     - 3 hclk periods (60 ns)
     - as both together. The core starts after the later release, once the configuration has arrived.
   * - both, at power-up
     - 10 hclk periods (200 ns)
     - as both, and the BIST hand-over settles from any start state to idle with the macros on the core.

Results still in the pipeline when rst_n falls are dropped, and ``eq_valid``
and ``fft_ready`` are low from the second clk edge after rst_n falls. After
the release, ``fft_ready`` rises within 50 hclk cycles of the later release,
and the first burst may start in the first cycle in which it is high. After
hresetn alone ``fft_ready`` stays high, STATUS and BURSTS read zero until the
next snapshot arrives, and IRQ_STATUS is zero. Apart from the resets,
``fft_ready`` falls only for BIST. A configuration write takes effect for
every burst that starts 80 clk cycles or more after the write has completed.

The bus-facing flip-flops take ``hresetn`` directly, so a transfer in the first
hclk cycle after its release is served. ``bist_ready`` is low in any reset,
and falls by the third hclk edge after rst_n falls. Both clocks must run during
either reset.

BIST
----

While ``bist_en`` is high, the core stops accepting bursts: ``fft_ready``
falls within four clk cycles of ``bist_en`` rising. A burst already accepted
runs to its end, and the core finishes its last memory write. The core then
stops the macro clocks, hands the macros to the BIST port and raises
``bist_ready``. A command on the BIST port is taken only while ``bist_ready``
is high.

A BIST command is registered on hclk and applied to the macros at the next hclk
edge. For a read applied at edge n, the data of the enabled macros, ORed, is
registered on bist_dout at edge n + 1. A read with no macro enabled is
ignored, and bist_dout keeps its value. So a read presented at edge m returns its
data after edge m + 2. ``bist_dout`` holds its value until the next read and
through ``rst_n``, and ``hresetn`` clears it to zero.

A ``bist_en`` pulse that ends before ``bist_ready`` rises hands the macros
back without raising ``bist_ready``, and the core restarts as after BIST. A
pulse that lies within ``hresetn``, or ends before the fourth hclk edge after
its release, may or may not restart the core, and so may any pulse when
``hresetn`` falls before ``fft_ready`` has risen again after it.

When ``bist_en`` falls, ``bist_ready`` falls at the next hclk edge, the macros
return to the core with their clocks stopped, and the core restarts and raises
``fft_ready`` again.
