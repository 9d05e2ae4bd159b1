#!/usr/bin/env python3
"""Test case generator."""

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from anadyr.channel import Impairments, burst, corner_pilots, inverse_rotation_taps  # noqa: E402
from anadyr.engine import transform  # noqa: E402
from anadyr.formats import pack_beats, tap_words, rx_tap_values, write_hex  # noqa: E402
from anadyr.partition import (Config, Partition, identity_taps, identity_rx_taps,  # noqa: E402
                              pilot_words_from_bits, SYMBOLS, MAX_PILOTS)
from anadyr.run import run_registers, compare, run_directory, EXPECT_FILES  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")
FORMAT_NAMES = {0: "QPSK", 1: "16-QAM", 2: "64-QAM", 3: "64-QAM"}
OFFSET_512 = 2 * math.pi / 512
SLOW_OFFSET = 0.002


def phase_step(rad_per_symbol):
    return int(round(rad_per_symbol * (1 << 24) / (2 * math.pi)))


TX_SKEW = (0.06, -0.04)
TX_GAIN = (0.05, -0.03)

CASES = [
    dict(name="tx_static",
         text="Transmitter skew and gain imbalance, static carrier.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, snr_db=32, seed=11),
         config=Config(fmt=2, passes=2)),
    dict(name="rx_static",
         text="Receiver skew only, static carrier, no receiver-side adaptation. "
              "PASSES is 0, which runs one pass.",
         channel=dict(rx_skew=(0.05, -0.05), snr_db=32, seed=12),
         config=Config(fmt=2, passes=0)),
    dict(name="combined",
         text="Transmitter and receiver impairments together, static carrier. "
              "FORMAT is 3, which selects 64-QAM.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, rx_skew=(0.03, 0.03),
                      rx_gain=(0.02, -0.02), snr_db=32, seed=13),
         config=Config(fmt=3, passes=2)),
    dict(name="tx_offset",
         text="Transmitter impairments with a carrier offset of 2 pi / 512 rad a symbol, "
              "FREQ_INIT set to the offset, so the derotation phase turns a full circle every "
              "512 symbols. The samples are scaled by 0.75 so that the turning constellation "
              "stays inside the 8-bit range, and the starting taps by 1 / 0.75.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, freq=OFFSET_512, amplitude=0.75,
                      snr_db=32, seed=14),
         config=Config(fmt=2, passes=2, freq_init=phase_step(OFFSET_512)),
         taps="inverse"),
    dict(name="saturate",
         text="Full-scale samples, large starting taps, the largest steps and FREQ_INIT near "
              "the negative end of its range. The receiver-side outputs and their derotation, "
              "the filter and rotated outputs, the main and receiver-side taps, the frequency "
              "and the engine ratio all saturate.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, amplitude=4.0, snr_db=32, seed=15),
         config=Config(fmt=2, passes=2, rx_passes=1, kp=0, kf=1, mu_step=255, rx_step=255,
                       freq_init=-0x700000),
         taps="large", rx_taps="large"),
    dict(name="rx_adapt",
         text="Receiver skew and a transmitter gain imbalance at a carrier offset of "
              "2 pi / 512 rad a symbol, with one linear pass of receiver-side adaptation, "
              "then a full pass. The samples are scaled by 0.75, the starting taps by 1 / 0.75.",
         channel=dict(rx_skew=(0.06, -0.06), tx_gain=(0.02, 0.0), freq=OFFSET_512,
                      amplitude=0.75, snr_db=32, seed=16),
         config=Config(fmt=2, passes=2, rx_passes=1, rx_step=64,
                       freq_init=phase_step(OFFSET_512)),
         taps="inverse"),
    dict(name="qpsk",
         text="QPSK with transmitter impairments at a low SNR, larger step.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, snr_db=14, seed=17),
         config=Config(fmt=0, passes=2, mu_step=255)),
    dict(name="qam16",
         text="16-QAM with transmitter impairments.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, snr_db=22, seed=18),
         config=Config(fmt=1, passes=2, mu_step=96)),
    dict(name="pol_rotate",
         text="Polarization rotated by 30 degrees, starting taps loaded with the ideal inverse. "
              "The samples are scaled by 0.75, and the starting taps by 1 / 0.75, so that the "
              "mixed lanes stay inside the 8-bit range.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, rotation=math.radians(30),
                      amplitude=0.75, snr_db=32, seed=19),
         config=Config(fmt=2, passes=2),
         taps="inverse"),
    dict(name="hold",
         text="MU_STEP 0 holds extreme starting taps. Bank 0 has large conjugate parts, which "
              "saturate the snapshot rotation, and bank 1 pins its linear part at full scale, "
              "which saturates the history fields. The pass is linear with the largest "
              "RX_STEP, so the receiver-side gradient is formed from full-scale taps.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, snr_db=32, seed=21),
         config=Config(fmt=2, passes=1, rx_passes=1, kf=4, mu_step=0, rx_step=255),
         taps="extreme"),
    dict(name="saturate_high",
         text="Full-scale samples as in saturate, with large negative starting taps, the largest "
              "main step and FREQ_INIT near the positive end of its range, in one pass with no "
              "linear phase. The frequency saturates at its positive end, the main taps at their "
              "negative end, and the imaginary part of an engine ratio at its positive end.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, amplitude=4.0, snr_db=32, seed=17),
         config=Config(fmt=2, passes=1, kp=0, kf=1, mu_step=255, freq_init=0x700000),
         taps="large_negative", rx_taps="large"),
    dict(name="tx_phase",
         text="QPSK with transmitter impairments at a static carrier phase of 0.7 rad, in one pass "
              "with the fastest phase loop (KP 0) and the largest main step. The samples are scaled by "
              "1.5. The residual phase turns away from zero during the pass, so the snapshot rotation "
              "works at angles other than zero. Seed 211 was taken from the seeds 100 to 299 because "
              "its history depends most on the rounding of the conjugate sums. A rounding offset 8 LSB "
              "too large changes six of its history fields, where most seeds change none or one.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, phase=0.7, amplitude=1.5, snr_db=20,
                      seed=211),
         config=Config(fmt=0, passes=1, kp=0, mu_step=255)),
    dict(name="slot_wrap",
         text="Five passes, so pass 4 writes history slot 0 again and the last slot is 0.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, freq=SLOW_OFFSET, snr_db=32, seed=20),
         config=Config(fmt=2, passes=5, freq_init=phase_step(SLOW_OFFSET))),
    dict(name="quarter",
         text="The channel of tx_static (same seed), with 32 pilots in place of random symbols, "
              "at a static carrier phase of a quarter turn (90 degrees). The loop locks with its "
              "decisions turned by j against the symbols sent, which alone would change the signs "
              "of SKEW and GAIN (design review row R10). "
              "The pilots are sent on the corner points with random signs and loaded into "
              "PILOT_0 to PILOT_3, so the reference finds k = 1 on both outputs, and the snapshot "
              "port turns the conjugate taps back.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, phase=math.pi / 2, snr_db=32, seed=11),
         config=Config(fmt=2, passes=2),
         pilots=dict(first=16, spacing=15, count=32, seed=111),
         compare=[("the same burst at a 0 degree start", dict(phase=0.0), True),
                  ("this burst without pilots (PILOT_CFG 0)", {}, False)]),
    dict(name="exchange",
         text="The fiber rotates the polarization by -90 degrees, so the X symbols sent arrive "
              "on Y (negated) and the Y symbols on X. The starting taps do not undo it: they are "
              "the identity on output X and a quarter turn (j) on output Y. Output X then decides "
              "the Y symbols (k = 0) and output Y the X symbols turned by -j (k = 3), so the "
              "reference exchanges the outputs (x = 1) and the snapshot port returns the stored "
              "output Y, with its conjugate taps turned, as X, and the stored X as Y. "
              "PILOT_CFG asks for 40 pilots from symbol 20 at a spacing of 16: 40 counts as 32, "
              "and pilot 31 (symbol 516) is past symbol 511, so 31 pilots are used (U = 62).",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, rotation=-math.pi / 2, snr_db=32,
                      seed=23),
         config=Config(fmt=2, passes=2),
         taps="quarter_y",
         pilots=dict(first=20, spacing=16, count=40, seed=122),
         compare=[("the burst without exchange, identity taps",
                   dict(rotation=0.0), True, "identity"),
                  ("this burst without pilots (PILOT_CFG 0)", {}, False)]),
    dict(name="pilot_slots",
         text="The channel of quarter (same seed) in four passes, so that the reference results of "
              "history slots 2 and 3 are written. PILOT_CFG asks for 32 pilots from symbol 0 at a "
              "spacing of 0, which counts as 1, so the pilots are symbols 0 to 31 of every pass and "
              "the first ten lie in fill symbols. Symbols 0 to 3 decide from the window that the "
              "pass start cleared (every decision of pass 0 is positive there), and the symbols "
              "sent for these four pilots fall just before the capture. The loop locks a quarter "
              "turn off, and the reference finds k = 1 on both outputs in all four slots.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, phase=math.pi / 2, snr_db=32, seed=11),
         config=Config(fmt=2, passes=4),
         pilots=dict(first=0, spacing=0, count=32, seed=131)),
    dict(name="pilot_swap",
         text="The burst, starting taps and PILOT_CFG of pilot_slots in one pass, with the X and Y "
              "signs of every pilot exchanged in PILOT_0 to PILOT_3. The reference then finds "
              "x = 1 with k = 1 on both outputs, a REF_RESULT field of 0x15 against 0x05 in "
              "pilot_slots, so after a run of pilot_slots and then this case the slots of one "
              "channel hold different results. Every sign inverted would give k = 3 instead, "
              "which the snapshot port applies as it applies k = 1.",
         channel=dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN, phase=math.pi / 2, snr_db=32, seed=11),
         config=Config(fmt=2, passes=1),
         pilots=dict(first=0, spacing=0, count=32, seed=131, exchanged=True)),
]


