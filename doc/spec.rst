Scorpius-CE specification
=========================

Scorpius-CE is the pilot channel estimator and interpolator of a DVB-T/H-class
demodulator. It takes the FFT output one carrier per cycle, tracks the channel
at every third carrier with a two-state Kalman filter per grid position and
diversity branch, interpolates the estimate and its normalized slope to every
carrier, and removes the first-order inter-carrier interference that the slope
predicts. Every carrier leaves the block exactly 32 core cycles after it
entered. The block is one flat level, ``scorpius_ce``, on IHP SG13G2 with a core
clock of 117.5 MHz and six 512x64 single-port SRAMs.

The Python model in ``model/`` implements this specification bit-exactly and
is the reference for every numeric rule below. Ports and registers are in the
interface description (``doc/interface.rst``).

Carrier stream
--------------

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Carriers per burst (K)
     - Grid positions (P)
     - Branches
   * - 2K, one branch
     - 1,705
     - 569
     - 1
   * - 2K, two branches
     - 1,705
     - 569
     - 2
   * - 4K
     - 3,409
     - 1,137
     - 1

The mode is set by ``CTRL.MODE_4K`` and ``CTRL.TWO_BRANCH``. Setting both
selects 4K with one branch, because 4K has no second branch.

Bursts
~~~~~~

A burst is one symbol of one branch. Its carriers k = 0 to K - 1 arrive in
ascending order, one per cycle with ``fft_valid`` high and without gaps. The
first carrier has ``fft_first`` high and carries ``fft_branch`` and
``fft_symbol`` (the symbol number l modulo 4), which are ignored on later
carriers. In one-branch modes ``fft_branch`` is ignored and taken as 0. In
two-branch 2K the branch 0 burst of a symbol is followed by its branch 1 burst.

A burst is accepted when its first carrier arrives with ``fft_ready`` high and
at least 16 cycles with ``fft_valid`` low, not necessarily consecutive, have
passed since the previous burst ended. Otherwise the whole burst is refused: it
produces no output, touches no memory and increments the refused-burst count.
The minimum gap of 16 cycles is therefore part of the protocol.

A burst ends after its K-th carrier, or earlier at the first cycle in which
``fft_valid`` is low or ``fft_first`` is high again. A burst that ends early is
truncated. Carriers that arrive after a burst has ended without a new accepted
first carrier are ignored. A truncated burst with last carrier k_last behaves
exactly as if the band had k_last + 1 carriers: its last grid position is
p_last = floor(k_last / 3), every rule that clamps at the band edge clamps at
p_last, and positions above p_last are neither written nor used.

Configuration per burst
~~~~~~~~~~~~~~~~~~~~~~~

The core holds one configuration word, loaded from the registers through the
configuration crossing. The word is sampled when an accepted burst's first
carrier arrives and travels down the pipeline with that burst, so each unit
switches when the new burst's first carrier reaches it. A register write
therefore takes effect from the first burst that starts after the word has
reached the core, and never inside a burst.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - mode_4k
     - 1
     - 4K mode
   * - two_branch
     - 1
     - two-branch 2K (ignored in 4K, but a change of it restarts)
   * - interp_force
     - 2
     - 0 automatic, 1 linear, 2 multi-tap, 3 automatic
   * - ds_threshold
     - 8
     - delay-spread threshold, unsigned, in units of 1/256
   * - restart_toggle
     - 1
     - inverted by each write of 1 to ``CTRL.RESTART``

Pilots
------

The scattered pilots of symbol l lie at k = 3 (l mod 4) + 12 m. The grid is
every third carrier, p = k / 3. A grid position p carries a pilot in symbol l
when p mod 4 = l mod 4. Continual pilots and TPS carriers are treated as data.
``eq_pilot`` is high exactly on scattered pilots.

The pilot sign w_k comes from an 11-bit register r, all ones at k = 0 and
stepped once per carrier for every carrier of a burst. The register is restarted
for every burst.

.. code-block:: text

   w_k = r & 1
   r   = (r >> 1) | (((r ^ (r >> 2)) & 1) << 10)

This generates x^11 + x^2 + 1 with the first eleven signs equal to one.

The boost is removed from a pilot Y = (Y_i, Y_q) as

.. code-block:: text

   z_i = rsat(3 * (1 - 2 w_k) * Y_i, 2, 12)
   z_q = rsat(3 * (1 - 2 w_k) * Y_q, 2, 12)

and the tracker uses z16 = 16 z (exact, at most 24,576 in magnitude), which is
on the scale of the channel estimate.

Arithmetic
----------

Every signal is a two's-complement integer. Each narrowing uses one function:

.. code-block:: text

   rnd(x, k)     = x                                   if k = 0
                 = floor((x + 2^(k-1)) / 2^k)          if x >= 0
                 = -floor((-x + 2^(k-1)) / 2^k)        if x < 0
   sat(x, n)     = min(max(x, -2^(n-1)), 2^(n-1) - 1)
   rsat(x, k, n) = sat(rnd(x, k), n)

rnd rounds to nearest with ties away from zero. A right shift written ``>>``
without rnd is an arithmetic shift (floor). Operations without a narrowing are
exact.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Scale
   * - Y (carrier in)
     - 12 + 12
     - input LSB
   * - z (pilot, boost removed)
     - 12 + 12
     - input LSB
   * - H, channel
     - 16 + 16
     - input LSB / 16
   * - D, slope per symbol
     - 16 + 16
     - input LSB / 16
   * - P00, P01, P11, covariance
     - 16 each, signed
     - 2^12 (input LSB / 16)^2
   * - R, noise power
     - 15 bits, 16 to 32,767
     - as P
   * - K0, K1, gain
     - 16, signed
     - 2^-14
   * - s, normalized slope
     - 16 + 16
     - 2^-14
   * - interpolation coefficients
     - 16, signed
     - 2^-14
   * - u, slope times carrier
     - 16 + 16
     - input LSB / 4
   * - eq_chan, eq_data
     - 16 + 16
     - input LSB / 16

