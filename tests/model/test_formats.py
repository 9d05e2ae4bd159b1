import numpy as np

from anadyr.formats import (pack_beats, unpack_beats, tap_words, taps_from_words,
                            rx_tap_values, rx_taps_from_values)


def test_beat_layout():
    samples = np.zeros((1024, 4), dtype=np.int64)
    samples[0] = (1, 2, 3, 4)
    samples[3] = (-1, 0, 0, 5)
    beats = pack_beats(samples)
    assert beats[0] & 0xFFFFFFFF == 0x04030201
    assert (beats[0] >> 96) & 0xFF == 0xFF
    assert beats[0] >> 120 == 5


def test_beat_round_trip():
    rng = np.random.default_rng(1)
    samples = rng.integers(-128, 128, (1024, 4))
    assert np.array_equal(unpack_beats(pack_beats(samples)), samples)


def test_tap_word_fields():
    taps = np.zeros((4, 4, 16), dtype=np.int64)
    taps[2, 0, 3] = 1
    taps[2, 1, 3] = 2
    taps[3, 0, 3] = -1
    taps[3, 1, 3] = 4
    words = tap_words(taps)
    assert words[32 + 3] == 0x0004_FFFF_0002_0001
    assert np.array_equal(taps_from_words(words), taps)


def test_rx_tap_index():
    rx_taps = np.zeros((2, 2, 2, 5), dtype=np.int64)
    rx_taps[1, 0, 1, 4] = -2
    values = rx_tap_values(rx_taps)
    assert values[20 + 5 + 4] == 0xFFFE
    assert np.array_equal(rx_taps_from_values(values), rx_taps)