def extreme_taps():
    taps = np.zeros((4, 4, 16), dtype=np.int64)
    high = 32767
    low = -32768
    for k in range(16):
        for q in range(2):
            sign = 1 if (k + q) % 2 == 0 else -1
            taps[0, 2 * q, k] = high if sign > 0 else low
            taps[1, 2 * q + 1, k] = low if sign > 0 else high
            taps[0, 2 * q + 1, k] = high * sign
            taps[1, 2 * q, k] = high * sign
            taps[2, 2 * q, k] = high
            taps[3, 2 * q + 1, k] = high
            taps[2, 2 * q + 1, k] = -high
            taps[3, 2 * q, k] = high
    return taps


def starting_taps(case):
    kind = case.get("taps", "identity")
    if kind == "inverse":
        channel = case["channel"]
        return inverse_rotation_taps(channel.get("rotation", 0.0), channel.get("amplitude", 1.0))
    if kind == "extreme":
        return extreme_taps()
    if kind == "quarter_y":
        # Output Y turned by j: YI = -YQ, YQ = YI at the centre delay
        taps = identity_taps()
        taps[2, 2, 7] = 0
        taps[3, 3, 7] = 0
        taps[2, 3, 7] = -(1 << 13)
        taps[3, 2, 7] = 1 << 13
        return taps
    if kind in ("large", "large_negative"):
        taps = identity_taps(scale=30000)
        rng = np.random.default_rng(case["channel"]["seed"])
        taps += rng.integers(-3000, 3000, taps.shape)
        if kind == "large_negative":
            taps = -taps
        return np.clip(taps, -32768, 32767)
    return identity_taps()