Reciprocal
~~~~~~~~~~

One 256-entry table serves every reciprocal:

.. code-block:: text

   recip[i] = floor(2^24 / (256 + i) + 1) >> 1      for i = 0 to 255

For an unsigned x >= 1, e = floor(log2 x) and the index takes the eight bits
below the leading one, filled with zeros where x has fewer:

.. code-block:: text

   idx(x) = ((x << 8) >> e) - 256

so that 1 / x is about recip[idx(x)] * 2^-(15 + e). recip[0] is 32,768, so
entries are 16-bit unsigned. The RTL builds the table with a constant function
at elaboration.

Tracker
-------

The tracker keeps, for each grid position p and branch b, the entry
(H, D, P00, P01, P11, R, U). U is set by the entry's first update since the
restart and is kept by predictions. Each accepted burst processes every entry p = 0 to
p_last of its branch exactly once, in ascending order. Each entry is predicted,
updated when p carries a pilot, and written back.

Initial state
~~~~~~~~~~~~~

After a restart each branch keeps hw[b], the highest grid position written
since the restart (-1 at the restart). An entry above hw[b] is read as the
initial state instead of the memory's content:

.. code-block:: text

   H = 0, D = 0, P00 = P_INIT, P01 = 0, P11 = P_INIT_SLOPE, R = R_INIT, U = 0
   P_INIT = 1024, P_INIT_SLOPE = 64, R_INIT = 256

The slope starts with a much smaller variance than the channel, so that the
first update after a restart takes almost all of the innovation into H and
little into D.

Prediction
~~~~~~~~~~

With the process noise (q_h, q_d) that the Doppler estimator selects for the
burst:

.. code-block:: text

   Hp  = sat(H + D, 16)                       (each of I and Q)
   Dp  = D
   P00p = max(0, sat(P00 + 2 P01 + P11 + q_h, 16))
   P01p = sat(P01 + P11, 16)
   P11p = max(0, sat(P11 + q_d, 16))

A position without a pilot is written back as (Hp, Dp, P00p, P01p, P11p, R, U).

Update
~~~~~~

At a pilot:

.. code-block:: text

   e   = z16 - Hp                             (17 bits, each of I and Q)
   S   = max(1, P00p + R)                     (16 bits unsigned)
   T   = recip[idx(S)], eS = floor(log2 S)
   K0  = rsat(P00p * T, eS + 1, 16)
   K1  = rsat(P01p * T, eS + 1, 16)
   H'  = sat(Hp + rnd(K0 * e, 14), 16)
   D'  = sat(Dp + rnd(K1 * e, 14), 16)
   P00' = max(0, sat(P00p - rnd(K0 * P00p, 14), 16))
   P01' = sat(P01p - rnd(K0 * P01p, 14), 16)
   P11' = max(0, sat(P11p - rnd(K1 * P01p, 14), 16))
   v   = min((e_i^2 + e_q^2) >> 12, 131071)
   R'  = min(max(R + rnd(v - P00p - R, 4), R_MIN), 32767)
   U'  = 1
   R_MIN = 16

Every P on a right-hand side is the predicted value. In particular P11' uses
P01p and not P01'. With P00p = P01p = P11p = R = 4096, K0 = K1 = 8192 (one
half) and P11' = 2048; the updated P01 would give 3072.

The gain depends only on the memory read, so it is computed while the pilot is
still in the extractor. The noise estimate R follows the innovation power less
the prediction error, so it estimates the noise alone. Its floor R_MIN keeps
S away from zero on a static channel, where q = 0 lets the covariance decay.
Without the floor a static channel at 25 dB drove R to one LSB and the
covariance to zero, after which the gain saturated and the estimate never
recovered.

Covariance scale
~~~~~~~~~~~~~~~~

P_INIT and the largest process noise are chosen so that no P term saturates
before a position's first update after a restart. A position whose first pilot
comes four symbols after a restart is predicted four times from the initial
state with the largest entry of the process-noise table (q_h = 1024,
q_d = 256):

.. list-table::
   :header-rows: 1

   * - Predictions
     - P00p
     - P01p
     - P11p
   * - 1
     - 2,112
     - 64
     - 320
   * - 2
     - 3,584
     - 384
     - 576
   * - 3
     - 5,952
     - 960
     - 832
   * - 4
     - 9,728
     - 1,792
     - 1,088

The worst P00p is 9,728, below 32,767, and S stays below 2^16 because R is at
most 32,767. The clamps of P00 and P11 at zero and of S at one hold the
filter's invariants where rounding would break them.

Doppler estimator
-----------------

Over the pilots of every burst of a symbol, the estimator accumulates

.. code-block:: text

   a = Hp - 4 Dp                              (19 bits, each of I and Q)
   C = C + ((z16_i * a_i + z16_q * a_q) >> 12)
   E = E + max(0, ((z16_i^2 + z16_q^2) >> 12) - R)

where Hp and Dp are the predicted values of that pilot's entry and R is the
value read. a is the estimate that the position had after its update four
symbols earlier. E has the pilots' noise power removed with the per-position
noise estimate R, so a static channel in noise gives C / E near one. C and E
are 40-bit accumulators, C signed and E unsigned, and both wrap. A pilot is
accumulated only when its entry was read with U = 1, because the a of an entry
that has had no update is zero and would read as motion.

A symbol starts with every accepted branch 0 burst. At that start the index in
use takes the pending index, the pending index takes the result of the symbol
that just ended, and C and E are cleared. The result of a symbol is

.. code-block:: text

   index = 0                                  in the first 8 symbols after a restart
         = 0                                  if E = 0
         = count of j in 0..6 with 256 C < THRESHOLD[j] * E   otherwise
   THRESHOLD = 240, 224, 200, 176, 144, 112, 80

The index of symbol l therefore sets the process noise of symbol l + 2. The
delay of one symbol gives the last pilots of symbol l time to be accumulated
while the first entries of symbol l + 1 are already being predicted.

