"""Beat, tap and register formats."""

import numpy as np

from .arith import wrap, signed
from .partition import SAMPLES, LANES, DELAYS, RX_TAPS, history_words

BEATS = 256
SAMPLES_PER_BEAT = 4


def pack_beats(samples):
    """Beats of a burst: sample 4 b + s in bits [32 s + 31 : 32 s], lane XI lowest."""
    samples = np.asarray(samples, dtype=np.int64)
    beats = []
    for beat in range(BEATS):
        value = 0
        for slot in range(SAMPLES_PER_BEAT):
            sample = SAMPLES_PER_BEAT * beat + slot
            for lane in range(LANES):
                value |= wrap(int(samples[sample, lane]), 8) << (32 * slot + 8 * lane)
        beats.append(value)
    return beats


def unpack_beats(beats):
    samples = np.zeros((SAMPLES, LANES), dtype=np.int64)
    for beat, value in enumerate(beats):
        for slot in range(SAMPLES_PER_BEAT):
            for lane in range(LANES):
                samples[SAMPLES_PER_BEAT * beat + slot, lane] = signed(value >> (32 * slot + 8 * lane), 8)
    return samples


def tap_words(taps):
    """Bank 0 words 0..31 then bank 1; word 16 q + k holds a, b, c, d from bit 0 up."""
    words = []
    for p in range(2):
        for q in range(2):
            for k in range(DELAYS):
                fields = (taps[2 * p, 2 * q, k], taps[2 * p, 2 * q + 1, k],
                          taps[2 * p + 1, 2 * q, k], taps[2 * p + 1, 2 * q + 1, k])
                word = 0
                for index, value in enumerate(fields):
                    word |= wrap(int(value), 16) << (16 * index)
                words.append(word)
    return words


def taps_from_words(words):
    taps = np.zeros((LANES, LANES, DELAYS), dtype=np.int64)
    for p in range(2):
        for q in range(2):
            for k in range(DELAYS):
                word = words[32 * p + 16 * q + k]
                a, b, c, d = (signed(word >> (16 * index), 16) for index in range(4))
                taps[2 * p, 2 * q, k] = a
                taps[2 * p, 2 * q + 1, k] = b
                taps[2 * p + 1, 2 * q, k] = c
                taps[2 * p + 1, 2 * q + 1, k] = d
    return taps


def rx_tap_values(rx_taps):
    """RX_TAP n = 20 pol + 10 i + 5 j + l as 16-bit register values."""
    values = []
    for pol in range(2):
        for i in range(2):
            for j in range(2):
                for lag in range(RX_TAPS):
                    values.append(wrap(int(rx_taps[pol, i, j, lag]), 16))
    return values


def rx_taps_from_values(values):
    rx_taps = np.zeros((2, 2, 2, RX_TAPS), dtype=np.int64)
    for index, value in enumerate(values):
        pol, rest = divmod(index, 20)
        i, rest = divmod(rest, 10)
        j, lag = divmod(rest, 5)
        rx_taps[pol, i, j, lag] = signed(value, 16)
    return rx_taps


def history_image(history, pass_count):
    """History words 0 .. 16 min(P, 4) - 1 of the slots that a run wrote."""
    words = []
    for slot in range(min(pass_count, 4)):
        words.extend(history_words(history[slot]))
    return words


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]
