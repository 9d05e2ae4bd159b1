#!/usr/bin/env python3
"""Vectors for the snapshot averaging unit test."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from anadyr import trig  # noqa: E402

SYMBOLS = 512

# name: seed, passes, stimulus
CASES = {
    "random": dict(seed=21, passes=5, stimulus="random"),
    "large": dict(seed=22, passes=2, stimulus="large"),
    "minimum": dict(seed=23, passes=1, stimulus="minimum"),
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


def block_fields(rng, stimulus):
    if stimulus == "random":
        return [rng.randrange(-32768, 32768) for _ in range(4)]
    if stimulus == "minimum":
        # Averages a, c and d to -32768, so an odd turn at the port negates -32768 in c
        return [-32768, 32767, -32768, -32768]
    # Large conjugate parts, so that the rotation and the history saturate
    a = rng.randrange(30000, 32768)
    b = rng.randrange(30000, 32768)
    c = rng.randrange(30000, 32768)
    d = rng.randrange(-32768, -30000)
    return [a, b, c, d]


def rotate(fields, phase):
    a, b, c, d = fields
    index = (2 * (phase >> 14)) % 1024
    cos2 = trig.cos_tab(index)
    sin2 = trig.sin_tab(index)
    sa = a + d
    sc = c - b
    da = a - d
    dc = c + b
    qr = rnd(da * cos2 + dc * sin2, 10)
    qi = rnd(dc * cos2 - da * sin2, 10)
    return [sat((sa + qr) >> 1, 16), sat((qi - sc) >> 1, 16), sat((sc + qi) >> 1, 16), sat((sa - qr) >> 1, 16)]


def build(case, out):
    rng = random.Random(case["seed"])
    history = {}
    pairs = []
    phases = []
    for pass_index in range(case["passes"]):
        slot = pass_index % 4
        for m in range(SYMBOLS):
            phase = rng.randrange(1 << 24)
            if case["stimulus"] == "large":
                # 2 phi near 45 degrees turns the conjugate part onto both axes
                phase = (64 << 14) | (phase & 0x3FFF)
            if case["stimulus"] == "minimum":
                # cos 2 phi = 1 keeps the rotated c at -32768
                phase &= 0x3FFF
            phases.append(phase)
            words = []
            for q in range(2):
                pair = 0
                for p in range(2):
                    fields = block_fields(rng, case["stimulus"])
                    for e, value in enumerate(fields):
                        pair |= (value & 0xFFFF) << (64 * p + 16 * e)
                words.append(pair)
                pairs.append(pair)
            if m % 32 < 16:
                continue
            j = m // 32
            delay = m % 16
            fields = history.setdefault((slot, delay), [0] * 16)
            for q in range(2):
                for p in range(2):
                    block = [signed(words[q] >> (64 * p + 16 * e), 16) for e in range(4)]
                    for e, value in enumerate(rotate(block, phase)):
                        f = 4 * (2 * p + q) + e
                        scaled = rnd(value, 4)
                        fields[f] = scaled if j == 0 else sat(fields[f] + scaled, 16)

    # Words that no pass wrote are left unknown
    expected = []
    for address in range(64):
        slot, delay = divmod(address, 16)
        if (slot, delay) not in history:
            expected.append("x" * 64 + "\n")
            continue
        word = 0
        for f, value in enumerate(history[(slot, delay)]):
            word |= (value & 0xFFFF) << (16 * f)
        expected.append("%064x\n" % word)

    out.mkdir(parents=True, exist_ok=True)
    (out / "config.hex").write_text("%x\n" % case["passes"])
    (out / "pairs.hex").write_text("".join("%032x\n" % pair for pair in pairs))
    (out / "phases.hex").write_text("".join("%06x\n" % phase for phase in phases))
    (out / "expect_history.hex").write_text("".join(expected))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the case folders")
    args = parser.parse_args()
    for name, case in CASES.items():
        build(case, args.out / name)
        print("snapshot_average vectors: %s written" % name)


if __name__ == "__main__":
    main()
