import math
import time

import numpy as np
import pytest

from anadyr.partition import Partition, Config, identity_taps, derotate, rotate_forward
from anadyr.channel import Impairments, burst


def ideal_samples(seed=1):
    rng = np.random.default_rng(seed)
    samples = np.zeros((1024, 4), dtype=np.int64)
    samples[0::2] = 16 * (2 * rng.integers(0, 8, (512, 4)) - 7)
    return samples


def test_ideal_burst_leaves_taps_and_loop_alone():
    partition = Partition()
    result = partition.run(ideal_samples(), Config(passes=2))
    assert np.array_equal(result.taps, identity_taps())
    assert result.phase == 0 and result.freq == 0
    expected = np.zeros((16, 2, 2, 4), dtype=np.int64)
    for p in range(2):
        expected[7, p, p, 0] = 8192
        expected[7, p, p, 3] = 8192
    for slot in (0, 1):
        assert np.array_equal(result.history[slot], expected)


def test_scaled_burst_moves_taps():
    partition = Partition()
    result = partition.run(ideal_samples() // 2, Config(passes=1))
    assert not np.array_equal(result.taps, identity_taps())


def test_frequency_turns_only_the_derotation():
    partition = Partition()
    samples = np.zeros((1024, 4), dtype=np.int64)
    result = partition.run(samples, Config(passes=3, freq_init=-3), trace=True)
    theta = result.trace["theta"]
    assert result.freq == (1 << 24) - 3
    assert result.phase == 0
    assert theta[511] == (1 << 24) - 3 * 511
    assert list(theta[0::512]) == [0, 0, 0]


def test_derotation_rewinds_to_symbol_zero():
    freq = 32768
    samples, _ = burst(2, Impairments(tx_gain=(0.03, 0.0), freq=2 * math.pi / 512,
                                      amplitude=0.75, seed=3))
    result = Partition().run(samples, Config(passes=2, freq_init=freq), trace=True)
    theta = result.trace["theta"]
    freqs = result.trace["freq"]
    print(f"frequency moved by {int(freqs.max() - freqs.min())} LSB over the run")
    assert freqs.max() != freqs.min()
    assert theta[512] == (theta[511] - 511 * freqs[511]) % (1 << 24)

    # Check that phi and f carry over from the end of pass 0
    first = Partition().run(samples, Config(passes=1, freq_init=freq))
    assert result.trace["phase"][512] == first.phase
    assert freqs[512] % (1 << 24) == first.freq


def test_derotate_turns_back_and_saturates():
    samples = np.array([100, 50, -128, 127])
    assert list(derotate(samples, 1 << 22)) == [50, -100, 127, 127]
    assert list(derotate(np.array([127, 127, 0, 0]), 1 << 21)) == [127, 0, 0, 0]
    assert list(derotate(samples, 0)) == list(samples)


def test_gradient_turns_forward_and_saturates():
    pairs = np.array([1000, 0, 0, -1000])
    assert list(rotate_forward(pairs, 1 << 22)) == [0, 1000, 1000, 0]
    assert list(rotate_forward(np.array([32767, 32767, 0, 0]), 1 << 21)) == [0, 32767, 0, 0]


def qam16_burst(freq):
    rng = np.random.default_rng(5)
    levels = 2 * rng.integers(0, 4, (512, 2, 2)) - 3
    symbols = levels[..., 0] + 1j * levels[..., 1]
    turned = 16 * symbols * np.exp(1j * freq * np.arange(512))[:, None]
    samples = np.zeros((1024, 4), dtype=np.int64)
    samples[0::2, 0::2] = np.round(turned.real)
    samples[0::2, 1::2] = np.round(turned.imag)
    return samples, symbols


def decision_errors(trace, symbols):
    decided = 2 * np.floor(trace["z"] / 128.0) + 1
    expected = np.zeros((512, 4))
    expected[4:, 0::2] = symbols[:-4].real
    expected[4:, 1::2] = symbols[:-4].imag
    passes = decided.reshape(-1, 512, 4)
    return [int((block[10:] != expected[10:]).sum()) for block in passes]


@pytest.mark.parametrize("freq_init,expect_clean", [(32768, True), (0, False)])
def test_derotation_removes_carrier_offset(freq_init, expect_clean):
    samples, symbols = qam16_burst(2 * math.pi / 512)
    result = Partition().run(samples, Config(fmt=1, passes=2, freq_init=freq_init), trace=True)
    errors = decision_errors(result.trace, symbols)
    print(f"FREQ_INIT {freq_init}: wrong decisions a pass {errors}")
    assert (errors == [0, 0]) == expect_clean


def test_four_passes_are_fast():
    samples, _ = burst(2, Impairments(tx_skew=(0.05, 0.0), seed=2))
    start = time.perf_counter()
    Partition().run(samples, Config(passes=4))
    elapsed = time.perf_counter() - start
    print(f"4-pass run took {elapsed:.2f} s")
    assert elapsed < 10.0
