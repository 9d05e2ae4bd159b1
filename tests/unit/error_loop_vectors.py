#!/usr/bin/env python3
"""Vectors for the error loop unit test (tap update, main filter, carrier and decision)."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from anadyr import trig  # noqa: E402

SYMBOLS = 512
FILL = 10
DELAYS = 16

# name: products a cycle, format, MU_STEP, KP, KF, FREQ_INIT, passes, RX_PASSES, stimulus, seed,
# and the tap copy that holds the starting taps
CASES = {
    "qam64_p8": dict(products=8, format=2, mu_step=32, kp=2, kf=8, freq_init=4000,
                     passes=2, rx_passes=1, stimulus="qam", seed=1, copy=0),
    "random_p8": dict(products=8, format=0, mu_step=255, kp=0, kf=0, freq_init=-300000,
                      passes=2, rx_passes=0, stimulus="random", seed=2, copy=1),
    "qam16_p4": dict(products=4, format=1, mu_step=200, kp=3, kf=9, freq_init=-2500,
                     passes=2, rx_passes=2, stimulus="qam", seed=3, copy=1),
    "random_p4": dict(products=4, format=3, mu_step=77, kp=15, kf=1, freq_init=8388607,
                      passes=2, rx_passes=1, stimulus="random", seed=4, copy=0),
}


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= to_field(value, bits) << (bits * index)
    return word


def decide(value, levels):
    decision = 128 * (value >> 7) + 64
    return max(-128 * levels + 64, min(128 * levels - 64, decision))


def stimulus(case, rng):
    """Return the starting taps taps[p][q][k] = [a, b, c, d] and the receiver-side outputs of each pass."""
    if case["stimulus"] == "random":
        taps = [[[[rng.randint(-32768, 32767) if rng.random() < 0.3 else rng.randint(-3000, 3000)
                   for _ in range(4)] for _ in range(DELAYS)] for _ in range(2)] for _ in range(2)]
        passes = [[[rng.randint(-128, 127) for _ in range(8)] for _ in range(SYMBOLS)]
                  for _ in range(case["passes"])]
        return taps, passes

    # Unit taps at delay 1, a mild imbalance, and a QAM burst with a carrier offset near FREQ_INIT
    taps = [[[[0, 0, 0, 0] for _ in range(DELAYS)] for _ in range(2)] for _ in range(2)]
    for pol in range(2):
        taps[pol][pol][1] = [8192, 0, 0, 8192]
        taps[pol][pol][2] = [rng.randint(-300, 300) for _ in range(4)]
        taps[pol][1 - pol][1] = [rng.randint(-200, 200) for _ in range(4)]
    levels = {0: 1, 1: 2, 2: 4, 3: 4}[case["format"]]
    points = [16 * (2 * j + 1) for j in range(-levels, levels)]
    offset = case["freq_init"] / (1 << 24) + rng.uniform(-0.0002, 0.0002)
    passes = []
    for _ in range(case["passes"]):
        sent = [[rng.choice(points) + 1j * rng.choice(points) for _ in range(2)] for _ in range(SYMBOLS)]
        samples = []
        for symbol in range(SYMBOLS):
            turn = complex(math.cos(2 * math.pi * offset * symbol), math.sin(2 * math.pi * offset * symbol))
            lanes = []
            for half in (0, 1):
                for pol in range(2):
                    value = sent[symbol][pol] * turn
                    if half == 0:
                        previous = sent[symbol - 1][pol] if symbol else 0
                        value = 0.5 * (value + previous * turn)
                    value += complex(rng.gauss(0, 3), rng.gauss(0, 3))
                    lanes += [value.real, value.imag]
            samples.append([sat(int(round(value)), 8) for value in lanes])
        passes.append(samples)
    return taps, passes


def derotate(samples, theta):
    """Turn one symbol's eight lane values back by the derotation phase theta."""
    angle = theta >> 14
    cos_value, sin_value = trig.cos_tab(angle), trig.sin_tab(angle)
    turned = []
    for half in (0, 4):
        for pol in (0, 2):
            u_i, u_q = samples[half + pol], samples[half + pol + 1]
            turned += [sat(rnd(u_i * cos_value + u_q * sin_value, 10), 8),
                       sat(rnd(u_q * cos_value - u_i * sin_value, 10), 8)]
    return turned