.. list-table::
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - q_h
     - 0
     - 4
     - 16
     - 48
     - 128
     - 256
     - 512
     - 1024
   * - q_d
     - 0
     - 1
     - 4
     - 12
     - 32
     - 64
     - 128
     - 256

At a restart the index in use, the pending index, C, E and the count of
symbols since the restart are all cleared. After a restart the symbol count
starts with the next accepted branch 0 burst, which may be the burst that
carries the restart. The first eight symbols give index 0 because their
entries have had one update at most, with a noise estimate still far from the
noise, and so read noise as motion. The first result that counts, that of
symbol 8, is in use from symbol 10.

Slope normalizer
----------------

For each updated entry (H, D) the normalizer forms s = D conj(H) / abs(H)^2:

.. code-block:: text

   n  = H_i^2 + H_q^2                         (unsigned)
   s  = 0                                     if n = 0
   e  = floor(log2 n), T = recip[idx(n)], f = max(0, e - 15)
   a  = D_i H_i + D_q H_q
   b  = D_q H_i - D_i H_q
   s_i = rsat((a >> f) * T, e + 1 - f, 16)
   s_q = rsat((b >> f) * T, e + 1 - f, 16)

The RTL may clamp a >> f and b >> f to 18 bits, because every value beyond
that range saturates s in either case.

Delay-spread metric
~~~~~~~~~~~~~~~~~~~

Over the updated entries p = 0 to p_last of each burst, per branch:

.. code-block:: text

   M0 = sum over p = 0 .. p_last     of (n(p) >> 12)
   M1 = sum over p = 0 .. p_last - 1 of ((H_i(p) H_i(p+1) + H_q(p) H_q(p+1)) >> 12)

The interpolation mode of a burst of branch b is decided from the sampled
configuration and from branch b's metric of its previous burst:

.. list-table::
   :header-rows: 1

   * - interp_force
     - Mode
   * - 1
     - linear
   * - 2
     - multi-tap
   * - 0 or 3, no metric since the restart
     - multi-tap
   * - 0 or 3
     - multi-tap if 256 M1 < ds_threshold * M0, else linear

Frequency interpolator
----------------------

Carrier k = 3 p + phi (phi = 0, 1, 2) takes H and s from the grid positions

.. code-block:: text

   j_t = min(max(p - floor((TAPS - 1) / 2) + t, 0), p_last)     t = 0 .. TAPS - 1

with the multi-tap coefficients c[phi][t], or from j_0 = p and j_1 = min(p + 1,
p_last) with the linear ones:

.. code-block:: text

   chan_i = rsat(sum over t of c[phi][t] * H_i(j_t), 14, 16)      (Q and s alike)

The multi-tap coefficients are the Lagrange weights of the nodes
x_t = t - floor((TAPS - 1) / 2) at x = phi / 3, rounded with rnd to 2^-14:

.. code-block:: text

   c[phi][t] = round(16384 * prod over u != t of (phi/3 - x_u) / (x_t - x_u))

TAPS is 3. The requirements estimate about 31,000 cells. The first synthesis
counted 69,349 cells at TAPS = 4 and 61,349 at TAPS = 3 (845,961 um2, without
the buffers that ABC inserts), and TAPS = 3 is the smallest accepted value and
the nearest to the estimate. The planned size of the block is therefore
corrected to about 61,000 cells, and the limits carry 62,000 as the planned
figure. Most of the difference lies in the slope normalizer, whose eight
multipliers are not shared in time, and in the interpolator. No function was
added or left out to meet a size. Every value from 3 to 6 uses exactly TAPS
positions and keeps the throughput and the latency. The tables are:

.. list-table::
   :header-rows: 1

   * - TAPS
     - phi = 0
     - phi = 1
     - phi = 2
   * - linear
     - 16384, 0
     - 10923, 5461
     - 5461, 10923
   * - 3
     - 0, 16384, 0
     - -1820, 14564, 3641
     - -1820, 9102, 9102
   * - 4
     - 0, 16384, 0, 0
     - -1011, 12136, 6068, -809
     - -809, 6068, 12136, -1011
   * - 5
     - 0, 0, 16384, 0, 0
     - 337, -2360, 14159, 4720, -472
     - 337, -2158, 8091, 10788, -674
   * - 6
     - 0, 0, 16384, 0, 0, 0
     - 180, -1573, 12586, 6293, -1259, 157
     - 157, -1259, 6293, 12586, -1573, 180

The model computes the tables from the formula above and its tests compare them
with this table. Where the two disagree, the formula is the rule and this
table is to be corrected from the model's output.

ICI canceller
-------------

With Y(k) the input carrier and s(k) the interpolated slope:

.. code-block:: text

   u_i(k) = rsat(s_i Y_i - s_q Y_q, 12, 16)
   u_q(k) = rsat(s_i Y_q + s_q Y_i, 12, 16)
   u(k)   = 0                                 for k < 0 or k > k_last
   du     = u(k + 1) - u(k - 1)
   data_i = sat(16 Y_i - rnd(652 * du_q, 10), 16)
   data_q = sat(16 Y_q + rnd(652 * du_i, 10), 16)

This is Y'(k) = Y(k) + c j (u(k + 1) - u(k - 1)) with c = 652 / 4096, close to
1 / (2 pi), on the output scale. With a channel that changes linearly across
the FFT window, the receiver's FFT (exp(-j 2 pi k n / N), carriers ascending in
frequency) adds -c j (u(k + 1) - u(k - 1)) to each carrier as first-order
inter-carrier interference, and this term removes it.

Output
------

For each carrier of an accepted burst that arrived at cycle t, the outputs at
cycle t + 32 are ``eq_valid`` high, ``eq_first`` (k = 0), ``eq_branch``,
``eq_pilot``, ``eq_chan_i/q`` and ``eq_data_i/q``. In every other cycle all
``eq_`` outputs are zero.

Memory
------

