"""Bit-exact reference model of Scorpius-CE.

The model follows the specification and the interface description at the
carrier level. It does not model the cycles inside the pipeline, but it does
model what is seen at the ports: which bursts are accepted, truncated or
refused, which configuration each burst samples, and the output of every
accepted carrier 32 cycles after it entered.

Arithmetic is pure integer arithmetic with ``rnd``, ``sat`` and ``rsat``.

Use
---

``run_stimulus(words, taps=TAPS, trace=False)`` plays a list of 64-bit stimulus
words (the tests/cases format, one per clk cycle) and returns a ``Result``.
``Result.outputs`` holds one ``Output`` per eq_valid cycle in order, and
``Result.bursts`` one ``Burst`` per accepted burst. With ``trace=True`` every
``Burst`` carries ``entries`` (one ``EntryTrace`` per grid position, in
ascending p) and ``carriers`` (one ``CarrierTrace`` per carrier).
``write_trace(result, file)`` prints the trace as text, one record per line.

``Result.events`` lists the protocol events (accepted, complete, truncated,
refused, stray) with their cycles, and ``Result.status`` the STATUS and BURSTS
fields after every accepted burst and every refusal.

Trace records, one text line each, in the order of processing:

* ``burst``: sampled configuration, restart, truncation, k_last, p_last, hw[b]
  before the burst, interpolation mode and the metric it came from, Doppler
  index in use and pending, and (q_h, q_d).
* ``entry``: grid position p, group, word address, whether the read took the
  initial state, the read and predicted entries and, at a pilot, w, z16, S, T,
  eS, K0, K1, e, v and the Doppler terms a, c_term and e_term, then the updated
  entry (H' and D' at pilots, Hp and Dp elsewhere, as on the grid stream) and
  the slope normalizer's n, e, T, f, a, b and s.
* ``carrier``: k, p, phi, Y, the window positions j and coefficients c, chan,
  the interpolated s, u, du and data.
* ``end``: C and E after the burst and the burst's metric M0, M1.

``Core`` processes accepted bursts directly, for tests that do not need the
burst protocol: ``Core(taps).process_burst(branch, symbol, samples, config)``.
The unit functions (``predict``, ``update``, ``doppler_terms``,
``doppler_result``, ``slope``, ``window``, ``interpolate``, ``ici``) take and
return plain integers and ``Entry`` tuples, with the names of the
specification.

Command line::

    python3 sce_model.py CASE.stim.hex [--taps N] [--exp FILE] [--trace FILE]
"""

from __future__ import annotations

import argparse
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from typing import NamedTuple

LATENCY = 32
MIN_GAP = 16
CONFIG_SETTLE = 80
CARRIERS_2K = 1705
CARRIERS_4K = 3409
P_INIT = 1024
P_INIT_SLOPE = 64
R_INIT = 256
R_MIN = 16
WARMUP_SYMBOLS = 8
THRESHOLD = (240, 224, 200, 176, 144, 112, 80)
Q_H = (0, 4, 16, 48, 128, 256, 512, 1024)
Q_D = (0, 1, 4, 12, 32, 64, 128, 256)
ICI_C = 652
ACCUMULATOR_BITS = 40
TAPS = 3
TAPS_RANGE = range(3, 7)


# arithmetic

def rnd(x: int, k: int) -> int:
    """Round x / 2^k to nearest, ties away from zero."""
    if k == 0:
        return x
    if x >= 0:
        return (x + (1 << (k - 1))) >> k
    return -((-x + (1 << (k - 1))) >> k)


def sat(x: int, n: int) -> int:
    """Saturate x to n-bit two's complement."""
    return min(max(x, -(1 << (n - 1))), (1 << (n - 1)) - 1)


def rsat(x: int, k: int, n: int) -> int:
    return sat(rnd(x, k), n)


def log2floor(x: int) -> int:
    return x.bit_length() - 1


def idx(x: int) -> int:
    """Index of x >= 1 into RECIP: the eight bits below the leading one."""
    e = log2floor(x)
    return ((x << 8) >> e) - 256


