"""Quadrant and polarization reference (design review row R10)."""

import math
import os

import numpy as np
import pytest

from anadyr.arith import signed
from anadyr.channel import Impairments, burst, corner_pilots, inverse_rotation_taps
from anadyr.engine import transform
from anadyr.formats import read_hex
from anadyr.partition import (Partition, Config, Reference, history_words,
                              history_from_words, pilot_words_from_bits, reference_from_counts,
                              turn_history, turn_word, ref_result_word, ref_match_word)
from gen_cases import CASES, CASES_DIR, comparison_runs, pilot_setup

TX_SKEW = (0.06, -0.04)
TX_GAIN = (0.05, -0.03)
OFFSET_512 = 2 * math.pi / 512
PILOT_SYMBOLS = [16 + 15 * index for index in range(32)]


def pilot_config(**settings):
    placed, bits = corner_pilots(2, PILOT_SYMBOLS, seed=7)
    config = Config(fmt=2, pilot_first=16, pilot_spacing=15, pilot_count=32,
                    pilot_words=pilot_words_from_bits(bits))
    return Config(**{**config.__dict__, **settings}), placed


def quarter_run(degrees, freq, pilots=True):
    """Two passes of the tx_static burst with the carrier starting at an angle."""
    amplitude = 0.75 if freq else 1.0
    freq_init = int(round(freq * (1 << 24) / (2 * math.pi)))
    config, placed = pilot_config(passes=2, freq_init=freq_init,
                                  pilot_count=32 if pilots else 0)
    impairments = Impairments(tx_skew=TX_SKEW, tx_gain=TX_GAIN, phase=math.radians(degrees),
                              freq=freq, amplitude=amplitude, snr_db=32, seed=11)
    samples, _ = burst(2, impairments, placed=placed)
    result = Partition(inverse_rotation_taps(0.0, amplitude)).run(samples, config)
    return result, transform(result.snapshot(result.last_slot))


_starts = {}


def zero_degree_start(freq):
    if freq not in _starts:
        _starts[freq] = quarter_run(0, freq)
    return _starts[freq]


def signs(engine):
    return list(np.sign(engine.skew)), list(np.sign(engine.gain))


@pytest.mark.parametrize("freq", [0.0, OFFSET_512], ids=["static", "2pi_512"])
@pytest.mark.parametrize("degrees", [0, 90, 180, 270])
def test_pilots_keep_signs_at_every_quarter_turn(degrees, freq):
    """The reference finds k = degrees / 90 and turns the snapshot back.

    SKEW and GAIN then have the signs of the 0 degree start (and of the
    transmitter: + / - on X / Y for both).
    """
    _, start = zero_degree_start(freq)
    result, engine = quarter_run(degrees, freq)
    print(f"{degrees} degrees, {freq:.4f} rad a symbol: SKEW {engine.skew} GAIN {engine.gain}, "
          f"0 degrees: SKEW {start.skew} GAIN {start.gain}")
    turn = degrees // 90
    for slot in (0, 1):
        assert result.references[slot] == Reference(k=(turn, turn), x=0)
    assert result.match == (64, 64, 64)
    assert signs(engine) == signs(start) == ([1, -1], [1, -1])


@pytest.mark.parametrize("degrees,freq", [(90, 0.0), (270, 0.0), (90, OFFSET_512)])
def test_without_pilots_a_quarter_turn_flips_the_signs(degrees, freq):
    """The old behaviour: PILOT_CFG 0 leaves the sign change of R10 in place."""
    _, start = zero_degree_start(freq)
    result, engine = quarter_run(degrees, freq, pilots=False)
    assert result.ref_result == 0 and result.ref_match == 0
    start_skew, start_gain = signs(start)
    assert signs(engine) == ([-x for x in start_skew], [-x for x in start_gain])


def test_pilots_leave_the_data_path_alone():
    config, placed = pilot_config(passes=1)
    samples, _ = burst(2, Impairments(tx_skew=TX_SKEW, tx_gain=TX_GAIN, phase=math.pi / 2,
                                      snr_db=32, seed=11), placed=placed)
    with_pilots = Partition().run(samples, config)
    without = Partition().run(samples, Config(**{**config.__dict__, "pilot_count": 0}))
    assert with_pilots.references[0] == Reference(k=(1, 1), x=0)
    assert np.array_equal(with_pilots.history[0], without.history[0])
    assert np.array_equal(with_pilots.taps, without.taps)
    assert (with_pilots.phase, with_pilots.freq) == (without.phase, without.freq)
    # Only the snapshot port's view differs
    assert not np.array_equal(with_pilots.snapshot(0), without.snapshot(0))


def word_of(fields):
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def fields_of(word):
    return [signed(word >> (16 * index), 16) for index in range(16)]