The six macros form three position groups, g = p mod 3. Each group has a state
bank and a covariance bank. Both are always written whole.

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits 63:48
     - Bits 47:32
     - Bits 31:16
     - Bits 15:0
   * - state
     - D_q
     - D_i
     - H_q
     - H_i
   * - covariance
     - U (bit 63), R (bits 62:48)
     - P11
     - P01
     - P00

The address is p div 3 in 4K (0 to 378) and 256 b + p div 3 in 2K (0 to 189 and
256 to 445). Two-branch 2K uses 1,138 of the 1,536 entries. Macro i of the BIST
port is group i div 2, with the state bank at even i.

Restarts
--------

A restart sets hw[b] to -1 for both branches, clears the Doppler estimator and
forgets both branches' delay-spread metrics. It comes from a core reset, the end
of BIST, an accepted burst whose sampled mode_4k or two_branch differs from the
previous accepted burst's, or an accepted burst whose sampled restart_toggle
differs from the previous one's. A restart takes effect at the first carrier of
the burst that carries it, before that burst's first entry is read.

Latency
-------

Every carrier leaves exactly 32 cycles after it entered, in every mode.

Power workload
--------------

The workload run of the testbench sustains, in this order, full load (two-branch
2K with every burst at the minimum gap), one-branch 2K (one burst in each
period T = 2 (1,705 + 16) cycles), and idle (clocks running, no bursts and no
bus traffic). It prints the start and end of each window in nanoseconds.

Clocks, resets and BIST
-----------------------

The core runs on clk and the registers and the BIST port on hclk, which is
asynchronous to clk. Every signal that crosses between them is either a level
or a toggle that passes a two-flop synchronizer (``sce_sync``), or a word that
is held in flip-flops while its toggle crosses and is taken only after the
toggle has been seen. The macro clock comes from one clock multiplexer
(``sce_clock_mux``), clk in function and hclk in BIST, ahead of each macro's
clock gate.

Resets
~~~~~~

``hresetn`` goes straight to the asynchronous reset of every hclk flip-flop
that needs one, so a transfer in the first hclk cycle after its release is
served. ``rst_n`` enters through ``sce_reset_sync``, which asserts the core
reset at once and releases it at the second clk edge after ``rst_n`` rises.
With ``test_mode`` high the core reset follows ``rst_n`` directly. The reset
of one domain reaches the other domain only as a level through a synchronizer,
so no flip-flop is cleared asynchronously by the other domain's reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers
     - Core and its configuration word
     - Handshakes
     - BIST
   * - ``hresetn`` alone
     - reset values, including the STATUS and BURSTS copy (zero)
     - keep running with the word held, ``config_valid`` stays high
     - fabric end cleared at once, core end when it sees the fabric end down
     - port cleared, macros returned to the core, restart
   * - ``rst_n`` alone
     - kept, core-backed ones answer ERROR
     - cleared, ``config_valid`` low, word back to the reset values
     - core end cleared at once, fabric end when it sees the core end down
     - port closed, macros returned, BIST entered again if ``bist_en`` is still high
   * - both
     - reset values
     - cleared
     - both ends cleared at once
     - as for ``hresetn``

After the later release the fabric end sends the whole configuration again.
ERROR from the core-backed registers (CTRL, DS_THRESHOLD, STATUS and BURSTS)
comes from ``rst_n`` only. Every address phase to them sampled from the third
hclk edge after ``rst_n`` falls (the fourth if the synchronizer resolves late)
gets ERROR until the configuration sent after the core's release has been
loaded and the first status snapshot after it has arrived. An address phase
sampled at an earlier edge may still complete with OKAY. A write then updates
the register and is part of the configuration sent after the release.
``hresetn`` clears this wait, which starts again after its release only if
``u_regs/u_core_reset_sync`` still shows the core in reset. After ``hresetn``
alone they therefore answer OKAY from the first hclk cycle after the release,
and STATUS and BURSTS read zero until the first snapshot arrives.

Each reset must be held for at least 60 ns (three hclk periods, seven clk
periods) with both clocks running. This covers the following:

* The BIST port samples the core reset through a synchronizer. The core reset
  lasts at least 60 ns plus two clk periods, so at least two hclk edges see it.
* The BIST port clears its flip-flops through a synchronizer on hclk, which
  needs three hclk edges.
* The BIST command enables are cleared from the fourth hclk edge of the
  reset until the second edge after its release.

At power-up both resets must be held together for at least 200 ns (ten hclk
periods) with both clocks running, so that the unreset synchronizer
flip-flops, the BIST port and ``bist_select`` settle from any start state
while the resets are held. The port drops its request by the fourth hclk edge
of the reset, ``bist_select`` is low five clk edges after the request is seen
low, and the port is idle two hclk edges after that. The hand-over thus ends
idle with ``bist_select`` low, and without ``bist_en`` no hand-over follows the
release.

The configuration and status handshakes themselves need no minimum length,
because each end stays down until it has seen the other end down.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The fabric end holds a request toggle, a dirty flag and the 13-bit word in
flight. The core end holds an acknowledge toggle and the loaded word. The word
in flight has no reset and is loaded only at the edge that inverts the
request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - hclk W
     - a write to CTRL or DS_THRESHOLD completes, the register changes and the dirty flag is set
   * - hclk W + 1
     - send flag set, if no transfer is in flight and the fabric end is up
   * - hclk W + 2 (S)
     - word in flight loaded, request inverted, dirty flag cleared
   * - clk C2
     - request seen after the synchronizer (C1 is the first clk edge after S, C2 or C3 by metastability)
   * - clk C3
     - wait flag set, if the core end is linked and the fabric end is seen up
   * - clk C4
     - load flag set, if both still hold
   * - clk C5
     - configuration outputs loaded whole, acknowledge inverted, ``config_valid`` set
   * - hclk H2
     - acknowledge seen after the synchronizer (H1 is the first hclk edge after C5)
   * - hclk H3
     - send flag set again if a write arrived during the transfer

