#!/usr/bin/env python3
"""Vectors for the receiver-side stage unit test."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from anadyr import trig  # noqa: E402

SYMBOLS = 512
TAPS = 40

# name: seed, RX_STEP, passes, RX_PASSES, full-scale stimulus
CASES = {
    "small": dict(seed=11, rx_step=40, passes=2, rx_passes=1, full=False),
    "full": dict(seed=12, rx_step=255, passes=3, rx_passes=2, full=True),
}


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, index, bits=16):
    return signed(word >> (bits * index), bits)


def tap_index(pol, out_lane, in_lane, delay):
    return 20 * pol + 10 * out_lane + 5 * in_lane + delay


def filter_symbol(taps, history, n, theta):
    """Both derotated output samples of symbol n; history(lane, m) reads r_lane[m]."""
    cos_value = trig.cos_tab(theta >> 14)
    sin_value = trig.sin_tab(theta >> 14)
    outputs = []
    for m in (2 * n, 2 * n + 1):
        sample = []
        for lane in range(4):
            pol, out_lane = divmod(lane, 2)
            acc = 0
            for in_lane in range(2):
                for delay in range(5):
                    acc += taps[tap_index(pol, out_lane, in_lane, delay)] * history(2 * pol + in_lane, m - delay)
            sample.append(sat(rnd(acc, 14), 8))
        turned = []
        for pol in range(2):
            u_i = sample[2 * pol]
            u_q = sample[2 * pol + 1]
            turned.append(sat(rnd(u_i * cos_value + u_q * sin_value, 10), 8))
            turned.append(sat(rnd(u_q * cos_value - u_i * sin_value, 10), 8))
        outputs.append(turned)
    word = 0
    for half, sample in enumerate(outputs):
        for lane, value in enumerate(sample):
            word |= (value & 0xFF) << (32 * half + 8 * lane)
    return word


def gradient_update(taps, raw, s, errors, words, rx_step, theta):
    """New taps from the gradient of chosen symbol s, derotated by theta_s."""
    cos_value = trig.cos_tab(theta >> 14)
    sin_value = trig.sin_tab(theta >> 14)
    error = [signed(errors[s] >> (12 * lane), 12) for lane in range(4)]
    gains = []
    for t in range(16):
        gain = [0] * 4
        for q in range(2):
            pair = words[(s + 1 + t, q)]
            blocks = [pair & ((1 << 64) - 1), pair >> 64]
            sum_i = 0
            sum_q = 0
            for p in range(2):
                a = field(blocks[p], 0)
                b = field(blocks[p], 1)
                c = field(blocks[p], 2)
                d = field(blocks[p], 3)
                sum_i += a * error[2 * p] + c * error[2 * p + 1]
                sum_q += b * error[2 * p] + d * error[2 * p + 1]
            b_i = sat(rnd(sum_i, 13), 16)
            b_q = sat(rnd(sum_q, 13), 16)
            gain[2 * q] = sat(rnd(b_i * cos_value - b_q * sin_value, 10), 16)
            gain[2 * q + 1] = sat(rnd(b_i * sin_value + b_q * cos_value, 10), 16)
        gains.append(gain)
    updated = list(taps)
    for pol in range(2):
        for out_lane in range(2):
            for in_lane in range(2):
                for delay in range(5):
                    g = 0
                    for t in range(16):
                        g += gains[t][2 * pol + out_lane] * raw[2 * pol + in_lane][2 * s + 1 - t - delay]
                    index = tap_index(pol, out_lane, in_lane, delay)
                    updated[index] = sat(taps[index] + rnd(g * rx_step, 12), 16)
    return updated


def build(case, out):
    rng = random.Random(case["seed"])
    span = 128 if case["full"] else 24
    beats = []
    for _ in range(256):
        beat = 0
        for byte in range(16):
            beat |= (rng.randrange(-span, span) & 0xFF) << (8 * byte)
        beats.append(beat)

    # Samples per lane, sample m of the burst
    raw = [[0] * 1024 for _ in range(4)]
    for b, beat in enumerate(beats):
        for half in range(2):
            symbol_word = beat >> (64 * half)
            n = 2 * b + half
            for odd in range(2):
                for lane in range(4):
                    raw[lane][2 * n + odd] = signed(symbol_word >> (32 * odd + 8 * lane), 8)

    taps = [0] * TAPS
    for pol in range(2):
        for lane in range(2):
            taps[tap_index(pol, lane, lane, 2)] = 1 << 14
    for index in range(TAPS):
        taps[index] += rng.randrange(-3000, 3000) if not case["full"] else rng.randrange(-20000, 20000)
        taps[index] = sat(taps[index], 16)
    initial = list(taps)

    tap_span = 32768 if case["full"] else 6000
    error_span = 2048 if case["full"] else 300
    words = []
    errors = []
    thetas = []
    expected = []
    for pass_index in range(case["passes"]):
        pass_words = {}
        pass_errors = []
        # The run starts from theta = 0, later passes from any phase
        pass_thetas = [rng.randrange(1 << 24) for _ in range(SYMBOLS)]
        if pass_index == 0:
            pass_thetas[0] = 0
        thetas.extend(pass_thetas)
        for m in range(SYMBOLS):
            for q in range(2):
                pair = 0
                for f in range(8):
                    pair |= (rng.randrange(-tap_span, tap_span) & 0xFFFF) << (16 * f)
                pass_words[(m, q)] = pair
                words.append(pair)
            err = 0
            for lane in range(4):
                err |= (rng.randrange(-error_span, error_span) & 0xFFF) << (12 * lane)
            pass_errors.append(err)
        errors.extend(pass_errors)

        linear = pass_index < case["rx_passes"]
        pending = {}
        for n in range(SYMBOLS):
            if n in pending:
                taps = pending.pop(n)
            history = lambda lane, m: raw[lane][m] if m >= 0 else 0  # noqa: E731
            expected.append(filter_symbol(taps, history, n, pass_thetas[n]))
            if linear and n % 64 == 16:
                pending[n + 32] = gradient_update(taps, raw, n, pass_errors, pass_words, case["rx_step"],
                                                  pass_thetas[n])

    out.mkdir(parents=True, exist_ok=True)
    (out / "config.hex").write_text("%02x\n%x\n%x\n" % (case["rx_step"], case["passes"], case["rx_passes"]))
    (out / "burst.hex").write_text("".join("%032x\n" % beat for beat in beats))
    (out / "words.hex").write_text("".join("%032x\n" % word for word in words))
    (out / "errors.hex").write_text("".join("%012x\n" % err for err in errors))
    (out / "thetas.hex").write_text("".join("%06x\n" % theta for theta in thetas))
    (out / "taps_init.hex").write_text("".join("%04x\n" % (tap & 0xFFFF) for tap in initial))
    (out / "expect_u.hex").write_text("".join("%016x\n" % word for word in expected))
    (out / "expect_taps.hex").write_text("".join("%04x\n" % (tap & 0xFFFF) for tap in taps))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the case folders")
    args = parser.parse_args()
    for name, case in CASES.items():
        build(case, args.out / name)
        print("rx_stage vectors: %s written" % name)


if __name__ == "__main__":
    main()