def test_turn_word_odd_turn_and_exchange():
    # Group 0 (output X): blocks q = 0 and 1; group 1 (output Y)
    stored = [1, 2, 3, 4, -5, -32768, 7, -32768,
              11, 12, -32768, 14, 15, 16, 17, 18]
    word = word_of(stored)

    # Even turns and no exchange leave the word alone
    for k in ((0, 0), (2, 0), (0, 2), (2, 2)):
        assert turn_word(word, Reference(k=k, x=0)) == word

    # k_0 odd: output X's blocks (a, b, c, d) -> (d, sat16(-c), sat16(-b), a)
    assert fields_of(turn_word(word, Reference(k=(1, 0), x=0))) == [
        4, -3, -2, 1, -32768, -7, 32767, -5,
        11, 12, -32768, 14, 15, 16, 17, 18]
    assert turn_word(word, Reference(k=(3, 2), x=0)) == turn_word(word, Reference(k=(1, 0), x=0))

    # k_1 odd: output Y's blocks, with sat16(-(-32768)) = 32767 from field c
    assert fields_of(turn_word(word, Reference(k=(0, 3), x=0))) == [
        1, 2, 3, 4, -5, -32768, 7, -32768,
        14, 32767, -12, 11, 18, -17, -16, 15]

    # x = 1 exchanges the groups; the turn applies by the output a group comes from
    assert fields_of(turn_word(word, Reference(k=(0, 0), x=1))) == stored[8:] + stored[:8]
    assert fields_of(turn_word(word, Reference(k=(0, 1), x=1))) == [
        14, 32767, -12, 11, 18, -17, -16, 15,
        1, 2, 3, 4, -5, -32768, 7, -32768]
    assert fields_of(turn_word(word, Reference(k=(1, 2), x=1))) == [
        11, 12, -32768, 14, 15, 16, 17, 18,
        4, -3, -2, 1, -32768, -7, 32767, -5]


def test_turn_keeps_linear_part_and_negates_conjugate_part():
    rng = np.random.default_rng(3)
    history = rng.integers(-30000, 30000, (16, 2, 2, 4))
    turned = turn_history(history, Reference(k=(1, 3), x=0))
    a, b, c, d = (history[..., e] for e in range(4))
    ta, tb, tc, td = (turned[..., e] for e in range(4))
    assert np.array_equal(ta + td, a + d) and np.array_equal(tc - tb, c - b)
    assert np.array_equal(ta - td, -(a - d)) and np.array_equal(tc + tb, -(c + b))


def test_turn_history_matches_turn_word():
    rng = np.random.default_rng(4)
    history = rng.integers(-32768, 32768, (16, 2, 2, 4))
    history[0, :, :, :] = -32768
    words = history_words(history)
    for k_0 in range(4):
        for k_1 in range(4):
            for x in range(2):
                reference = Reference(k=(k_0, k_1), x=x)
                expected = history_from_words([turn_word(word, reference) for word in words])
                assert np.array_equal(turn_history(history, reference), expected)


def test_ties_take_the_lowest_turn_and_no_exchange():
    # All four turns equal: k = 0
    reference, best = reference_from_counts([[1, 1], [1, 1]], [[1, 1], [1, 1]], 2)
    assert reference == Reference(k=(0, 0), x=0) and best == (1, 1)
    # Counts (M0, M1, U - M0, U - M1) = (1, 3, 3, 1): k = 1, not 2
    reference, best = reference_from_counts([[1, 1], [1, 1]], [[3, 3], [3, 3]], 4)
    assert reference == Reference(k=(1, 1), x=0) and best == (3, 3)
    # (2, 1, 2, 3): k = 3
    reference, _ = reference_from_counts([[2, 2], [2, 2]], [[1, 1], [1, 1]], 4)
    assert reference.k == (3, 3)
    # Counts of (0, 0) are (10, 0, 0, 10): k = 0, not 3; of (0, 1) (0, 10, 10, 0): k = 1.
    # S = [[10, 10], [8, 10]], 10 + 8 < 10 + 10: no exchange
    reference, best = reference_from_counts([[10, 0], [5, 10]], [[0, 10], [2, 0]], 10)
    assert reference == Reference(k=(0, 0), x=0) and best == (10, 10)
    # S = [[10, 6], [10, 6]], with k[p][1] = 2: the sums are equal, so no exchange
    reference, best = reference_from_counts([[10, 4], [10, 4]], [[5, 5], [5, 5]], 10)
    assert reference == Reference(k=(0, 2), x=0) and best == (10, 6)
    # S = [[10, 10], [10, 6]]: one sum larger, exchange, and k_p = k[p][p xor 1]
    reference, best = reference_from_counts([[10, 0], [10, 4]], [[5, 5], [5, 5]], 10)
    assert reference == Reference(k=(2, 0), x=1) and best == (10, 10)
    # Without pilots every count is 0
    assert reference_from_counts([[0, 0], [0, 0]], [[0, 0], [0, 0]], 0) == (Reference(), (0, 0))