The word is stable for at least four clk periods before C5, so the paths from
the word in flight to the configuration outputs need a maximum delay of one
clk period. A write during a transfer updates the register at once and is sent
at H4. The core samples the loaded word only at burst starts.

A word can be torn only when ``hresetn`` falls at the edge that loads it,
because the sources of the word are reset at that moment. The fabric end's
down flag rises asynchronously with the reset and crosses on a synchronizer of
its own, so it is seen at most one clk edge after the request. The core end
loads a word only after it has seen the request at two edges with the fabric
end up at both, and so drops such a word.

Status crossing
~~~~~~~~~~~~~~~

The core end sends the 39-bit snapshot of STATUS and BURSTS whenever any of
its inputs differs from the last snapshot sent, and always first after the
link comes up. A change that falls due during a transfer is sent after the
acknowledgement, holding the latest values.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - clk c
     - a status input changes
   * - clk c + 1
     - send flag set, if no transfer is in flight and the core end is linked
   * - clk c + 2 (S)
     - snapshot in flight loaded, request inverted
   * - hclk H2
     - request seen after the synchronizer
   * - hclk H3
     - wait flag set, if the core end is seen linked
   * - hclk H4
     - load flag set, if it still is
   * - hclk H5
     - STATUS and BURSTS loaded whole, IRQ_STATUS bits set, acknowledge inverted

A snapshot that the core reset catches as it is loaded is dropped in the same
way, since the core end's state falls with the reset. The first snapshot
after the link comes up sets no IRQ_STATUS bit, because after a reset there is
no previous snapshot to compare with.

Link handshake
~~~~~~~~~~~~~~

Each reset is brought to the other domain by the link handshake, which also
orders the clearing of the two ends. The fabric end has a down flag, set by
``hresetn``. The core end has a Gray-coded state (down 00, ready 01, linked
11, leaving 10, written as link and up bits), reset to down by the core reset,
so every sample of it is a state it has passed through.

.. list-table::
   :header-rows: 1

   * - End
     - Transition
     - Condition
   * - core
     - down to ready
     - fabric end seen down; the synchronizer resets to up with the core, so the sample was taken after the core reset
   * - core
     - ready to linked
     - fabric end seen up
   * - core
     - linked to leaving, then down
     - fabric end seen down
   * - fabric
     - down to up
     - core end seen ready
   * - fabric
     - up to down
     - core end seen down or leaving, or ``hresetn``

Each end clears its toggles and flags while it is down. An end in the down or
ready state sends and loads nothing. The fabric end comes up only on ready,
in which the core end has already cleared its side. The core end links only
on a sample that shows the fabric end up after one that showed it down, so the
fabric end has cleared its side first. After ``rst_n`` alone the core end
stays down until the fabric end has gone down and back, so ``config_valid``
rises only with a word sent after the release. ``fft_ready`` stays low until
``config_valid`` is high.

BIST
~~~~

Entry and exit are sequenced in the clk domain. The BIST port on hclk runs a
four-phase handshake against ``bist_select``: it raises its request only when
it sees ``bist_select`` low, and returns to idle only when it sees it low
again. The macro gate enables come from hclk flip-flops while ``bist_select``
is high and from clk flip-flops while it is low, and ``bist_select`` changes
only after the domain that drives the enables has shown that its gates have
closed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Entry
   * - hclk B0
     - ``bist_en`` high, port idle, core seen running, ``bist_select`` seen low: request raised
   * - clk, 2 or 3 edges after ``bist_en`` rises
     - ``bist_hold`` high (``bist_en`` through a synchronizer), ``fft_ready`` low one edge later
   * - clk Q2
     - request seen after the synchronizer (Q1 is the first clk edge after B0)
   * - clk Q3, Q4, Q5
     - ``core_idle`` high and request seen at three edges in a row; ``bist_select`` rises at Q5
   * - hclk G2
     - ``bist_select`` seen (G1 is the first hclk edge after Q5)
   * - hclk G3
     - port granted, ``bist_ready`` high, command register opened
   * - hclk G4
     - first command registered
   * - hclk G5
     - first macro access

.. list-table::
   :header-rows: 1

   * - Edge
     - Exit
   * - hclk X0
     - ``bist_en`` seen low: ``bist_ready`` low and the command enables cleared; the command registered at X0 - 1 is the last access
   * - hclk X1
     - request dropped (no macro edge at X1, the gates sampled a low enable before it)
   * - clk R2
     - request seen low (R1 is the first clk edge after X1)
   * - clk R3, R4, R5
     - request seen low at three edges in a row; ``bist_select`` falls at R5
   * - clk R7
     - ``bist_restart`` high for one cycle
   * - clk R8
     - ``bist_hold`` low, if ``bist_en`` is low
   * - hclk
     - the port returns to idle at the third hclk edge after ``bist_select`` falls

On entry the last core access lies at least three clk periods before
``bist_select`` rises, and the first BIST access at the fifth hclk edge
after it or later. On exit the last BIST access lies at least one hclk period and four
clk periods before ``bist_select`` falls, and the core accepts no burst until
three clk edges after it. Both gate enables are low while the multiplexer
switches, so the macros never see a pulse shorter than a clock phase and no
access lies in the cycle before or after ``A_BIST_EN`` changes. The core must
keep ``core_idle`` high only while no burst is in progress, every write-back
is done and every core-side macro enable is low, and it raises no macro enable
while ``bist_hold`` is high.

A BIST command is registered at hclk edge m from the port when ``bist_en`` and
``bist_ready`` are both high. A command with ``bist_wen`` high is a write,
one with only ``bist_ren`` high is a read, and one with neither does nothing.
The macros named by ``bist_men`` are accessed at edge m + 1. At edge m + 2
each memory group registers the OR of its own enabled macros' data beside
them, and ``bist_dout`` is the OR of the three group registers. Only one
64-bit bus a group then leaves the macros for the BIST pins.