def starting_rx_taps(case):
    rx_taps = identity_rx_taps()
    if case.get("rx_taps") == "large":
        rx_taps[rx_taps != 0] = 32767
        rx_taps[:, 0, 1, 2] = -20000
    return rx_taps


def pilot_setup(case, fmt):
    """Configuration with the case's pilots, and the pilot symbols to send.

    Pilot i is decision symbol first + i * spacing; the symbols sent are the
    corner points with random signs, placed where the starting taps decide them.
    """
    config = case["config"]
    settings = case.get("pilots")
    if settings is None:
        return config, None
    spacing = max(settings["spacing"], 1)
    symbols = [settings["first"] + index * spacing
               for index in range(min(settings["count"], MAX_PILOTS))]
    placed, bits = corner_pilots(fmt, symbols, settings["seed"])
    placed = {sent: value for (sent, value), symbol in zip(placed.items(), symbols)
              if symbol < SYMBOLS}
    # Load the X signs of each pilot as Y and the Y signs as X
    if settings.get("exchanged"):
        bits = [((value & 3) << 2) | (value >> 2) for value in bits]
    config = Config(**{**config.__dict__, "pilot_first": settings["first"],
                       "pilot_spacing": settings["spacing"],
                       "pilot_count": settings["count"],
                       "pilot_words": pilot_words_from_bits(bits)})
    return config, placed