def ideal_twin_samples(seed=1):
    """Ideal 64-QAM burst whose Y lanes repeat the X lanes."""
    rng = np.random.default_rng(seed)
    samples = np.zeros((1024, 4), dtype=np.int64)
    samples[0::2, 0:2] = 16 * (2 * rng.integers(0, 8, (512, 2)) - 7)
    samples[0::2, 2:4] = samples[0::2, 0:2]
    return samples


def sign_bits(in_phase, quadrature):
    return int(in_phase < 0) | (int(quadrature < 0) << 1)


def test_ties_in_a_run():
    """Decision-built pilots: equal counts pick the lowest turn, equal sums no exchange."""
    samples = ideal_twin_samples()
    decisions = Partition().run(samples, Config(passes=1), trace=True).trace["decision"]
    d_a = decisions[100][0:2]
    d_b = decisions[200][0:2]
    # Pilot A sent d (k = 0 matches 2, k = 1 one); pilot B sent s with j s = d
    # (k = 1 matches 2, k = 0 one): counts (3, 3, 1, 1) on every pair, k = 0
    pair_a = sign_bits(d_a[0], d_a[1])
    pair_b = sign_bits(d_b[1], -d_b[0])
    bits = [pair_a | (pair_a << 2), pair_b | (pair_b << 2)]
    config = Config(passes=1, pilot_first=100, pilot_spacing=100, pilot_count=2,
                    pilot_words=pilot_words_from_bits(bits))
    result = Partition().run(samples, config)
    assert result.references[0] == Reference(k=(0, 0), x=0)
    assert result.match == (3, 3, 4)

    # Pilot B on -d instead: counts (1, 3, 3, 1), k = 1
    pair_b = sign_bits(-d_b[0], -d_b[1])
    pair_a = sign_bits(d_a[1], -d_a[0])
    bits = [pair_a | (pair_a << 2), pair_b | (pair_b << 2)]
    config = Config(**{**config.__dict__, "pilot_words": pilot_words_from_bits(bits)})
    result = Partition().run(samples, config)
    assert result.references[0] == Reference(k=(1, 1), x=0)
    assert result.match == (3, 3, 4)

    # Y's reference negated: the counts against Y are (3, 1, 1, 3), so k[p][1] = 0
    # with the same count 3 as k[p][0] = 1; the sums tie and the outputs stay
    negated = [value ^ 0b1100 for value in bits]
    config = Config(**{**config.__dict__, "pilot_words": pilot_words_from_bits(negated)})
    result = Partition().run(samples, config)
    assert result.references[0] == Reference(k=(1, 0), x=0)
    assert result.match == (3, 3, 4)


def test_pilot_schedule_limits():
    words = pilot_words_from_bits(list(range(16)) * 2)
    assert words == (0x76543210, 0xFEDCBA98, 0x76543210, 0xFEDCBA98)
    # Spacing 0 counts as 1, and a count above 32 as 32
    config = Config(pilot_first=3, pilot_spacing=0, pilot_count=63, pilot_words=words)
    assert config.pilots() == [(3 + i, i % 16) for i in range(32)]
    # A pilot past symbol 511 is not used
    config = Config(pilot_first=500, pilot_spacing=0, pilot_count=40, pilot_words=words)
    assert [symbol for symbol, _ in config.pilots()] == list(range(500, 512))
    config = Config(pilot_first=511, pilot_spacing=511, pilot_count=2, pilot_words=words)
    assert config.pilots() == [(511, 0)]
    config = Config(pilot_first=20, pilot_spacing=16, pilot_count=40, pilot_words=words)
    assert len(config.pilots()) == 31 and config.pilots()[-1] == (500, 14)
    assert Config(pilot_first=5, pilot_count=0).pilots() == []


def test_pilot_registers_round_trip():
    values = (0x2_0812, 0x0020, 0, 0xFF_FFFF, 0x89ABCDEF, 1, 2, 3)
    config = Config.from_registers(*values)
    assert (config.pilot_first, config.pilot_spacing, config.pilot_count) == (511, 511, 63)
    assert config.pilot_words == (0x89ABCDEF, 1, 2, 3)
    assert config.registers() == values
    # Bits above 23 of PILOT_CFG are ignored
    assert Config.from_registers(0, 0, 0, 0xFF00_0000 | (1 << 18)).pilot_count == 1
    # The three old registers alone turn the reference off
    assert Config.from_registers(0x2_0812, 0x20, 0).pilot_count == 0