RECIP = tuple(((1 << 24) // (256 + i) + 1) >> 1 for i in range(256))


def wrap(x: int, n: int) -> int:
    """Two's complement wrap to n bits."""
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


# pilots

def pilot_signs(count: int) -> list[int]:
    """PRBS signs w_k for k = 0 .. count - 1 (x^11 + x^2 + 1, all ones)."""
    r = 0x7FF
    signs = []
    for _ in range(count):
        signs.append(r & 1)
        r = (r >> 1) | (((r ^ (r >> 2)) & 1) << 10)
    return signs


SIGNS = pilot_signs(CARRIERS_4K)


def is_pilot(k: int, symbol: int) -> bool:
    return k % 12 == 3 * (symbol % 4)


def remove_boost(y_i: int, y_q: int, w: int) -> tuple[int, int]:
    """z = rsat(3 (1 - 2 w) Y, 2, 12), each of I and Q."""
    sign = 1 - 2 * w
    return rsat(3 * sign * y_i, 2, 12), rsat(3 * sign * y_q, 2, 12)


# tracker

class Entry(NamedTuple):
    """One tracker entry (H, D, P00, P01, P11, R, U).

    U is set by the entry's first update since the restart and is stored in
    bit 15 of the R field.
    """
    h_i: int
    h_q: int
    d_i: int
    d_q: int
    p00: int
    p01: int
    p11: int
    r: int
    u: int = 0


INITIAL = Entry(0, 0, 0, 0, P_INIT, 0, P_INIT_SLOPE, R_INIT)


def predict(entry: Entry, q_h: int, q_d: int) -> Entry:
    """Prediction: returns (Hp, Dp, P00p, P01p, P11p, R)."""
    h_i, h_q, d_i, d_q, p00, p01, p11, r, _ = entry
    return Entry(
        sat(h_i + d_i, 16),
        sat(h_q + d_q, 16),
        d_i,
        d_q,
        max(0, sat(p00 + 2 * p01 + p11 + q_h, 16)),
        sat(p01 + p11, 16),
        max(0, sat(p11 + q_d, 16)),
        r,
        entry.u)


@dataclass
class Update:
    """Intermediate values of one update, named as in the specification."""
    e_i: int
    e_q: int
    S: int
    T: int
    eS: int
    K0: int
    K1: int
    v: int
    updated: Entry


def gain(p00p: int, p01p: int, r: int) -> tuple[int, int, int, int, int]:
    """S, T, eS, K0, K1 from the predicted covariance and R."""
    S = max(1, p00p + r)
    T = RECIP[idx(S)]
    eS = log2floor(S)
    K0 = rsat(p00p * T, eS + 1, 16)
    K1 = rsat(p01p * T, eS + 1, 16)
    return S, T, eS, K0, K1


def update(pred: Entry, z16_i: int, z16_q: int) -> Update:
    """Update of a predicted entry at a pilot z16 = 16 z."""
    hp_i, hp_q, dp_i, dp_q, p00p, p01p, p11p, r, _ = pred
    e_i = z16_i - hp_i
    e_q = z16_q - hp_q
    S, T, eS, K0, K1 = gain(p00p, p01p, r)
    h_i = sat(hp_i + rnd(K0 * e_i, 14), 16)
    h_q = sat(hp_q + rnd(K0 * e_q, 14), 16)
    d_i = sat(dp_i + rnd(K1 * e_i, 14), 16)
    d_q = sat(dp_q + rnd(K1 * e_q, 14), 16)
    p00 = max(0, sat(p00p - rnd(K0 * p00p, 14), 16))
    p01 = sat(p01p - rnd(K0 * p01p, 14), 16)
    p11 = max(0, sat(p11p - rnd(K1 * p01p, 14), 16))
    v = min((e_i * e_i + e_q * e_q) >> 12, 131071)
    r_new = min(max(r + rnd(v - p00p - r, 4), R_MIN), 32767)
    return Update(e_i, e_q, S, T, eS, K0, K1, v,
                  Entry(h_i, h_q, d_i, d_q, p00, p01, p11, r_new, 1))


# doppler estimator

def doppler_terms(pred: Entry, z16_i: int, z16_q: int) -> tuple[int, int, int, int]:
    """a_i, a_q and the C and E terms of one pilot (R is the entry's R)."""
    a_i = pred.h_i - 4 * pred.d_i
    a_q = pred.h_q - 4 * pred.d_q
    c_term = (z16_i * a_i + z16_q * a_q) >> 12
    e_term = max(0, ((z16_i * z16_i + z16_q * z16_q) >> 12) - pred.r)
    return a_i, a_q, c_term, e_term


def doppler_result(C: int, E: int) -> int:
    """Index of a symbol from its accumulators."""
    if E == 0:
        return 0
    return sum(1 for t in THRESHOLD if 256 * C < t * E)


# slope normalizer

@dataclass
class Slope:
    n: int
    e: int
    T: int
    f: int
    a: int
    b: int
    s_i: int
    s_q: int


def slope(h_i: int, h_q: int, d_i: int, d_q: int) -> Slope:
    """s = D conj(H) / |H|^2 at one grid position."""
    n = h_i * h_i + h_q * h_q
    a = d_i * h_i + d_q * h_q
    b = d_q * h_i - d_i * h_q
    if n == 0:
        return Slope(0, 0, 0, 0, a, b, 0, 0)
    e = log2floor(n)
    T = RECIP[idx(n)]
    f = max(0, e - 15)
    s_i = rsat((a >> f) * T, e + 1 - f, 16)
    s_q = rsat((b >> f) * T, e + 1 - f, 16)
    return Slope(n, e, T, f, a, b, s_i, s_q)


# frequency interpolator

def lagrange(taps: int) -> list[list[int]]:
    """Multi-tap coefficients c[phi][t] from the Lagrange weights."""
    low = (taps - 1) // 2
    nodes = [t - low for t in range(taps)]
    table = []
    for phi in range(3):
        x = Fraction(phi, 3)
        row = []
        for t, xt in enumerate(nodes):
            weight = Fraction(16384)
            for u, xu in enumerate(nodes):
                if u != t:
                    weight *= (x - xu) / (xt - xu)
            row.append(round_away(weight))
        table.append(row)
    return table


def round_away(x: Fraction) -> int:
    """Nearest integer to a fraction, ties away from zero."""
    magnitude = abs(x)
    whole = int(magnitude + Fraction(1, 2))
    return whole if x >= 0 else -whole


LINEAR = [[round_away(Fraction(16384) * (1 - Fraction(phi, 3))),
           round_away(Fraction(16384) * Fraction(phi, 3))] for phi in range(3)]
COEFFICIENTS = {taps: lagrange(taps) for taps in TAPS_RANGE}


def window(p: int, p_last: int, taps: int, multi_tap: bool) -> list[int]:
    """Grid positions j_t used by the carriers of grid position p."""
    if not multi_tap:
        return [p, min(p + 1, p_last)]
    low = (taps - 1) // 2
    return [min(max(p - low + t, 0), p_last) for t in range(taps)]


def interpolate(values: list[int], positions: list[int], coefficients: list[int]) -> int:
    return rsat(sum(c * values[j] for c, j in zip(coefficients, positions)), 14, 16)


# ici canceller

def ici_u(s_i: int, s_q: int, y_i: int, y_q: int) -> tuple[int, int]:
    return (rsat(s_i * y_i - s_q * y_q, 12, 16),
            rsat(s_i * y_q + s_q * y_i, 12, 16))


def ici(y_i: int, y_q: int, du_i: int, du_q: int) -> tuple[int, int]:
    return (sat(16 * y_i - rnd(ICI_C * du_q, 10), 16),
            sat(16 * y_q + rnd(ICI_C * du_i, 10), 16))


# memory

def address(p: int, branch: int, mode_4k: bool) -> int:
    return p // 3 if mode_4k else 256 * branch + p // 3


def to_unsigned(x: int, n: int = 16) -> int:
    return x & ((1 << n) - 1)


def pack(fields: tuple[int, int, int, int]) -> int:
    """Pack four 16-bit fields, the first in bits 15:0."""
    word = 0
    for position, value in enumerate(fields):
        word |= to_unsigned(value) << (16 * position)
    return word


def unpack(word: int) -> tuple[int, int, int, int]:
    return tuple(wrap(word >> (16 * position), 16) for position in range(4))


def state_word(entry: Entry) -> int:
    return pack((entry.h_i, entry.h_q, entry.d_i, entry.d_q))


def covariance_word(entry: Entry) -> int:
    return pack((entry.p00, entry.p01, entry.p11, 0)) | (entry.r << 48) | (entry.u << 63)


def entry_from_words(state: int, covariance: int) -> Entry:
    p00, p01, p11, _ = unpack(covariance)
    field = (covariance >> 48) & 0xFFFF
    return Entry(*unpack(state), p00, p01, p11, field & 0x7FFF, field >> 15)


class Memory:
    """The six macros: state and covariance bank of each group g = p mod 3."""

    def __init__(self) -> None:
        self.state = [dict() for _ in range(3)]
        self.covariance = [dict() for _ in range(3)]
        self.writes = 0

    def read(self, p: int, branch: int, mode_4k: bool) -> Entry:
        group, word_address = p % 3, address(p, branch, mode_4k)
        return entry_from_words(self.state[group][word_address],
                                self.covariance[group][word_address])

    def write(self, p: int, branch: int, mode_4k: bool, entry: Entry) -> None:
        group, word_address = p % 3, address(p, branch, mode_4k)
        self.state[group][word_address] = state_word(entry)
        self.covariance[group][word_address] = covariance_word(entry)
        self.writes += 1

    def macro(self, i: int) -> dict:
        """Content of BIST macro i: group i div 2, state bank at even i."""
        banks = self.state if i % 2 == 0 else self.covariance
        return banks[i // 2]


# configuration

@dataclass(frozen=True)
class Config:
    """The configuration word that a burst samples at its first carrier."""
    mode_4k: bool = False
    two_branch: bool = True
    interp_force: int = 0
    ds_threshold: int = 0xE0
    restart_toggle: int = 0

    @property
    def carriers(self) -> int:
        return CARRIERS_4K if self.mode_4k else CARRIERS_2K

    @property
    def branches(self) -> int:
        return 2 if self.two_branch and not self.mode_4k else 1


# traces

@dataclass
class EntryTrace:
    """One grid entry of one burst (names of the specification)."""
    p: int
    group: int
    address: int
    initial: bool
    read: Entry
    predicted: Entry
    pilot: bool
    w: int = 0
    z_i: int = 0
    z_q: int = 0
    z16_i: int = 0
    z16_q: int = 0
    update: Update | None = None
    doppler: tuple[int, int, int, int] | None = None
    updated: Entry | None = None
    slope: Slope | None = None


@dataclass
class CarrierTrace:
    """One carrier of one burst."""
    k: int
    p: int
    phi: int
    y_i: int
    y_q: int
    positions: list[int]
    coefficients: list[int]
    chan_i: int
    chan_q: int
    s_i: int
    s_q: int
    u_i: int
    u_q: int
    du_i: int
    du_q: int
    data_i: int
    data_q: int
    pilot: bool


class Output(NamedTuple):
    """One eq_valid cycle."""
    cycle: int
    first: int
    branch: int
    pilot: int
    chan_i: int
    chan_q: int
    data_i: int
    data_q: int

    def word(self) -> int:
        """68-bit expected-output word of the tests/cases format."""
        return ((self.first << 67) | (self.branch << 66) | (self.pilot << 65)
                | (to_unsigned(self.chan_i) << 48) | (to_unsigned(self.chan_q) << 32)
                | (to_unsigned(self.data_i) << 16) | to_unsigned(self.data_q))


@dataclass
class Burst:
    """One accepted burst, with its decisions and, when traced, its units."""
    number: int
    cycle: int
    branch: int
    symbol: int
    config: Config
    restart: bool
    truncated: bool
    k_last: int
    p_last: int
    multi_tap: bool
    metric_used: tuple[int, int] | None
    metric: tuple[int, int]
    doppler_index: int
    doppler_pending: int
    q_h: int
    q_d: int
    C: int
    E: int
    hw_before: int
    outputs: list[Output]
    entries: list[EntryTrace] = field(default_factory=list)
    carriers: list[CarrierTrace] = field(default_factory=list)


# core

class Core:
    """The core behind the burst protocol: tracker, estimator and stream units.

    State: ``memory``, ``hw`` (per branch, -1 after a restart), the Doppler
    index in use and pending, the accumulators ``C`` and ``E``, each branch's
    delay-spread ``metric`` (None when there is none since the restart),
    ``multi_tap`` per branch for STATUS and the burst counts for BURSTS.
    """

    def __init__(self, taps: int = TAPS, trace: bool = False) -> None:
        if taps not in TAPS_RANGE:
            raise ValueError(f"TAPS must be 3 to 6, not {taps}")
        self.taps = taps
        self.trace = trace
        self.reset()

    def reset(self) -> None:
        """Core reset: clears everything, and the next accepted burst restarts."""
        self.memory = Memory()
        self.accepted = 0
        self.truncated = 0
        self.refused = 0
        self.multi_tap = [False, False]
        self.previous_config: Config | None = None
        self.restart_pending = True
        self.bursts = 0
        self.clear()

    def clear(self) -> None:
        self.hw = [-1, -1]
        self.doppler_index = 0
        self.doppler_pending = 0
        self.C = 0
        self.E = 0
        self.symbols = 0
        self.metric: list[tuple[int, int] | None] = [None, None]

    def bist_end(self) -> None:
        """End of BIST: the next accepted burst restarts."""
        self.restart_pending = True

    def refuse(self) -> None:
        self.refused = (self.refused + 1) & 0xFF

    def status(self) -> dict[str, int]:
        """STATUS and BURSTS fields (READY and BIST_ACTIVE as in function)."""
        return {
            "DOPPLER_INDEX": self.doppler_index,
            "MULTI_TAP_B0": int(self.multi_tap[0]),
            "MULTI_TAP_B1": int(self.multi_tap[1]),
            "READY": 1,
            "BIST_ACTIVE": 0,
            "ACCEPTED": self.accepted,
            "TRUNCATED": self.truncated,
            "REFUSED": self.refused,
        }

    def process_burst(self, branch: int, symbol: int, samples: list[tuple[int, int]],
                      config: Config, cycle: int = 0) -> Burst:
        """Process one accepted burst of len(samples) carriers (1 to K).

        samples holds (fft_i, fft_q) of carriers 0 .. k_last. cycle is the pin
        cycle of carrier 0, so carrier k leaves at cycle + k + 32.
        """
        if not 1 <= len(samples) <= config.carriers:
            raise ValueError("a burst has 1 to K carriers")
        restart = (self.restart_pending or self.previous_config is None
                   or config.mode_4k != self.previous_config.mode_4k
                   or config.two_branch != self.previous_config.two_branch
                   or config.restart_toggle != self.previous_config.restart_toggle)
        if restart:
            self.clear()
            self.restart_pending = False
        self.previous_config = config

        if config.branches == 1:
            branch = 0
        if branch == 0:
            self.doppler_index = self.doppler_pending
            if self.symbols > WARMUP_SYMBOLS:
                self.doppler_pending = doppler_result(self.C, self.E)
            else:
                self.doppler_pending = 0
            self.symbols = min(self.symbols + 1, WARMUP_SYMBOLS + 1)
            self.C = 0
            self.E = 0
        q_h = Q_H[self.doppler_index]
        q_d = Q_D[self.doppler_index]

        metric_used = self.metric[branch]
        if config.interp_force == 1:
            multi_tap = False
        elif config.interp_force == 2 or metric_used is None:
            multi_tap = True
        else:
            multi_tap = 256 * metric_used[1] < config.ds_threshold * metric_used[0]

        k_last = len(samples) - 1
        p_last = k_last // 3
        truncated = len(samples) < config.carriers
        hw_before = self.hw[branch]
        burst = Burst(self.bursts, cycle, branch, symbol, config, restart, truncated,
                      k_last, p_last, multi_tap, metric_used, (0, 0),
                      self.doppler_index, self.doppler_pending, q_h, q_d, 0, 0,
                      hw_before, [])
        self.bursts += 1

        h_i, h_q, s_i, s_q = [], [], [], []
        for p in range(p_last + 1):
            initial = p > hw_before
            read = INITIAL if initial else self.memory.read(p, branch, config.mode_4k)
            predicted = predict(read, q_h, q_d)
            pilot = p % 4 == symbol % 4
            record = EntryTrace(p, p % 3, address(p, branch, config.mode_4k), initial,
                                read, predicted, pilot)
            updated = predicted
            if pilot:
                k = 3 * p
                w = SIGNS[k]
                z_i, z_q = remove_boost(samples[k][0], samples[k][1], w)
                z16_i, z16_q = 16 * z_i, 16 * z_q
                result = update(predicted, z16_i, z16_q)
                updated = result.updated
                terms = doppler_terms(predicted, z16_i, z16_q)
                if predicted.u:
                    self.C = wrap(self.C + terms[2], ACCUMULATOR_BITS)
                    self.E = (self.E + terms[3]) & ((1 << ACCUMULATOR_BITS) - 1)
                record.w, record.z_i, record.z_q = w, z_i, z_q
                record.z16_i, record.z16_q = z16_i, z16_q
                record.update, record.doppler = result, terms
            self.memory.write(p, branch, config.mode_4k, updated)
            normalized = slope(updated.h_i, updated.h_q, updated.d_i, updated.d_q)
            record.updated, record.slope = updated, normalized
            h_i.append(updated.h_i)
            h_q.append(updated.h_q)
            s_i.append(normalized.s_i)
            s_q.append(normalized.s_q)
            if self.trace:
                burst.entries.append(record)
        self.hw[branch] = max(hw_before, p_last)
        burst.C, burst.E = self.C, self.E

        # delay-spread metric
        m0 = sum((h_i[p] * h_i[p] + h_q[p] * h_q[p]) >> 12 for p in range(p_last + 1))
        m1 = sum((h_i[p] * h_i[p + 1] + h_q[p] * h_q[p + 1]) >> 12 for p in range(p_last))
        self.metric[branch] = (m0, m1)
        burst.metric = (m0, m1)
        self.multi_tap[branch] = multi_tap

        # interpolation
        chan, slopes = [], []
        for k in range(k_last + 1):
            p, phi = divmod(k, 3)
            positions = window(p, p_last, self.taps, multi_tap)
            coefficients = (COEFFICIENTS[self.taps] if multi_tap else LINEAR)[phi]
            chan.append((interpolate(h_i, positions, coefficients),
                         interpolate(h_q, positions, coefficients)))
            slopes.append((interpolate(s_i, positions, coefficients),
                           interpolate(s_q, positions, coefficients)))

        # ici canceller and output
        u = [ici_u(slopes[k][0], slopes[k][1], *samples[k]) for k in range(k_last + 1)]
        zero = (0, 0)
        for k in range(k_last + 1):
            above = u[k + 1] if k < k_last else zero
            below = u[k - 1] if k > 0 else zero
            du_i, du_q = above[0] - below[0], above[1] - below[1]
            y_i, y_q = samples[k]
            data_i, data_q = ici(y_i, y_q, du_i, du_q)
            pilot = is_pilot(k, symbol)
            burst.outputs.append(Output(cycle + k + LATENCY, int(k == 0), branch, int(pilot),
                                        chan[k][0], chan[k][1], data_i, data_q))
            if self.trace:
                p, phi = divmod(k, 3)
                positions = window(p, p_last, self.taps, multi_tap)
                coefficients = (COEFFICIENTS[self.taps] if multi_tap else LINEAR)[phi]
                burst.carriers.append(CarrierTrace(
                    k, p, phi, y_i, y_q, positions, list(coefficients),
                    chan[k][0], chan[k][1], slopes[k][0], slopes[k][1],
                    u[k][0], u[k][1], du_i, du_q, data_i, data_q, pilot))

        self.accepted = (self.accepted + 1) & 0xFFFF
        if truncated:
            self.truncated = (self.truncated + 1) & 0xFF
        return burst


# burst protocol

class Cycle(NamedTuple):
    """One stimulus word, decoded."""
    valid: int
    first: int
    branch: int
    symbol: int
    i: int
    q: int
    strobe: int
    mode_4k: int
    two_branch: int
    interp_force: int
    restart: int
    ds_threshold: int
    window: int

    @classmethod
    def decode(cls, word: int) -> "Cycle":
        return cls(
            (word >> 28) & 1, (word >> 27) & 1, (word >> 26) & 1, (word >> 24) & 3,
            wrap(word >> 12, 12), wrap(word, 12),
            (word >> 32) & 1, (word >> 33) & 1, (word >> 34) & 1, (word >> 35) & 3,
            (word >> 37) & 1, (word >> 38) & 0xFF, (word >> 48) & 7)

    def encode(self) -> int:
        return ((self.valid << 28) | (self.first << 27) | (self.branch << 26)
                | (self.symbol << 24) | (to_unsigned(self.i, 12) << 12)
                | to_unsigned(self.q, 12) | (self.strobe << 32) | (self.mode_4k << 33)
                | (self.two_branch << 34) | (self.interp_force << 35)
                | (self.restart << 37) | (self.ds_threshold << 38) | (self.window << 48))


IDLE = Cycle(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 7)
END_WORD = (1 << 64) - 1
END_EXPECTED = (1 << 68) - 1


class ConfigTimingError(ValueError):
    """An accepted burst starts too soon after a configuration write."""


@dataclass
class Event:
    """A protocol event: accept, truncate, refuse or stray."""
    cycle: int
    kind: str
    detail: str = ""


@dataclass
class Result:
    outputs: list[Output]
    bursts: list[Burst]
    events: list[Event]
    status: list[tuple[int, dict[str, int]]]
    core: Core


def run_stimulus(stimulus, taps: int = TAPS, trace: bool = False, ready=None,
                 core: Core | None = None) -> Result:
    """Play stimulus words (ints or Cycle) from cycle 0, as the testbench does.

    The configuration held by the core at cycle 0 is the reset value of CTRL
    and DS_THRESHOLD. A write strobe at cycle n takes effect for bursts that
    start after n. An accepted burst that starts within CONFIG_SETTLE cycles
    of a strobe raises ConfigTimingError, because the crossing time decides
    it. ready(cycle) gives fft_ready, high by default.

    The gap rule counts the cycles with fft_valid low since the last accepted
    burst ended (the cycle that ends a truncated burst included). Stray and
    refused carriers neither count nor restart it.
    """
    core = core or Core(taps, trace)
    cycles = [word if isinstance(word, Cycle) else Cycle.decode(word) for word in stimulus]
    config = Config()
    toggle = 0
    last_strobe = None
    events: list[Event] = []
    bursts: list[Burst] = []
    status: list[tuple[int, dict[str, int]]] = []
    gap = MIN_GAP
    current = None

    def finish(end_cycle: int) -> None:
        nonlocal current, gap
        start, burst_config, branch, symbol, samples = current
        burst = core.process_burst(branch, symbol, samples, burst_config, start)
        bursts.append(burst)
        kind = "truncated" if burst.truncated else "complete"
        events.append(Event(end_cycle, kind, f"burst {burst.number} k_last {burst.k_last}"))
        status.append((end_cycle, core.status()))
        current = None
        gap = 0

    for cycle, word in enumerate(cycles):
        # configuration write, effective for bursts starting after this cycle
        if word.strobe:
            toggle ^= word.restart
            config = Config(bool(word.mode_4k), bool(word.two_branch), word.interp_force,
                            word.ds_threshold, toggle)
            last_strobe = cycle

        if current is not None:
            samples = current[4]
            if word.valid and not word.first:
                samples.append((word.i, word.q))
                if len(samples) == current[1].carriers:
                    finish(cycle)
                continue
            finish(cycle)

        if word.valid and word.first:
            is_ready = True if ready is None else bool(ready(cycle))
            if is_ready and gap >= MIN_GAP:
                if last_strobe is not None and cycle - last_strobe <= CONFIG_SETTLE:
                    raise ConfigTimingError(
                        f"burst at cycle {cycle} starts within {CONFIG_SETTLE} cycles "
                        f"of a configuration write")
                current = (cycle, config, word.branch, word.symbol, [(word.i, word.q)])
                events.append(Event(cycle, "accepted"))
            else:
                core.refuse()
                events.append(Event(cycle, "refused", f"gap {gap}"))
                status.append((cycle, core.status()))
        elif word.valid:
            events.append(Event(cycle, "stray"))
        else:
            gap = min(gap + 1, MIN_GAP)

    if current is not None:
        finish(len(cycles))
    outputs = [output for burst in bursts for output in burst.outputs]
    outputs.sort(key=lambda output: output.cycle)
    return Result(outputs, bursts, events, status, core)


# files

def read_hex(path: str) -> list[int]:
    """Words of a $readmemh file up to the end marker, without comments."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if word in (END_WORD, END_EXPECTED):
                break
            words.append(word)
    return words


def expected_lines(outputs: list[Output]) -> list[str]:
    return [f"{output.word():017X}" for output in outputs] + [f"{END_EXPECTED:017X}"]


def format_entry(entry: Entry) -> str:
    return " ".join(f"{name}={value}" for name, value in zip(Entry._fields, entry))


def write_trace(result: Result, handle) -> None:
    """Text trace: one line per burst, grid entry and carrier."""
    for burst in result.bursts:
        config = burst.config
        handle.write(
            f"burst n={burst.number} cycle={burst.cycle} branch={burst.branch} "
            f"symbol={burst.symbol} mode_4k={int(config.mode_4k)} "
            f"two_branch={int(config.two_branch)} interp_force={config.interp_force} "
            f"ds_threshold={config.ds_threshold} restart={int(burst.restart)} "
            f"truncated={int(burst.truncated)} k_last={burst.k_last} p_last={burst.p_last} "
            f"hw={burst.hw_before} multi_tap={int(burst.multi_tap)} "
            f"metric_used={burst.metric_used} doppler_index={burst.doppler_index} "
            f"doppler_pending={burst.doppler_pending} q_h={burst.q_h} q_d={burst.q_d}\n")
        for record in burst.entries:
            line = (f"entry n={burst.number} b={burst.branch} p={record.p} g={record.group} "
                    f"address={record.address} initial={int(record.initial)} "
                    f"pilot={int(record.pilot)} read: {format_entry(record.read)} "
                    f"predicted: {format_entry(record.predicted)}")
            if record.pilot:
                u = record.update
                a_i, a_q, c_term, e_term = record.doppler
                line += (f" w={record.w} z16_i={record.z16_i} z16_q={record.z16_q} "
                         f"S={u.S} T={u.T} eS={u.eS} K0={u.K0} K1={u.K1} "
                         f"e_i={u.e_i} e_q={u.e_q} v={u.v} "
                         f"a_i={a_i} a_q={a_q} c_term={c_term} e_term={e_term}")
            sl = record.slope
            line += (f" updated: {format_entry(record.updated)} "
                     f"slope: n={sl.n} e={sl.e} T={sl.T} f={sl.f} a={sl.a} b={sl.b} "
                     f"s_i={sl.s_i} s_q={sl.s_q}\n")
            handle.write(line)
        for record in burst.carriers:
            handle.write(
                f"carrier n={burst.number} k={record.k} p={record.p} phi={record.phi} "
                f"y_i={record.y_i} y_q={record.y_q} "
                f"j={','.join(map(str, record.positions))} "
                f"c={','.join(map(str, record.coefficients))} "
                f"chan_i={record.chan_i} chan_q={record.chan_q} "
                f"s_i={record.s_i} s_q={record.s_q} u_i={record.u_i} u_q={record.u_q} "
                f"du_i={record.du_i} du_q={record.du_q} "
                f"data_i={record.data_i} data_q={record.data_q} pilot={int(record.pilot)}\n")
        handle.write(f"end n={burst.number} C={burst.C} E={burst.E} "
                     f"M0={burst.metric[0]} M1={burst.metric[1]}\n")


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Scorpius-CE reference model")
    parser.add_argument("stimulus")
    parser.add_argument("--taps", type=int, default=TAPS)
    parser.add_argument("--exp", help="write expected outputs here")
    parser.add_argument("--trace", help="write the unit trace here")
    arguments = parser.parse_args(argv)

    result = run_stimulus(read_hex(arguments.stimulus), arguments.taps,
                          trace=bool(arguments.trace))
    if arguments.exp:
        with open(arguments.exp, "w") as handle:
            handle.write("\n".join(expected_lines(result.outputs)) + "\n")
    if arguments.trace:
        with open(arguments.trace, "w") as handle:
            write_trace(result, handle)
    for event in result.events:
        if event.kind != "stray":
            print(f"{event.cycle:8d} {event.kind} {event.detail}")
    print(f"outputs {len(result.outputs)} bursts {len(result.bursts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