def run(case, taps, passes):
    levels = {0: 1, 1: 2, 2: 4, 3: 4}[case["format"]]
    phase, freq, theta = 0, case["freq_init"], 0
    taps = [[[list(block) for block in row] for row in bank] for bank in taps]
    symbols, idle, derotation, filter_inputs = [], [], [], []

    for pass_index, samples in enumerate(passes):
        linear = pass_index < case["rx_passes"]
        more_passes = pass_index < len(passes) - 1
        history = [[] for _ in range(4)]
        for n in range(SYMBOLS):
            # Derotate, then window v_i[2n + 1 - k]; samples before the pass start are zero
            turned = derotate(samples[n], theta)
            filter_inputs.append(turned)
            for lane in range(4):
                history[lane] += [turned[lane], turned[4 + lane]]
            window = [[history[lane][2 * n + 1 - k] if 2 * n + 1 - k >= 0 else 0 for k in range(DELAYS)]
                      for lane in range(4)]

            # Idle-window words of the taps used for this symbol
            entries = []
            for user, active, delay in ((0, n % 32 >= 16, n % 16),
                                        (1, linear and 17 <= n % 64 <= 32, (n % 64 - 17) % 64)):
                for q in range(2):
                    if active:
                        entries.append((1, pack(taps[0][q][delay], 16), pack(taps[1][q][delay], 16)))
                    else:
                        entries.append((0, 0, 0))
            idle.append(entries)

            # Main filter
            outputs = []
            for p in range(2):
                for row in range(2):
                    acc = 0
                    for q in range(2):
                        for k in range(DELAYS):
                            a, b, c, d = taps[p][q][k]
                            first, second = (a, b) if row == 0 else (c, d)
                            acc += first * window[2 * q][k] + second * window[2 * q + 1][k]
                    outputs.append(sat(rnd(acc, 11), 12))

            # Rotation, decision and error
            angle = phase >> 14
            cos_value, sin_value = trig.cos_tab(angle), trig.sin_tab(angle)
            errors, phase_error = [], 0
            for p in range(2):
                y_i, y_q = outputs[2 * p], outputs[2 * p + 1]
                z_i = sat(rnd(y_i * cos_value + y_q * sin_value, 10), 12)
                z_q = sat(rnd(y_q * cos_value - y_i * sin_value, 10), 12)
                d_i, d_q = decide(z_i, levels), decide(z_q, levels)
                eps_i, eps_q = d_i - z_i, d_q - z_q
                errors.append(sat(rnd(eps_i * cos_value - eps_q * sin_value, 10), 12))
                errors.append(sat(rnd(eps_q * cos_value + eps_i * sin_value, 10), 12))
                phase_error += z_q * d_i - z_i * d_q
            if n < FILL:
                errors = [0, 0, 0, 0]
                phase_error = 0
            scaled = [sat(rnd(error * case["mu_step"], 8), 12) for error in errors]
            symbols.append((phase, outputs, errors, scaled))

            # Carrier loop; the last slot of a pass gives the next pass's theta_0
            if n == SYMBOLS - 1 and more_passes:
                theta = (theta - (SYMBOLS - 1) * freq) % (1 << 24)
            else:
                theta = (theta + freq) % (1 << 24)
            derotation.append(theta)
            phase = (phase + (phase_error >> case["kp"])) % (1 << 24)
            freq = sat(freq + (phase_error >> case["kf"]), 24)

            # Tap update; the last symbol's update is discarded by the window clear
            if n == SYMBOLS - 1:
                continue
            for p in range(2):
                se_i, se_q = scaled[2 * p], scaled[2 * p + 1]
                for q in range(2):
                    for k in range(DELAYS):
                        u_i, u_q = window[2 * q][k], window[2 * q + 1][k]
                        if linear:
                            delta_a = (se_i * u_i + se_q * u_q + 64) >> 7
                            delta_b = (se_i * u_q - se_q * u_i + 64) >> 7
                            delta_c = (se_q * u_i - se_i * u_q + 64) >> 7
                            deltas = (delta_a, delta_b, delta_c, delta_a)
                        else:
                            deltas = (rnd(se_i * u_i, 6), rnd(se_i * u_q, 6),
                                      rnd(se_q * u_i, 6), rnd(se_q * u_q, 6))
                        block = taps[p][q][k]
                        taps[p][q][k] = [sat(block[e] + deltas[e], 16) for e in range(4)]
    return dict(symbols=symbols, idle=idle, derotation=derotation, filter_inputs=filter_inputs,
                taps=taps, phase=phase, freq=freq)


def write_case(name, case, directory):
    rng = random.Random(case["seed"])
    taps, passes = stimulus(case, rng)
    result = run(case, taps, passes)
    symbols, phase, freq = result["symbols"], result["phase"], result["freq"]
    directory.mkdir(parents=True, exist_ok=True)

    config = [case["format"], case["mu_step"], case["kp"], case["kf"],
              to_field(case["freq_init"], 24), case["passes"], case["rx_passes"], case["products"], case["copy"]]
    (directory / "config.hex").write_text("".join(f"{value:x}\n" for value in config))

    def tap_lines(blocks):
        return "".join(f"{pack(blocks[p][q][k], 16):016x}\n"
                       for p in range(2) for q in range(2) for k in range(DELAYS))

    (directory / "taps_in.hex").write_text(tap_lines(taps))
    (directory / "taps_out.hex").write_text(tap_lines(result["taps"]))
    (directory / "samples.hex").write_text(
        "".join(f"{pack(symbol, 8):016x}\n" for symbol in result["filter_inputs"]))
    (directory / "expect_symbol.hex").write_text(
        "".join(f"{(to_field(ph, 24) << 144) | (pack(y, 12) << 96) | (pack(e, 12) << 48) | pack(se, 12):042x}\n"
                for ph, y, e, se in symbols))
    (directory / "expect_idle.hex").write_text(
        "".join(f"{(valid << 128) | (word1 << 64) | word0:033x}\n"
                for entries in result["idle"] for valid, word0, word1 in entries))
    (directory / "expect_derotation.hex").write_text("".join(f"{theta:06x}\n" for theta in result["derotation"]))
    (directory / "final.hex").write_text(f"{phase:06x}\n{to_field(freq, 24):06x}\n")

    errors = sum(1 for _, _, e, _ in symbols if any(e))
    saturated = sum(1 for _, y, _, _ in symbols if any(abs(v) >= 2047 for v in y))
    print(f"{name}: {len(symbols)} symbols, {errors} with a nonzero error, "
          f"{saturated} with a saturated output, final phase {phase:06x} freq {freq}, "
          f"last derotation {result['derotation'][-1]:06x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=str(ROOT / "build" / "error_loop" / "vectors"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        print(f"writing case {name}")
        write_case(name, CASES[name], pathlib.Path(args.output) / name)


if __name__ == "__main__":
    main()