def comparison_runs(case, config, placed):
    """SKEW and GAIN of the runs that the case is compared with."""
    rows = []
    for entry in case.get("compare", []):
        label, channel_change, with_pilots = entry[:3]
        taps_kind = entry[3] if len(entry) > 3 else case.get("taps", "identity")
        impairments = Impairments(**{**case["channel"], **channel_change})
        samples, _ = burst(config.fmt, impairments, placed=placed)
        run_config = config if with_pilots else Config(**{**config.__dict__, "pilot_count": 0})
        partition = Partition(starting_taps({**case, "taps": taps_kind}),
                              starting_rx_taps(case))
        result = partition.run(samples, run_config)
        engine = transform(result.snapshot(result.last_slot))
        rows.append((label, engine, result))
    return rows


def reference_lines(config, result, exchanged=False):
    """Pilots, reference result and counts of a case with pilots."""
    pilots = config.pilots()
    exchanged = " and loaded with the signs of X and Y exchanged" if exchanged else ""
    lines = [
        f"Pilots: PILOT_CFG first symbol {config.pilot_first}, spacing {config.pilot_spacing}, "
        f"count {config.pilot_count}; {len(pilots)} used, at symbols {pilots[0][0]} to "
        f"{pilots[-1][0]} of every pass, sent on the corner points with random signs"
        f"{exchanged}.",
        "",
    ]
    slots = ", ".join(f"slot {slot} k_0 = {ref.k[0]}, k_1 = {ref.k[1]}, x = {ref.x}"
                      for slot, ref in sorted(result.references.items()))
    s_0, s_1, used = result.match
    lines.append(f"Reference: {slots}. REF_RESULT 0x{result.ref_result:08x}, "
                 f"REF_MATCH 0x{result.ref_match:08x} (last pass S_0 = {s_0}, S_1 = {s_1}, "
                 f"U = {used}).")
    lines.append("")
    return lines


def comparison_lines(engine, comparisons):
    rule = "=" * 42 + "  " + "=" * 12 + "  " + "=" * 12
    lines = [rule, f"{'run':<42}  {'SKEW X / Y':<12}  GAIN X / Y", rule]
    for label, result in [("this case", engine)] + [(label, other)
                                                   for label, other, _ in comparisons]:
        lines.append(f"{label:<42}  {result.skew[0]:>5} / {result.skew[1]:<4}  "
                     f"{result.gain[0]:>5} / {result.gain[1]:<4}".rstrip())
    lines.extend([rule, ""])
    return lines