The BIST port's flip-flops take ``hresetn`` through a synchronizer, so that
the macro gate enables change only at hclk edges. ``bist_ready`` itself is
cleared at once by ``hresetn``, and the port takes a command only while
``bist_ready`` is high, so no command is registered at an edge inside
``hresetn``. In either reset the port runs the exit as if ``bist_en`` had
fallen: the third hclk edge after the reset asserts closes the port and the
fourth drops the request. A port that ``bist_select`` has not reached returns
to idle at the third edge instead, even from a request. ``bist_select`` has no reset and the clk
side returns the macros during the reset, so both clocks must run. After
``rst_n`` alone ``bist_ready`` falls at the third hclk edge after ``rst_n``
falls. The restart pulse is not given in a core reset, which is a restart
itself. From an arbitrary power-up state the macro clocks may see short pulses
until the resets have acted, which is harmless because the macro contents are
undefined at power-up and the core reset is a restart.

Synchronizers
~~~~~~~~~~~~~

Every synchronizer is an instance of ``sce_sync`` or ``sce_reset_sync``, and
its flip-flops are not scanned.

.. list-table::
   :header-rows: 1

   * - Instance
     - Signal
     - To
     - Reset
   * - ``u_reset_sync``
     - ``rst_n``
     - clk
     - ``rst_n``
   * - ``u_regs/u_receiver_sync``
     - core end state (2 bits, Gray)
     - hclk
     - ``hresetn`` (to down)
   * - ``u_regs/u_config_ack_sync``
     - configuration acknowledge
     - hclk
     - ``hresetn``
   * - ``u_regs/u_status_request_sync``
     - status request
     - hclk
     - ``hresetn``
   * - ``u_regs/u_core_reset_sync``
     - core reset
     - hclk
     - none
   * - ``u_regs/u_core/u_sender_down_sync``
     - fabric end down flag
     - clk
     - core reset (to up)
   * - ``u_regs/u_core/u_config_request_sync``
     - configuration request
     - clk
     - core reset
   * - ``u_regs/u_core/u_status_ack_sync``
     - status acknowledge
     - clk
     - core reset
   * - ``u_bist/u_enable_sync``
     - ``bist_en``
     - clk
     - none
   * - ``u_bist/u_request_sync``
     - BIST port request
     - clk
     - none
   * - ``u_bist/u_port/u_select_sync``
     - ``bist_select``
     - hclk
     - none
   * - ``u_bist/u_port/u_core_running_sync``
     - core out of reset
     - hclk
     - none
   * - ``u_bist/u_port/u_fabric_sync``
     - hclk out of reset
     - hclk
     - none

Pipeline and schedule
---------------------

Cycles are counted from the pins. A carrier driven on the ``fft_`` pins in
cycle c is captured at the edge that ends cycle c, and a register loaded at the
edge that ends cycle c + n - 1 holds it in cycle c + n. Its result is on the
``eq_`` pins in cycle c + 32. The first carrier of a burst is at c0, so carrier
k is at c(k) = c0 + k.

Carrier path
~~~~~~~~~~~~

The pilot extractor takes every decision about a burst in the cycle in which
the deciding carrier is on the pins, so that the tracker can start the burst's
first memory read at once.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Work
   * - c
     - pins
     - acceptance of a first carrier, sampling of the configuration word, read command of entry 0
   * - c + 1
     - input register
     - carrier count, grid position and group, PRBS sign, pilot flag, end of burst, read commands of later entries
   * - c + 2
     - stream stage 1, z register
     - z = rsat(3 (1 - 2 w_k) Y, 2, 12) of a pilot, held until the next pilot
   * - c + 3
     - carrier stream
     - Y, pilot flag, first and last flags, branch and the burst's settings, to the stream units

The input register is clocked by ``fft_valid`` from its port. Every later
data register group is clocked through a clock gate whose enable is a
flip-flop set in the cycle before the load. Only one-bit flags, counters and
the memory command registers run on the free clock, the last because the
command of entry 0 comes from the pins.

Entry path
~~~~~~~~~~

The tracker runs each entry through a fixed sequence of stages, counted from
the entry's predict cycle tP. The predict cycle is c0 + 3, c0 + 4 and c0 + 6
for entries 0, 1 and 2, and c(3p) for every entry p >= 3, so that in steady
state the entry read ahead of its carrier has its gain ready when the pilot's z
is. Entries without a pilot use only the rows for the read, the prediction, the
write and the grid stream.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - tP - 3
     - read command into the group's command register
   * - tP - 2
     - macro access
   * - tP - 1
     - read data at the macro pins, captured at the end of the cycle; initial state decided by p > hw[b]
   * - tP
     - group select, initial state, prediction, S = max(1, P00p + R)
   * - tP + 1
     - floor(log2 S), idx(S) and recip; write data of an entry without a pilot loaded
   * - tP + 2
     - products P00p T and P01p T; write of an entry without a pilot
   * - tP + 3
     - K0 and K1 by rsat; e = z16 - Hp; Doppler operands loaded
   * - tP + 4
     - products K0 e and K1 e
   * - tP + 5
     - H' and D'; products e_i^2, e_q^2, K1 P01p and K0 P00p; P00p + R and 15 R - P00p for R'; an entry without a pilot is predicted again from its captured word
   * - tP + 6
     - grid stream; v, P11' and P00'; product K0 P01p
   * - tP + 7
     - P01', R' and U'
   * - tP + 8
     - write data of a pilot entry loaded
   * - tP + 9
     - write of a pilot entry

The tracker has four multipliers, two of 17 by 17 bits and two of 16 by 17
bits, shared by the stages above. Pilots are at least nine predict cycles
apart, and a pilot's products span tP + 2 to tP + 6, so no two pilots need a
multiplier in the same cycle. An entry without a pilot leaves every operand
register unchanged. Each product goes straight into a register. The rounding
constant of rnd and the term that the product is added to enter the
multiplier's own sum, using rnd(x, 14) = floor((x + 2^13 - [x < 0]) / 2^14)
with the sign of x taken from the operands, so the next stage only saturates.
The covariance products K1 P01p, K0 P00p and K0 P01p have no such term and
take the constant alone. The gain's products take 2^eS, or 2^eS - 1 for a
negative P01p, the same way, and their variable shift is a one-hot selection
decoded a stage earlier.