def test_used_pilots_in_ref_match():
    samples = ideal_twin_samples()
    words = pilot_words_from_bits([0] * 32)
    for first, spacing, count, used in ((500, 0, 63, 12), (511, 511, 2, 1), (0, 0, 0, 0),
                                        (88, 16, 40, 27)):
        config = Config(passes=1, pilot_first=first, pilot_spacing=spacing, pilot_count=count,
                        pilot_words=words)
        result = Partition().run(samples, config)
        assert result.ref_match >> 16 == 2 * used
        assert result.match[2] == 2 * used


def test_counts_follow_the_decisions():
    """Counts from the traced decisions, computed apart from the model's counter."""
    samples, _ = burst(2, Impairments(tx_gain=(0.03, 0.0), snr_db=12, seed=9))
    rng = np.random.default_rng(10)
    bits = [int(value) for value in rng.integers(0, 16, 32)]
    config = Config(passes=1, pilot_first=2, pilot_spacing=16, pilot_count=32,
                    pilot_words=pilot_words_from_bits(bits))
    result = Partition().run(samples, config, trace=True)
    counts_0, counts_1, reference, best, used = result.trace["reference"][0]
    decisions = result.trace["decision"]
    m0 = np.zeros((2, 2), dtype=int)
    m1 = np.zeros((2, 2), dtype=int)
    for index, value in enumerate(bits):
        d = decisions[2 + 16 * index]
        for p in range(2):
            for q in range(2):
                s_i = 1 - 2 * ((value >> (2 * q)) & 1)
                s_q = 1 - 2 * ((value >> (2 * q + 1)) & 1)
                m0[p, q] += int(np.sign(d[2 * p]) == s_i) + int(np.sign(d[2 * p + 1]) == s_q)
                m1[p, q] += int(np.sign(d[2 * p]) == -s_q) + int(np.sign(d[2 * p + 1]) == s_i)
    assert used == 64
    assert np.array_equal(counts_0, m0) and np.array_equal(counts_1, m1)
    assert (reference, best) == reference_from_counts(m0.tolist(), m1.tolist(), 64)
    assert result.match == (best[0], best[1], 64)


def test_slot_results_and_words():
    assert ref_result_word({}) == 0
    references = {0: Reference(k=(1, 2), x=1), 3: Reference(k=(3, 3), x=0)}
    assert ref_result_word(references) == 0x0F00_0019
    assert ref_match_word((64, 1, 64)) == 0x40_0140

    # Slots a run did not write read 0, and a later run keeps the others' results
    config, placed = pilot_config(passes=1)
    samples, _ = burst(2, Impairments(tx_skew=TX_SKEW, tx_gain=TX_GAIN, phase=math.pi / 2,
                                      snr_db=32, seed=11), placed=placed)
    partition = Partition()
    first = partition.run(samples, Config(**{**config.__dict__, "passes": 2}))
    assert first.ref_result == 0x0505
    second = partition.run(samples, Config(**{**config.__dict__, "pilot_count": 0}))
    assert second.ref_result == 0x0500 and second.ref_match == 0
    assert np.array_equal(second.snapshot(1), turn_history(first.history[1],
                                                           Reference(k=(1, 1))))


def case_by_name(name):
    return next(case for case in CASES if case["name"] == name)


def test_quarter_case_resolves_the_quadrant():
    directory = os.path.join(CASES_DIR, "quarter")
    status = read_hex(os.path.join(directory, "expect_status.hex"))
    results = read_hex(os.path.join(directory, "expect_results.hex"))
    for slot in (0, 1):
        field = status[2] >> (8 * slot)
        assert field & 1 and (field >> 2) & 1 and not (field >> 4) & 1
    skew = [signed(results[0], 32), signed(results[2], 32)]
    gain = [signed(results[1], 32), signed(results[3], 32)]
    case = case_by_name("quarter")
    config, placed = pilot_setup(case, 2)
    (_, start, _), (_, unresolved, _) = comparison_runs(case, config, placed)
    assert list(np.sign(skew)) == list(np.sign(start.skew)) == [1, -1]
    assert list(np.sign(gain)) == list(np.sign(start.gain)) == [1, -1]
    assert list(np.sign(unresolved.skew)) == [-1, 1]


def test_exchange_case_exchanges_the_outputs():
    directory = os.path.join(CASES_DIR, "exchange")
    status = read_hex(os.path.join(directory, "expect_status.hex"))
    results = read_hex(os.path.join(directory, "expect_results.hex"))
    for slot in (0, 1):
        assert (status[2] >> (8 * slot)) & 0x1F == Reference(k=(0, 3), x=1).word()
    assert status[3] == ref_match_word((62, 62, 62))
    skew = [signed(results[0], 32), signed(results[2], 32)]
    gain = [signed(results[1], 32), signed(results[3], 32)]
    # The transmitter's X (61, 819) and Y (-41, -492), within the 2-pass spread
    assert abs(skew[0] - 61) < 10 and abs(skew[1] + 41) < 10
    assert abs(gain[0] - 819) < 250 and abs(gain[1] + 492) < 250
