import math
import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import sce_model as model  # noqa: E402

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# coefficient tables as printed in the specification
SPEC_LINEAR = [[16384, 0], [10923, 5461], [5461, 10923]]
SPEC_COEFFICIENTS = {
    3: [[0, 16384, 0], [-1820, 14564, 3641], [-1820, 9102, 9102]],
    4: [[0, 16384, 0, 0], [-1011, 12136, 6068, -809], [-809, 6068, 12136, -1011]],
    5: [[0, 0, 16384, 0, 0], [337, -2360, 14159, 4720, -472],
        [337, -2158, 8091, 10788, -674]],
    6: [[0, 0, 16384, 0, 0, 0], [180, -1573, 12586, 6293, -1259, 157],
        [157, -1259, 6293, 12586, -1573, 180]],
}

# covariance scale table of the specification (P00p, P01p, P11p)
SPEC_PREDICTIONS = [(2112, 64, 320), (3584, 384, 576), (5952, 960, 832),
                    (9728, 1792, 1088)]


def exact_round(x: Fraction) -> int:
    """Nearest integer, ties away from zero, from exact arithmetic."""
    whole = int(abs(x) + Fraction(1, 2))
    return whole if x >= 0 else -whole


# arithmetic

def test_rnd_ties_away_from_zero():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -2
    assert model.rnd(6, 2) == 2
    assert model.rnd(-6, 2) == -2
    assert model.rnd(5, 2) == 1
    assert model.rnd(-5, 2) == -1
    assert model.rnd(-7, 2) == -2
    assert model.rnd(-9, 0) == -9
    for k in range(1, 6):
        for x in range(-300, 301):
            assert model.rnd(x, k) == exact_round(Fraction(x, 1 << k))


def test_rsat_saturates_after_rounding():
    assert model.rsat(65535, 1, 16) == 32767
    assert model.rsat(-65537, 1, 16) == -32768
    assert model.rsat(-65535, 1, 16) == -32768
    assert model.sat(40000, 16) == 32767


def test_reciprocal_table():
    assert len(model.RECIP) == 256
    for i, value in enumerate(model.RECIP):
        assert value == int(Fraction(1 << 24, 256 + i) + 1) >> 1
        assert 0 < value < 1 << 16
    assert model.RECIP[0] == 32768
    assert model.RECIP[255] == 16416
    assert all(a > b for a, b in zip(model.RECIP, model.RECIP[1:]))


def test_reciprocal_index_and_accuracy():
    assert model.idx(1) == 0
    assert model.idx(256) == 0
    assert model.idx(511) == 255
    assert model.idx(3) == 128
    assert model.idx(65535) == 255
    for x in list(range(1, 5000)) + [65534, 65535, 1 << 20, (1 << 31) - 1]:
        e = model.log2floor(x)
        estimate = Fraction(model.RECIP[model.idx(x)], 1 << (15 + e))
        assert abs(estimate * x - 1) < Fraction(1, 256)


# tracker

def test_r9_worst_case_predictions_do_not_saturate():
    entry = model.INITIAL
    q_h, q_d = model.Q_H[-1], model.Q_D[-1]
    assert (q_h, q_d) == (1024, 256)
    for expected in SPEC_PREDICTIONS:
        exact = (entry.p00 + 2 * entry.p01 + entry.p11 + q_h, entry.p01 + entry.p11,
                 entry.p11 + q_d)
        entry = model.predict(entry, q_h, q_d)
        assert (entry.p00, entry.p01, entry.p11) == expected
        assert (entry.p00, entry.p01, entry.p11) == exact
        assert max(entry.p00, entry.p01, entry.p11) < 32767

    # the first update after the four predictions keeps P11 positive
    z16 = 16 * 1000
    updated = model.update(entry, z16, -z16).updated
    S = entry.p00 + entry.r
    exact_p11 = entry.p11 - Fraction(entry.p01 * entry.p01, S)
    assert updated.p11 > 0
    assert abs(updated.p11 - exact_p11) < 4
    assert S < 1 << 16