R' is formed as floor((v + 15 R - P00p + 8 - [v < P00p + R]) / 16), which
equals R + rnd(v - P00p - R, 4). The terms P00p + R and 15 R - P00p + 7 or + 8
are registered at tP + 5, so that tP + 7 adds v to both, limits each sum to
R_MIN and 32767 from its top bits, and chooses one by the compare of v with
P00p + R.

The read command of entry 0 comes from the pins in c0, that of entry 1 from the
input register holding carrier 0, and that of entry p >= 2 from the input
register holding carrier 3p - 4, up to p = P - 1. The grid stream presents
entry p at tP + 6: at c0 + 9, c0 + 10 and c0 + 12 for entries 0 to 2 and at
c(3p) + 6 for the rest, within the deadlines of the latency budget below.

The Doppler estimator takes a pilot's operands at tP + 3 when the entry was read
with U = 1. One multiplier forms z_i^2, z_q^2, z_i a_i and z_q a_q from
tP + 5 to tP + 8, E takes its term at tP + 9 and C at tP + 10. A symbol start is
handled at c0 + 2: the index in use changes, E is taken into the comparison and
both accumulators are cleared. The comparison steps through the thresholds from
c0 + 3 to c0 + 13, well before the next symbol can start at c0 + 19.

Memory schedule
~~~~~~~~~~~~~~~

A group sees one read and one write of each of its entries, both banks
together. The read is at tP - 2. The write is at tP + 2 for an entry without a
pilot and at tP + 9 for a pilot entry. Consecutive entries p and p + 3 of one
group have predict cycles 6, 8 and 9 cycles apart for the pairs (0, 3), (1, 4)
and (2, 5), and 9 cycles apart after that. Counted from tP of entry p, entry p
uses cycles -2 and 2 or 9, entry p + 3 is read at 4, 6 or 7 and written at 8
or 15, 10 or 17, or 11 or 18, and entry p + 6 is read at 13 or later. No bank
therefore gets a read and a write in one cycle. The group command register holds one access per cycle, and
the write data of only one group is loaded in any cycle, because a pilot's load
at tP + 8 would meet another entry's load at its tP + 1 only if their predict
cycles were 7 apart, which the schedule never has.

Bursts do not overlap in the tracker. The last access of a burst is a write at
most at c(k_last) + 12 (a pilot at entry 0 of a one-carrier burst), and the next
burst's first read is at c0 + 1 of that burst, at least c(k_last) + 18 because
of the minimum gap of 16 cycles. A truncated burst has issued the reads of up
to two positions above p_last before its end is seen. These reads fall in their
groups' read slots, change no state and end by c(k_last) + 2. Each entry is checked against the end
of the burst at tP + 1, so the entries above p_last are neither written, output
nor counted in hw[b], which takes p_last.

First entries of a burst
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Entry
     - Carrier 3p
     - Read
     - tP
     - K and e
     - Grid
     - Deadline
     - Write, no pilot
     - Write, pilot
   * - 0
     - c0
     - c0 + 1
     - c0 + 3
     - c0 + 7
     - c0 + 9
     - c0 + 9
     - c0 + 5
     - c0 + 12
   * - 1
     - c0 + 3
     - c0 + 2
     - c0 + 4
     - c0 + 8
     - c0 + 10
     - c0 + 12
     - c0 + 6
     - c0 + 13
   * - 2
     - c0 + 6
     - c0 + 4
     - c0 + 6
     - c0 + 10
     - c0 + 12
     - c0 + 15
     - c0 + 8
     - c0 + 15
   * - 3
     - c0 + 9
     - c0 + 7
     - c0 + 9
     - c0 + 13
     - c0 + 15
     - c0 + 18
     - c0 + 11
     - c0 + 18
   * - 4
     - c0 + 12
     - c0 + 10
     - c0 + 12
     - c0 + 16
     - c0 + 18
     - c0 + 21
     - c0 + 14
     - c0 + 21

Entries 0, 1 and 2 sit in different groups, so their reads need no slot
between them. The read of entry 0 is commanded in the first carrier's own
cycle, the earliest possible, and its gain is then ready at c0 + 7. Every
entry, these included, brings K and e to the update multipliers in the same
cycle tP + 4, so the gain is never the late operand. Entries 0 and 1 are
presented 9 and 7 cycles after their carriers instead of 6, exactly at and one
cycle before their deadlines, on which the stream units' schedule rests, so no
output waits for a gain. They do not limit an output of a burst with
p_last >= 2, because every carrier that uses them also needs entry 1 or 2,
through its own window or through the ICI term of its neighbour, and their
deadlines are later. In a burst truncated within
its first six carriers, or in linear mode, they can be the last entries that a
carrier needs, and their deadlines hold there too.

Latency budget
~~~~~~~~~~~~~~

The grid stream has a deadline for each entry, the cycle in which the slope
normalizer takes it: c0 + 9 for entry 0, c(3) + 8 for entry 1 and c(3p) + 7
for every later entry. No entry comes more than four cycles before its
deadline. The tracker presents entries 0 to 2 at c0 + 9, c0 + 10 and c0 + 12
and every later one at c(3p) + 6. The stream units run one fixed schedule at
every TAPS. A carrier with phi = 0 takes H and s of its own position
unchanged, and the interpolator loads its operand registers with the carrier
of phi = 1.

The chain that limits the latency is that of carrier k = 3p, whose ICI term
needs u(k + 1) of carrier 3p + 1. At TAPS = 3 that carrier needs grid positions
up to p + 1, whose pilot carrier arrives 3 cycles after carrier k:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Reached in cycle
   * - look-ahead to position p + 1
     - 3
     - c + 3
   * - input register, pilot extraction and tracker, to the deadline
     - 7
     - c + 10
   * - slope normalization (products, sums, exponent, table and shift, two product stages, rounding)
     - 8
     - c + 18
   * - wait in the interpolator's window store
     - 7
     - c + 25
   * - interpolation (products, sum, rounding) of carrier k + 1
     - 4
     - c + 29
   * - ICI canceller (s Y products, u) and output register
     - 3
     - c + 32