def case_text(case, impairments, config, engine, result=None, comparisons=()):
    title = case["name"]
    lines = [
        ".. Generated by scripts/gen_cases.py. Do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        case["text"],
        "",
        f"{FORMAT_NAMES[config.fmt]}, {config.pass_count} passes, RX_PASSES {config.rx_passes}, "
        f"KP {config.kp}, KF {config.kf}, MU_STEP {config.mu_step}, RX_STEP {config.rx_step}, "
        f"SNR {impairments.snr_db:g} dB, roll-off {impairments.rolloff:g}.",
        "",
        "================  ==========  ==========  ==========  ==========",
        "quantity          true X      model X     true Y      model Y",
        "================  ==========  ==========  ==========  ==========",
    ]
    rows = [
        ("tx skew (1/1024)", [1024 * value for value in impairments.tx_skew], engine.skew),
        ("tx gain (2^-14)", [16384 * value for value in impairments.tx_gain], engine.gain),
        ("rx skew (1/1024)", [1024 * value for value in impairments.rx_skew], None),
        ("rx gain (2^-14)", [16384 * value for value in impairments.rx_gain], None),
    ]
    for label, true, model in rows:
        model_text = ["", ""] if model is None else [str(value) for value in model]
        lines.append(f"{label:<16}  {true[0]:>10.1f}  {model_text[0]:>10}  "
                     f"{true[1]:>10.1f}  {model_text[1]:>10}")
    lines.append("================  ==========  ==========  ==========  ==========")
    lines.append("")
    lines.append("The model columns are SKEW and GAIN as expect_results.hex holds them.")
    lines.append("")
    other = []
    if impairments.rotation:
        other.append(f"polarization rotation {math.degrees(impairments.rotation):g} degrees")
    if impairments.phase:
        other.append(f"carrier phase {impairments.phase:g} rad")
    if impairments.freq:
        other.append(f"carrier offset {impairments.freq:.5f} rad a symbol")
    if impairments.amplitude != 1.0:
        other.append(f"sample amplitude {impairments.amplitude:g} times nominal")
    if other:
        lines.append("Channel: " + ", ".join(other) + ".")
        lines.append("")
    if result is not None and config.pilot_count:
        lines.extend(reference_lines(config, result, case["pilots"].get("exchanged", False)))
    if comparisons:
        lines.append("The same model run on related bursts, for comparison (not in the case's "
                     "files):")
        lines.append("")
        lines.extend(comparison_lines(engine, comparisons))
    return "\n".join(lines)


def build(case):
    config, placed = pilot_setup(case, case["config"].fmt)
    impairments = Impairments(**case["channel"])
    samples, _ = burst(config.fmt, impairments, placed=placed)
    beats = pack_beats(samples)
    taps = tap_words(starting_taps(case))
    rx_taps = rx_tap_values(starting_rx_taps(case))
    registers = list(config.registers())
    expected, result, engine = run_registers(beats, taps, rx_taps, registers)
    return impairments, config, placed, beats, taps, rx_taps, registers, expected, result, engine


def write_case(case):
    directory = os.path.join(CASES_DIR, case["name"])
    os.makedirs(directory, exist_ok=True)
    (impairments, config, placed, beats, taps, rx_taps, registers, expected, result,
     engine) = build(case)
    comparisons = comparison_runs(case, config, placed)
    write_hex(os.path.join(directory, "beats.hex"), beats, 32)
    write_hex(os.path.join(directory, "taps.hex"), taps, 16)
    write_hex(os.path.join(directory, "rx_taps.hex"), rx_taps, 4)
    write_hex(os.path.join(directory, "config.hex"), registers, 8)
    for key, (name, digits) in EXPECT_FILES.items():
        write_hex(os.path.join(directory, name), expected[key], digits)
    with open(os.path.join(directory, "case.rst"), "w") as handle:
        handle.write(case_text(case, impairments, config, engine, result, comparisons))
    return engine


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="recompute every case and compare with the files")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()

    selected = [case for case in CASES if not args.names or case["name"] in args.names]
    if args.names and len(selected) != len(args.names):
        parser.error("unknown case name")

    failed = 0
    for case in selected:
        directory = os.path.join(CASES_DIR, case["name"])
        if args.check:
            mismatches = compare(directory, run_directory(directory))
            print(f"{'PASS' if not mismatches else 'FAIL'} {case['name']}", flush=True)
            for line in mismatches[:10]:
                print(f"  {line}")
            failed += bool(mismatches)
        else:
            engine = write_case(case)
            print(f"wrote {case['name']}: skew {engine.skew} gain {engine.gain}", flush=True)
    if args.check:
        print(f"{len(selected) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