def test_r10_update_uses_predicted_covariance():
    predicted = model.Entry(0, 0, 0, 0, 4096, 4096, 4096, 4096)
    result = model.update(predicted, 16 * 100, 0)
    assert (result.K0, result.K1) == (8192, 8192)
    assert result.updated.p01 == 2048
    assert result.updated.p11 == 2048
    assert result.updated.p11 != 3072


def test_update_clamps_covariance_and_s():
    # a covariance that rounding has left indefinite drives P11 below zero
    result = model.update(model.Entry(0, 0, 0, 0, 100, 100, 50, 1), 1600, 0)
    assert result.K1 > 8192
    assert result.updated.p11 == 0
    result = model.update(model.Entry(0, 0, 0, 0, 0, 0, 0, 0), 1600, 0)
    assert result.S == 1
    assert model.predict(model.Entry(0, 0, 0, 0, 10, -20, 5, 1), 0, 0).p00 == 0


# interpolator

@pytest.mark.parametrize("taps", list(model.TAPS_RANGE))
def test_r11_window_uses_taps_positions(taps):
    p_last = 568
    for p in range(taps, p_last - taps):
        positions = model.window(p, p_last, taps, True)
        assert len(set(positions)) == taps
        assert positions == list(range(p - (taps - 1) // 2, p + taps // 2 + 1))
    assert model.window(0, p_last, taps, True)[0] == 0
    assert model.window(p_last, p_last, taps, True)[-1] == p_last
    assert model.window(p_last, p_last, taps, False) == [p_last, p_last]


def test_coefficient_tables_match_specification():
    assert model.LINEAR == SPEC_LINEAR
    for taps in model.TAPS_RANGE:
        assert model.COEFFICIENTS[taps] == SPEC_COEFFICIENTS[taps]
        assert model.lagrange(taps) == SPEC_COEFFICIENTS[taps]


def test_coefficient_formula():
    for taps in model.TAPS_RANGE:
        low = (taps - 1) // 2
        nodes = [t - low for t in range(taps)]
        for phi in range(3):
            x = Fraction(phi, 3)
            for t in range(taps):
                weight = Fraction(16384)
                for u in range(taps):
                    if u != t:
                        weight *= (x - nodes[u]) / (nodes[t] - nodes[u])
                assert model.COEFFICIENTS[taps][phi][t] == exact_round(weight)


# restarts and protocol

def first_update_chains(result: model.Result) -> list[tuple[int, int, list]]:
    """(burst, p, predictions) of every position updated for the first time after its initial state.

    predictions holds (q_h, q_d, predicted entry) for each prediction since the
    initial state was read, the one of the update included.
    """
    chains = {}
    found = []
    for burst in result.bursts:
        for record in burst.entries:
            key = (burst.branch, record.p)
            if record.initial:
                chains[key] = []
            if key not in chains:
                continue
            chains[key].append((burst.q_h, burst.q_d, record.predicted))
            if record.pilot:
                found.append((burst.number, record.p, chains.pop(key)))
    return found


def fresh_at_largest_noise(path: str) -> list[tuple[int, int, list]]:
    result = model.run_stimulus(model.read_hex(path), trace=True)
    largest = (model.Q_H[-1], model.Q_D[-1])
    return [(number, p, chain) for number, p, chain in first_update_chains(result)
            if len(chain) == len(SPEC_PREDICTIONS)
            and all((q_h, q_d) == largest for q_h, q_d, _ in chain)]


def test_r9_restart_noise_case_reaches_four_predictions_at_largest_noise():
    fresh = fresh_at_largest_noise(os.path.join(CASES_DIRECTORY, "restart_noise.stim.hex"))
    assert len(fresh) >= 100, f"{len(fresh)} positions predicted four times at index 7"
    for _, _, chain in fresh:
        covariance = [(entry.p00, entry.p01, entry.p11) for _, _, entry in chain]
        assert covariance == SPEC_PREDICTIONS


def test_r9_four_prediction_search_rejects_a_case_without_them():
    # the static channel never leaves index 0 and 1, so none of its positions qualifies
    assert fresh_at_largest_noise(os.path.join(CASES_DIRECTORY, "static_noise.stim.hex")) == []



def truncated_trace():
    stimulus = cases.build("truncated")
    return model.run_stimulus(stimulus.words(), trace=True)


def test_truncated_first_burst_leaves_later_entries_initial():
    result = truncated_trace()
    first, later = result.bursts[0], result.bursts[2]
    assert first.restart and first.truncated and first.hw_before == -1
    assert first.p_last == 133
    assert later.branch == 0 and not later.truncated and later.hw_before == 133
    for record in later.entries:
        assert record.initial == (record.p > 133)
        if record.initial:
            assert record.read == model.INITIAL
        else:
            assert record.read == first.entries[record.p].updated


def test_truncated_case_protocol():
    result = truncated_trace()
    refused = [event for event in result.events if event.kind == "refused"]
    assert [event.detail for event in refused] == ["gap 15", "gap 0"]
    assert result.core.refused == 2
    assert result.core.truncated == 6
    assert [burst.k_last for burst in result.bursts if burst.truncated] == [400, 999, 0, 2, 4, 1201]


def gap_stimulus(gap: int) -> list[int]:
    stimulus = cases.Stimulus()
    stimulus.idle(cases.FIRST_BURST)
    stimulus.write(0, restart=True)
    samples = [(1, 1)] * 20
    stimulus.carriers(samples, 0, 0)
    stimulus.idle(gap)
    stimulus.carriers(samples, 1, 0)
    return stimulus.words()


def test_gap_rule():
    assert len(model.run_stimulus(gap_stimulus(15)).bursts) == 1
    assert len(model.run_stimulus(gap_stimulus(16)).bursts) == 2


def config_stimulus(write_line: int, change: dict) -> tuple[list[int], list[int]]:
    """Three one-branch bursts and one write; returns words and burst starts."""
    rng = random.Random(11)
    channel = cases.Channel(rng, 2048, 3, 100, 2.0)
    stimulus = cases.Stimulus()
    stimulus.idle(cases.FIRST_BURST)
    stimulus.write(0, two_branch=False, restart=True)
    starts = []
    for symbol in range(3):
        samples = cases.burst_samples(rng, channel, symbol, model.CARRIERS_2K, cases.QPSK, 25.0)
        starts.append(stimulus.carriers(samples, 0, symbol))
        stimulus.idle(model.MIN_GAP)
    if write_line is not None:
        stimulus.write(starts[1] + write_line, two_branch=False, **change)
    return stimulus.words(), starts


def check_config_per_burst(write_line: int) -> None:
    reference, _ = config_stimulus(None, {})
    changed, starts = config_stimulus(write_line, dict(interp_force=1))
    before = model.run_stimulus(reference)
    after = model.run_stimulus(changed)
    assert [burst.multi_tap for burst in before.bursts] == [True, True, True]
    assert [burst.multi_tap for burst in after.bursts] == [True, True, False]
    assert before.bursts[1].outputs == after.bursts[1].outputs
    assert before.bursts[2].outputs != after.bursts[2].outputs


def test_configuration_applies_per_burst():
    check_config_per_burst(800)


def test_mode_change_restarts_at_next_burst():
    words, _ = config_stimulus(800, dict(ds_threshold=0x10))
    result = model.run_stimulus(words)
    assert [burst.restart for burst in result.bursts] == [True, False, False]
    words, _ = config_stimulus(800, dict(restart=True))
    result = model.run_stimulus(words)
    assert [burst.restart for burst in result.bursts] == [True, False, True]
    assert result.bursts[2].hw_before == -1


def test_burst_too_soon_after_write_is_an_error():
    words, _ = config_stimulus(model.CARRIERS_2K + model.MIN_GAP - 80, dict(interp_force=1))
    with pytest.raises(model.ConfigTimingError):
        model.run_stimulus(words)


def test_doppler_index_delay():
    # accumulators that give index r for E = 256
    ratios = [250, 230, 210, 190, 160, 130, 100, 50]
    assert [model.doppler_result(c, 256) for c in ratios] == list(range(8))
    targets = [3, 5, 1, 6, 2, 4, 7, 0]
    core = model.Core()
    config = model.Config(two_branch=False)
    in_use = []
    for symbol, target in enumerate(targets):
        if symbol == 1:
            core.symbols = model.WARMUP_SYMBOLS + 1
        if symbol > 0:
            core.C, core.E = ratios[target], 256
        in_use.append(core.process_burst(0, symbol, [(100, 100)], config).doppler_index)
    # the result of symbol l (accumulated before burst l + 1) is in use from symbol l + 2
    assert in_use[:2] == [0, 0]
    assert in_use[2:] == targets[1:-1]


def test_doppler_warm_up_after_restart():
    core = model.Core()
    config = model.Config(two_branch=False)
    in_use = []
    for symbol in range(12):
        core.C, core.E = 50, 256
        in_use.append(core.process_burst(0, symbol % 4, [(100, 100)], config).doppler_index)
    # the first eight symbols after a restart give index 0, so the first
    # result that counts (symbol 8) is in use from symbol 10
    assert in_use == [0] * 10 + [7, 7]


# review case: noise must not read as motion

def static_noise_indices() -> list[int]:
    stimulus = cases.build("static_noise")
    result = model.run_stimulus(stimulus.words())
    return [burst.doppler_index for burst in result.bursts]


def test_static_low_snr_keeps_doppler_index_low():
    indices = static_noise_indices()
    assert all(index in (0, 1) for index in indices), f"Doppler index per symbol {indices}"


def static_tracking(symbols: int = 48, snr_db: float = 25.0) -> tuple[float, float]:
    """Band estimate SNR in dB and the worst position's error over the mean channel power."""
    rng = random.Random(5)
    channel = cases.Channel(rng, 2048, 4, 160, 0.0)
    core = model.Core(trace=True)
    config = model.Config(two_branch=False)
    scale = 16 * 2048 * 10 ** (cases.LEVEL_DBFS / 20)
    for symbol in range(symbols):
        samples = cases.burst_samples(rng, channel, symbol, model.CARRIERS_2K, cases.QPSK, snr_db)
        burst = core.process_burst(0, symbol, samples, config)
    errors, powers = [], []
    for record in burst.entries:
        truth = channel.response(3 * record.p, symbols - 1) * scale
        errors.append(abs(complex(record.updated.h_i, record.updated.h_q) - truth) ** 2)
        powers.append(abs(truth) ** 2)
    mean_power = sum(powers) / len(powers)
    return 10 * math.log10(sum(powers) / sum(errors)), max(errors) / mean_power


def test_static_channel_tracking_does_not_diverge():
    band_snr, worst = static_tracking()
    assert band_snr > 15 and worst < 1, f"estimate SNR {band_snr:.1f} dB, worst error {worst:.1f}"


# numeric edges

def test_gain_above_one_leaves_p00p_clamped():
    # position 0 of the one-carrier bursts, on zero input and zero process noise
    entry = model.INITIAL
    for symbol in cases.CLAMP_SYMBOLS:
        predicted = model.predict(entry, 0, 0)
        if symbol == 0:
            result = model.update(predicted, 0, 0)
            entry = result.updated
        else:
            entry = predicted
    assert (result.S, result.K0) == (9501, 16407)
    assert (entry.p00, entry.p01, entry.p11, entry.r) == (0, -1, 0, model.R_MIN)
    assert entry.p00 + 2 * entry.p01 + entry.p11 == -2

    # S takes R alone once P00p has clamped
    predicted = model.predict(entry, 0, 0)
    assert predicted.p00 == 0 and predicted.p01 == -1
    result = model.update(predicted, 16 * 1535, -16 * 1535)
    assert result.S == entry.r
    assert (result.K0, result.K1) == (0, -1024)
    assert (result.updated.d_i, result.updated.d_q) == (-1535, 1535)


def test_numeric_edges_case_keeps_its_edges():
    result = model.run_stimulus(cases.build("numeric_edges").words(), trace=True)
    first = len(cases.CLAMP_SYMBOLS) + 3

    clamped = [record for burst in result.bursts[:first] for record in burst.entries
               if record.pilot
               and record.read.p00 + 2 * record.read.p01 + record.read.p11 + burst.q_h < 0]
    assert len(clamped) == 1
    assert clamped[0].update.S == clamped[0].read.r
    assert clamped[0].update.e_i != 0

    # H = D after the clamp pilot, a slope just above one that reaches carrier 0
    shown = result.bursts[len(cases.CLAMP_SYMBOLS) + 1]
    assert shown.entries[0].slope.e >= 15
    assert 1 << 14 <= shown.entries[0].slope.s_i < (1 << 15) - 1
    assert shown.k_last == 1 and shown.carriers[0].du_i != 0

    # 256 C just below one threshold in symbol 8 and just above one in symbol 9
    below = cases.threshold_margins(result.bursts[first + 8].C, result.bursts[first + 8].E)
    above = cases.threshold_margins(result.bursts[first + 9].C, result.bursts[first + 9].E)
    assert any(0 < margin <= 2 * cases.EDGE_MARGIN for margin in below)
    assert any(-2 * cases.EDGE_MARGIN <= margin < 0 for margin in above)

    last = result.bursts[first + cases.EDGE_SYMBOLS - 1]
    assert last.multi_tap
    s_i = [record.slope.s_i for record in last.entries]
    products = cases.slope_products(last, s_i, range(last.p_last + 1))
    assert all(last.carriers[k].s_i == model.rsat(sum(terms), 14, 16) for k, terms in products)
    assert set().union(*(cases.tie_taps(terms) for _, terms in products)) == set(range(model.TAPS))

    # after the later restarts, one pilot has P01p T and one K0 P01p at a negative tie
    restarts = [burst.number for burst in result.bursts if burst.restart][-2:]
    gain_ties = [(burst, burst.entries[0]) for burst in result.bursts[restarts[0]:restarts[1]]
                 if burst.entries[0].pilot and cases.p01_tie(burst.entries[0].predicted)]
    assert len(gain_ties) == 1
    burst, record = gain_ties[0]
    assert record.predicted.p01 == -1 and record.update.S >= 1 << 15
    assert (record.update.T, record.update.K1) == (32768, -1)
    assert all(cases.gain_steps(record.update))
    shown = result.bursts[burst.number + 1].outputs[0]
    assert (shown.chan_i, shown.chan_q) == (record.updated.h_i + record.updated.d_i,
                                            record.updated.h_q + record.updated.d_q)

    update_ties = [record for burst in result.bursts[restarts[1]:] for record in burst.entries
                   if record.pilot and cases.p01_update_tie(record.update, record.predicted)]
    assert len(update_ties) == 1
    record = update_ties[0]
    assert (record.predicted.p01, record.update.K0, record.updated.p01) == (-1, 8192, 0)


def test_p01_tie_search_rejects_rounded_products():
    # S = 32,769 takes T = 32,768, so an odd P01p is a tie and an even one is not
    assert cases.p01_tie(model.Entry(0, 0, 0, 0, 2, -1, 0, 32767))
    assert not cases.p01_tie(model.Entry(0, 0, 0, 0, 2, -2, 0, 32767))
    assert not cases.p01_tie(model.Entry(0, 0, 0, 0, 2, 1, 0, 32767))
    assert not cases.p01_tie(model.Entry(0, 0, 0, 0, 0, -1, 0, 32767))

    # K0 = 8,192 halves P01p = -1, and K0 = 8,193 does not
    predicted = model.Entry(0, 0, 0, 0, 1022, -1, 256, 1023)
    assert cases.p01_update_tie(model.update(predicted, 0, 0), predicted)
    predicted = model.Entry(0, 0, 0, 0, 1022, 1, 256, 1023)
    assert not cases.p01_update_tie(model.update(predicted, 0, 0), predicted)
    predicted = model.Entry(0, 0, 0, 0, 1100, -1, 256, 1023)
    assert not cases.p01_update_tie(model.update(predicted, 0, 0), predicted)


def test_numeric_edges_ties_show_when_rounded_toward_zero(monkeypatch):
    words = cases.build("numeric_edges").words()
    expected = model.run_stimulus(words).outputs
    gain, update = model.gain, model.update

    # K1 with a negative tie rounded toward zero
    def gain_toward_zero(p00p, p01p, r):
        S, T, eS, K0, _ = gain(p00p, p01p, r)
        return S, T, eS, K0, model.sat((p01p * T + (1 << eS)) >> (eS + 1), 16)

    monkeypatch.setattr(model, "gain", gain_toward_zero)
    assert model.run_stimulus(words).outputs != expected
    monkeypatch.setattr(model, "gain", gain)

    # K0 P01p with a negative tie rounded toward zero
    def update_toward_zero(predicted, z16_i, z16_q):
        result = update(predicted, z16_i, z16_q)
        product = result.K0 * predicted.p01
        p01 = model.sat(predicted.p01 - ((product + (1 << 13)) >> 14), 16)
        result.updated = result.updated._replace(p01=p01)
        return result

    monkeypatch.setattr(model, "update", update_toward_zero)
    assert model.run_stimulus(words).outputs != expected


# inter-carrier interference

@pytest.fixture(scope="module")
def ici_case() -> cases.Stimulus:
    return cases.build("ici_doppler")


def ici_errors(stimulus: cases.Stimulus) -> tuple[int, int]:
    """Squared error of eq_data and of 16 Y against 16 times the ICI-free carrier.

    The sums run over the data carriers of the measured symbols that lie at
    least ICI_EDGE_CARRIERS from either band edge, in units of 1/256 of an
    input LSB squared.
    """
    result = model.run_stimulus(stimulus.words())
    samples = [(line.i, line.q) for line in stimulus.lines if line.valid]
    assert len(samples) == len(result.outputs) == len(stimulus.references)
    output_error = input_error = 0
    line = 0
    for burst in result.bursts:
        for k, output in enumerate(burst.outputs):
            (y_i, y_q), (r_i, r_q) = samples[line], stimulus.references[line]
            line += 1
            if (burst.number not in cases.ICI_MEASURED_SYMBOLS or output.pilot
                    or not cases.ICI_EDGE_CARRIERS <= k <= burst.k_last - cases.ICI_EDGE_CARRIERS):
                continue
            output_error += (output.data_i - 16 * r_i) ** 2 + (output.data_q - 16 * r_q) ** 2
            input_error += 256 * ((y_i - r_i) ** 2 + (y_q - r_q) ** 2)
    return output_error, input_error


def decibels(output_error: int, input_error: int) -> float:
    return 10 * math.log10(output_error / input_error)


def test_ici_canceller_lowers_the_error_under_doppler(ici_case):
    output_error, input_error = ici_errors(ici_case)
    assert output_error < input_error, \
        f"output error {decibels(output_error, input_error):+.2f} dB against the input"


def opposite_ici(y_i: int, y_q: int, du_i: int, du_q: int) -> tuple[int, int]:
    return (model.sat(16 * y_i + model.rnd(model.ICI_C * du_q, 10), 16),
            model.sat(16 * y_q - model.rnd(model.ICI_C * du_i, 10), 16))


def test_ici_error_check_fails_with_the_opposite_sign(ici_case, monkeypatch):
    monkeypatch.setattr(model, "ici", opposite_ici)
    output_error, input_error = ici_errors(ici_case)
    assert output_error > input_error, \
        f"output error {decibels(output_error, input_error):+.2f} dB against the input"


# generated files

def test_case_files_are_current(tmp_path):
    cases.main(["--out", str(tmp_path)])
    for name in cases.CASES:
        suffixes = ["stim", "exp", "status"]
        if (tmp_path / f"{name}.ref.hex").exists():
            suffixes.append("ref")
        for suffix in suffixes:
            generated = (tmp_path / f"{name}.{suffix}.hex").read_text()
            with open(os.path.join(CASES_DIRECTORY, f"{name}.{suffix}.hex")) as handle:
                assert handle.read() == generated, f"{name}.{suffix}.hex differs from the generator"