At TAPS = 6 the look-ahead is 9 cycles and the wait is one cycle, so every TAPS
from 3 to 6 fits the 32 cycles with the same stages. The window store holds
3 - floor(TAPS / 2) extra positions to cover the wait.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The block is a rectangle of 1.6:1. Its core is sized so that the synthesized
cell area and the six macros (900,614 um2) fill 52% of the core less the PLL
keep-out (``flow/outline.py``). The keep-out takes 30% of the core's width and
35% of its height at the north-east corner and runs out to the die edges. It
is a placement blockage with its rows removed and a routing obstruction on
Metal1 to Metal5, and the block's grid has no strap there. With the frozen
cell area of 845,961 um2 the die is 2469.60 x 1546.02 um, the core
2450.40 x 1530.90 um from (9.60, 7.56), and the keep-out of
735.36 x 536.76 um starts at x = 1724.64 um and y = 1001.70 um.

Macro column
~~~~~~~~~~~~

The six macros stand as three pairs, one pair for each position group, stacked
as one column on the west edge from the north edge down (groups 0, 1 and 2
from north to south). In a pair the lower macro is mirrored (MX) and the upper
one is not (R0), so both pin edges face the pair's channel. A channel carries
the 348 signal nets of its pair (read data, write data, address, enables,
clock and the BIST port), and at 70% of the Metal3 and Metal5 tracks
(0.42 um pitch) it needs 104.4 um. It is set at 105 um and is 107.28 um after
snapping to rows. The pairs are 3.78 to 7.56 um apart, and rows end 2 um
from every macro, so no row lies between two pairs. The column is about
1,478 um tall and leaves a strip of 49 um below it for the FFT pins.

Over a macro no vertical signal track is free, because the macro blocks
Metal1 to Metal4 and only Metal5, which runs east to west, crosses it. Every
channel therefore opens only to the east, and no signal net may have pins in
two pairs. A net that reaches into several pairs, such as a BIST write data
bit or a bit of the tracker's write data, gets one buffer for each pair,
fixed in the rows just east of that pair's channel mouth before placement
(``flow/channel_feeds.tcl``). The channels keep a partial placement blockage
of 30% during global placement, so that the registers at the macro pins stay
there while the rest of the logic is placed east of the column.

The earlier floorplan of the plan, two pairs in a north-west column and the
third on the south edge beyond a corridor, was chosen for a trial outline only
1,420 um tall. Its global routes overflowed over the column in every run,
because buses between the column's channels and the logic south of it were
routed straight across the macros.

Logic and pins
~~~~~~~~~~~~~~

The tracker and the Doppler estimator sit east of the column between the three
channel mouths. The slope normalizer, interpolator and ICI canceller follow
eastward below the keep-out, and the output pins are on the east edge below
it. The FFT pins are on the west edge in the strip below the column, so no
input wire uses a channel. The BIST pins are on the south edge about 400 um
east of the column, and the AHB, interrupt, scan and test pins and hclk and hresetn
are on the south edge east of them. clk and rst_n are on the north edge beside
the keep-out. The integration notes list the pins by edge and layer.

Power grid
~~~~~~~~~~

Metal1 rails feed the cells. TopMetal1 straps of VDD and VSS, 2.2 um wide at a
pitch of 75.6 um, run north to south across the block outside the keep-out and
are the block's supply pins. Each macro's supply pins are Metal4 stripes at an
11.24 um pitch across its whole width, with VDD! in the 38.8 um band at the
pin edge and VDDARRAY! above 45.5 um. Metal5 straps, 4 um wide in VDD and VSS
pairs at a 36 um pitch, cross every macro from end to end, with one pair
inside the pin-edge band. TopMetal2 is left to the chip, and the static IR drop
is judged with feed points where the chip's TopMetal2 straps cross the
TopMetal1 straps, as the integration notes state.

Clock tree
~~~~~~~~~~

clk enters on the north edge beside the keep-out. The tree is built by the
flow's tree builder with clusters of at most 8 sinks within 60 um and
repeaters every 200 um, because IHP's fanout limit of 8 binds the tree too.
The longer repeater distance takes levels out of the tree above the gates,
which runs in idle, and cut the static idle estimate by 12%. The tree is
built from sg13g2_buf_8. Left to choose, the tree builder takes sg13g2_buf_16
for every tree and delay buffer, and on flow-13 the tree drew 8.4 of the
10.5 mW of idle power. After the tree is built, a clock net of more than 8
loads or 500 um of spread is split with one buffer per group of loads. A delay
buffer that the tree builder put above a clock gate is removed where every
register below it has more slack at its inputs than at its outputs by at
least twice the buffer's delay, since such a branch only makes its own
launches late.
Every clock gate is the root of its own leaf tree, so a closed gate stops its
leaves. The gates are placed with their registers, not at taps of one trunk as
the plan first proposed, which leaves the tree above the gates running in
idle. The macros' clock multiplexer is moved after the tree is built to the
trunk buffer whose arrival makes the macros lead the registers' mean clock
arrival by 1.0 ns at the slow corner. The lead is twice the plan's 0.5 ns,
because at the fast corner a 0.5 ns lead left the macros 0.75 ns late, the
macros' long branch scaling less than its cells. The constraints are read
again after the tree, and hold is repaired at the slow and fast corners, the
macro inputs included.

Scan
~~~~

Every flip-flop but the synchronizers' is a scan flip-flop, swapped before the
grid is built and stitched by location after global placement. Chains 0 to 6
take the clk flip-flops in equal shares and chain 7 the hclk ones, so no
chain mixes clocks, and no chain ends on a synchronizer's first stage. Chain
7 is shorter than the others, because the fabric domain has fewer flip-flops
than a seventh of the core's.
