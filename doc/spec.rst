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
at least 16 cycles with ``fft_valid`` low have passed since the previous burst
ended. Otherwise the whole burst is refused: it produces no output, touches no
memory and increments the refused-burst count. The minimum gap of 16 cycles is
therefore part of the protocol.

A burst ends after its K-th carrier, or earlier at the first cycle in which
``fft_valid`` is low or ``fft_first`` is high again. A burst that ends early is
truncated. Carriers that arrive after a burst has ended without a new accepted
first carrier are ignored. A truncated burst with last carrier k_last behaves
exactly as if the band had k_last + 1 carriers: its last grid position is
p_last = floor(k_last / 3), every rule that clamps at the band edge clamps at
p_last, and positions above p_last are neither read nor written.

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
     - two-branch 2K (ignored in 4K)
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
symbols since the restart are all cleared. The first eight symbols give index 0
because their entries have had one update at most, with a noise estimate still
far from the noise, and so read noise as motion. The first result that counts,
that of symbol 8, is in use from symbol 10.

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

TAPS is 4 (chosen at the first synthesis, see the runs record), and every value
from 3 to 6 uses exactly TAPS positions. The tables are:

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
   data_i = sat(16 Y_i + rnd(652 * du_q, 10), 16)
   data_q = sat(16 Y_q - rnd(652 * du_i, 10), 16)

This is Y'(k) = Y(k) - c j (u(k + 1) - u(k - 1)) with c = 652 / 4096, close to
1 / (2 pi), on the output scale.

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
