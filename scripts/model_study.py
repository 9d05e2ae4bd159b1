#!/usr/bin/env python3
"""Estimator accuracy study."""

import argparse
import itertools
import math
import os
import sys
import time
from multiprocessing import Pool

# Pin the math libraries to one thread a worker
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from anadyr.arith import rnd  # noqa: E402
from anadyr.channel import Impairments, burst, corner_pilots, inverse_rotation_taps  # noqa: E402
from anadyr.engine import BINS, SKEW_WEIGHT, SLOPE_BINS, transform  # noqa: E402
from anadyr.partition import FILL_SYMBOLS, Partition, Config, pilot_words_from_bits  # noqa: E402

SYMBOL_PS = 1000.0 / 32
SKEW_LSB_PS = SYMBOL_PS / 1024
GAIN_LSB_PERCENT = 100.0 / 16384
TX_SKEW = (0.06, -0.04)
TX_GAIN = (0.05, -0.03)
RX_SKEW = (0.05, -0.05)
TX = dict(tx_skew=TX_SKEW, tx_gain=TX_GAIN)
SAMPLE_SCALE = 0.75
SNR_DB = 32
OFFSETS = (("static", 0.0), ("2 pi/8192", 2 * math.pi / 8192),
           ("2 pi/2048", 2 * math.pi / 2048), ("2 pi/512", 2 * math.pi / 512))
FAST_OFFSET = 2 * math.pi / 512
RX_PASSES = 2
RX_STEP = 64
LOCKED_RMS = 12.0
QUARTER_SAMPLE = (0.125, 0.125)
SEPARATION_OFFSETS = (
    ("static", 0.0), ("2 pi/16384", 2 * math.pi / 16384), ("2 pi/8192", 2 * math.pi / 8192),
    ("2 pi/4096", 2 * math.pi / 4096), ("3 pi/4096", 3 * math.pi / 4096),
    ("2 pi/2048", 2 * math.pi / 2048), ("3 pi/2048", 3 * math.pi / 2048),
    ("2 pi/1024", 2 * math.pi / 1024), ("5 pi/2048", 5 * math.pi / 2048),
    ("3 pi/1024", 3 * math.pi / 1024), ("7 pi/2048", 7 * math.pi / 2048),
    ("2 pi/512", 2 * math.pi / 512), ("-2 pi/1024", -2 * math.pi / 1024),
    ("-2 pi/512", -2 * math.pi / 512))
SEPARATION_SETTINGS = ((0, 0), (2, 64), (2, 128))
MIXING_OFFSETS = ("static", "2 pi/4096", "2 pi/1024", "2 pi/512")
MIXING_DEGREES = (0, 15, 30, 45)
EDGE_OFFSETS = ("3 pi/4096", "2 pi/2048", "3 pi/2048")
EDGE_SETTINGS = ((4, 64, 32), (4, 128, 32), (2, 255, 32), (2, 128, 16))
# Bound on the leak at any carrier phase and on the transmitter-only error, an eighth of
# the quarter-sample receiver skew (0.49 ps)
LEAK_BOUND = 16
PHASE_OFFSETS = ("static", "2 pi/4096", "2 pi/2048")
PHASE_DEGREES = (-30, -20, -10, 0, 10, 20, 30)
FIT_PHASES = (("all seven", PHASE_DEGREES), ("0, 10, 20, 30", (0, 10, 20, 30)),
              ("0 and 30", (0, 30)))
# A run with an uncorrected receiver skew has a high error rms even when locked, so these
# runs count as locked by their wrong decisions in the last pass instead
LOCKED_WRONG = 50
OUTPUT_DELAY = 4
PILOT_FIRST = 16
PILOT_SPACING = 15
PILOT_COUNT = 32
TRUE_TX = "true 61 / -41, 819 / -492"
FORMAT_NAMES = {0: "QPSK", 1: "16-QAM", 2: "64-QAM"}
# Each lane's error size in the lock measure is capped at half a decision cell
LOCK_CAP = 64
LOCK_BLOCK = 64
LOCK_THRESHOLD = 2048
LOCK_CANDIDATES = (1024, 1536, 1792, 2048, 2304, 2560, 3072)
LOCK_BANDS = (0, 1536, 2048, 2560, 1 << 13)
# Whole-pass sum of the same errors, kept to compare with the block maximum
PASS_SUM_THRESHOLD = 16384
PASS_SUM_CANDIDATES = (12288, 16384, 20480)
# An output held its lock when its wrong decisions in the last pass are at most twice
# those of the same burst's reference run (phase 0, FREQ_INIT right, KP 1 / KF 7) plus 1 %
# of the 502 decisions. At low SNR noise alone leaves the reference well above zero.
LOCK_SPARE = 5
LOCK_REFERENCE_FACTOR = 2
LOCK_SEED_FACTOR = 8
LOCK_MU_STEP = {0: 96, 1: 32, 2: 32}
LOCK_PHASES = (0, 10, 20, 30, 40, 45)
LOCK_LOOPS = ((2, 8), (1, 7))
LOCK_OFFSETS = (("2 pi/1024", 2 * math.pi / 1024), ("2 pi/512", 2 * math.pi / 512))
LOCK_FREQ_ERRORS = (("right", 0.0), ("low by 2 pi/1024", 2 * math.pi / 1024),
                    ("low by 2 pi/512", 2 * math.pi / 512))
LOCK_ROTATIONS = (0, 15, 30, 45)
LOCK_PILOT_PHASES = (20, 30, 40, 45)
LOCK_NOISE = ((0, (16, 12, 10)), (1, (22, 18)), (2, (28, 24, 20)))


def phase_step(rad_per_symbol):
    return int(round(rad_per_symbol * (1 << 24) / (2 * math.pi)))


def symbol_errors(trace, sent, fmt):
    """Wrong decisions a pass, counted after the fill symbols."""
    levels = {0: 1, 1: 2, 2: 4, 3: 4}[fmt]
    high = 2 * levels - 1
    decided = np.clip(2 * np.floor(trace["z"] / 128.0) + 1, -high, high)
    expected = np.zeros((512, 4))
    expected[OUTPUT_DELAY:, 0::2] = sent[:512 - OUTPUT_DELAY].real
    expected[OUTPUT_DELAY:, 1::2] = sent[:512 - OUTPUT_DELAY].imag
    counts = []
    for index in range(len(decided) // 512):
        block = decided[512 * index:512 * (index + 1)]
        wrong = (block[10:] != expected[10:]).reshape(-1, 2, 2).any(axis=2)
        counts.append(int(wrong.sum()))
    return counts


def lock_measure(trace):
    """E_0 and E_1 of every pass, the largest block sum, and the whole-pass sums.

    Both have shape (passes, 2). The fill symbols count as zero.
    """
    z = trace["z"].reshape(-1, 512, 4)
    decision = trace["decision"].reshape(-1, 512, 4)
    size = np.minimum(np.abs(decision - z), LOCK_CAP)
    size[:, :FILL_SYMBOLS] = 0
    blocks = size.reshape(len(size), 512 // LOCK_BLOCK, LOCK_BLOCK, 2, 2).sum(axis=(2, 4))
    return blocks.max(axis=1), blocks.sum(axis=1)


def turned_errors(trace, sent):
    """Wrong decisions, exchange and rms phase error of each output in the last pass.

    Each output takes its best quarter turn against each polarization sent, and the
    exchange is the one with fewer wrong decisions over both outputs. The phase error is
    the angle of z against the symbol sent, turned by that best turn, in degrees.
    """
    last = slice(len(trace["z"]) - 512 + FILL_SYMBOLS, None)
    decision = trace["decision"][last]
    z = trace["z"][last]
    decided = (decision[:, 0::2] + 1j * decision[:, 1::2]) / 64
    rotated = z[:, 0::2] + 1j * z[:, 1::2]
    expected = sent[FILL_SYMBOLS - OUTPUT_DELAY:512 - OUTPUT_DELAY]
    wrong = np.zeros((2, 2, 4), dtype=int)
    for p, q, k in itertools.product(range(2), range(2), range(4)):
        wrong[p, q, k] = np.count_nonzero(decided[:, p] != 1j ** k * expected[:, q])
    best = wrong.min(axis=2)
    exchange = 1 if best[0, 1] + best[1, 0] < best[0, 0] + best[1, 1] else 0
    counts = []
    phase = []
    for p in range(2):
        q = p ^ exchange
        k = int(wrong[p, q].argmin())
        counts.append(int(wrong[p, q, k]))
        angle = np.angle(rotated[:, p] * np.conj(1j ** k * expected[:, q]))
        phase.append(float(np.degrees(np.sqrt(np.mean(angle ** 2)))))
    return counts, exchange, phase


def rx_stage_skew(rx_taps):
    """Skew that the receiver-side taps remove, in 1/1024 symbol, X and Y.

    The delay difference of the QQ and II filters is fitted to their phase over
    bins 1 to 3 of 16 at the symbol rate, as the engine fits its skew.
    """
    bins = np.arange(1, 4)
    omega = np.pi * bins / 16
    lags = np.arange(rx_taps.shape[-1])
    result = []
    for pol in range(2):
        response = [np.exp(-1j * np.outer(omega, lags)) @ rx_taps[pol, lane, lane]
                    for lane in range(2)]
        phase = np.angle(response[1] / response[0])
        delay = -np.dot(omega, phase) / np.dot(omega, omega)
        result.append(1024 * delay / 2)
    return result


def real_slope(engine):
    """Slope of RESP's real part over bins -3 to 3, weighted and scaled as SKEW."""
    return [-rnd(SKEW_WEIGHT * sum(m * response[m % BINS][0] for m in SLOPE_BINS), 14)
            for response in engine.response]


def run(job):
    """One channel and model run; returns the engine figures and run details."""
    channel = dict(snr_db=SNR_DB, amplitude=SAMPLE_SCALE)
    channel.update(job.get("channel", {}))
    fmt = job.get("fmt", 2)
    impairments = Impairments(seed=job["seed"], **channel)

    # Place corner-point pilots with the seed's signs and load them as PILOT_CFG would
    pilots = {}
    placed = None
    if job.get("pilots"):
        symbols = [PILOT_FIRST + PILOT_SPACING * index for index in range(PILOT_COUNT)]
        placed, bits = corner_pilots(fmt, symbols, seed=job["seed"])
        pilots = dict(pilot_first=PILOT_FIRST, pilot_spacing=PILOT_SPACING,
                      pilot_count=PILOT_COUNT, pilot_words=pilot_words_from_bits(bits))
    samples, sent = burst(fmt, impairments, placed=placed)

    freq_init = phase_step(impairments.freq + job.get("freq_error", 0.0))
    config = Config(fmt=fmt, passes=job.get("passes", 8), rx_passes=job.get("rx_passes", 0),
                    mu_step=job.get("mu_step", 32), rx_step=job.get("rx_step", 0),
                    kp=job.get("kp", 2), kf=job.get("kf", 8), freq_init=freq_init, **pilots)
    taps = job.get("taps")
    if taps is None:
        taps = inverse_rotation_taps(0.0, impairments.amplitude)
    partition = Partition(taps)
    result = partition.run(samples, config, rotate_snapshots=job.get("rotate", True),
                           rewind_phase=job.get("rewind", True), trace=True)
    engine = transform(result.snapshot(result.last_slot))
    errors = symbol_errors(result.trace, sent, fmt) if job.get("count_errors") else None
    pass_error = result.trace["error"].reshape(-1, 512, 4)[:, 10:]
    pass_rms = np.sqrt(np.mean(pass_error.astype(float) ** 2, axis=(1, 2)))
    figures = dict(skew=engine.skew, gain=engine.gain, rslope=real_slope(engine),
                   errors=errors, pass_rms=pass_rms,
                   rx_skew=rx_stage_skew(result.rx_taps),
                   reference=result.references[result.last_slot], match=result.match,
                   error_rms=float(np.sqrt(np.mean(result.trace["error"][-500:] ** 2))))
    if job.get("lock"):
        figures["measure"], figures["pass_sum"] = lock_measure(result.trace)
        figures["wrong"], figures["exchange"], figures["phase_rms"] = turned_errors(
            result.trace, sent)
    return figures


def true_values(channel):
    skew = channel.get("tx_skew", (0.0, 0.0))
    gain = channel.get("tx_gain", (0.0, 0.0))
    return [1024 * value for value in skew], [16384 * value for value in gain]


def summarize(results, channel):
    true_skew, true_gain = true_values(channel)
    skew = np.array([r["skew"] for r in results], dtype=float)
    gain = np.array([r["gain"] for r in results], dtype=float)
    skew_error = (skew - true_skew) * SKEW_LSB_PS
    gain_error = (gain - true_gain) * GAIN_LSB_PERCENT
    return skew.mean(0), gain.mean(0), skew_error, gain_error


def mean_of(results, key):
    return np.mean([r[key] for r in results], axis=0)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    heading = "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()
    lines = [rule, heading, rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def pair(values, digits=0):
    return " / ".join(f"{value:.{digits}f}" for value in values)


def run_group(pool, jobs, seeds, progress=None):
    expanded = [dict(job, seed=seed) for job in jobs for seed in seeds]
    if progress is None:
        results = pool.map(run, expanded)
    else:
        # Report about every tenth of the runs as they come back
        results = []
        start = time.perf_counter()
        step = max(len(expanded) // 10, 1)
        for result in pool.imap(run, expanded, chunksize=4):
            results.append(result)
            if len(results) % step == 0 or len(results) == len(expanded):
                print(f"  {progress}: {len(results)} of {len(expanded)} runs, "
                      f"{time.perf_counter() - start:.0f} s", flush=True)
    return [results[index * len(seeds):(index + 1) * len(seeds)] for index in range(len(jobs))]


def accuracy(pool, seeds):
    print("Accuracy, 64-QAM, 8 passes", flush=True)
    cases = [
        ("transmitter only", TX),
        ("receiver only", dict(rx_skew=RX_SKEW)),
        ("combined", dict(TX, rx_skew=RX_SKEW)),
    ]
    jobs = []
    labels = []
    for name, channel in cases:
        for carrier, freq in OFFSETS:
            for rx_passes, rx_step in ((0, 0), (RX_PASSES, RX_STEP)):
                jobs.append(dict(channel=dict(channel, freq=freq), rx_passes=rx_passes,
                                 rx_step=rx_step))
                labels.append((name, carrier, channel, rx_passes, rx_step))
    rows = []
    for (name, carrier, channel, rx_passes, rx_step), results in zip(
            labels, run_group(pool, jobs, seeds)):
        skew, gain, skew_error, gain_error = summarize(results, channel)
        rows.append([name, carrier, f"{rx_passes} / {rx_step}",
                     pair(skew * SKEW_LSB_PS, 2), pair(np.abs(skew_error).max(0), 2),
                     pair(gain * GAIN_LSB_PERCENT, 2), pair(np.abs(gain_error).max(0), 2),
                     f"{mean_of(results, 'error_rms'):.1f}"])
    print(table(["impairment", "carrier", "RX_PASSES / RX_STEP", "SKEW ps", "worst error ps",
                 "GAIN %", "worst error %", "error rms"], rows))
    print(flush=True)


def snapshot_rotation(pool, seeds):
    print("(a) Carrier offset and snapshot rotation, transmitter only", flush=True)
    jobs = []
    labels = []
    for carrier, freq in OFFSETS[1:]:
        for rotate in (False, True):
            jobs.append(dict(channel=dict(TX, freq=freq), rotate=rotate))
            labels.append((carrier, 0, "2 / 8", rotate, SAMPLE_SCALE))
    jobs.append(dict(channel=dict(TX, freq=FAST_OFFSET, amplitude=1.0)))
    labels.append((OFFSETS[3][0], 0, "2 / 8", True, 1.0))
    for rotate in (False, True):
        jobs.append(dict(channel=dict(TX, phase=math.radians(30)), rotate=rotate, kp=1, kf=7))
        labels.append((OFFSETS[0][0], 30, "1 / 7", rotate, SAMPLE_SCALE))
    rows = []
    for (carrier, degrees, loop, rotate, scale), results in zip(
            labels, run_group(pool, jobs, seeds)):
        skew, gain, _, _ = summarize(results, TX)
        rows.append([carrier, degrees, loop, "block" if rotate else "output only", f"{scale:g}",
                     pair(skew, 1), pair(gain, 0), f"{mean_of(results, 'error_rms'):.1f}"])
    print(table(["carrier", "phase (degrees)", "KP / KF", "snapshot rotation", "sample scale",
                 "SKEW", "GAIN", "error rms"], rows))
    print(f"({TRUE_TX})", flush=True)
    print(flush=True)


def acquisition(pool, seeds):
    print("Carrier acquisition, transmitter only, 4 passes", flush=True)
    starts = [(OFFSETS[3], f"FREQ_INIT low by {name}", dict(freq_error=-error))
              for name, error in (("0", 0.0), ("2 pi/4096", 2 * math.pi / 4096),
                                  ("2 pi/2048", 2 * math.pi / 2048),
                                  ("2 pi/1024", 2 * math.pi / 1024))]
    starts += [(OFFSETS[0], f"phase {degrees} degrees", dict(phase=math.radians(degrees)))
               for degrees in (20, 30)]
    jobs = []
    labels = []
    for kp, kf in ((2, 8), (1, 7)):
        for (carrier, freq), start, setting in starts:
            channel = dict(TX, freq=freq, phase=setting.get("phase", 0.0))
            jobs.append(dict(channel=channel, freq_error=setting.get("freq_error", 0.0),
                             passes=4, kp=kp, kf=kf))
            labels.append((kp, kf, carrier, start))
    rows = []
    for (kp, kf, carrier, start), results in zip(labels, run_group(pool, jobs, seeds)):
        locked = [r for r in results if r["error_rms"] < LOCKED_RMS]
        skew, gain, _, _ = summarize(locked or results, TX)
        rows.append([f"{kp} / {kf}", carrier, start, f"{len(locked)} of {len(results)}",
                     pair(skew, 1) if locked else "", pair(gain, 0) if locked else "",
                     f"{mean_of(results, 'error_rms'):.1f}"])
    print(table(["KP / KF", "carrier", "start", "runs locked", "SKEW of locked runs",
                 "GAIN of locked runs", "error rms"], rows))
    print(f"({TRUE_TX})", flush=True)
    print(flush=True)


def reference_text(results):
    """Turns k_0 / k_1 and the exchange that most seeds found, and how many found them."""
    found = [(r["reference"].k, r["reference"].x) for r in results]
    common = max(found, key=found.count)
    (turn_x, turn_y), exchange = common
    text = f"{turn_x} / {turn_y}, {exchange}"
    if found.count(common) < len(found):
        text += f" ({found.count(common)} of {len(found)})"
    return text


def quarter_turn(pool, seeds):
    print("(b) Initial carrier phase, transmitter only, without and with pilots", flush=True)
    jobs = []
    labels = []
    for carrier, freq in (OFFSETS[0], OFFSETS[3]):
        for degrees in (0, 90, 180, 270):
            channel = dict(TX, freq=freq, phase=math.radians(degrees))
            jobs += [dict(channel=channel), dict(channel=channel, pilots=True)]
            labels.append((carrier, degrees))
    groups = run_group(pool, jobs, seeds)
    rows = []
    for index, (carrier, degrees) in enumerate(labels):
        without, loaded = groups[2 * index], groups[2 * index + 1]
        skew, gain, _, _ = summarize(without, TX)
        skew_loaded, gain_loaded, _, _ = summarize(loaded, TX)
        counts = np.array([r["match"] for r in loaded], dtype=float).mean(0)
        rows.append([carrier, degrees, pair(skew, 1), pair(gain, 0), pair(skew_loaded, 1),
                     pair(gain_loaded, 0), reference_text(loaded),
                     f"{pair(counts[:2], 1)} of {counts[2]:.0f}"])
    print(table(["carrier", "phase (degrees)", "SKEW, no pilots", "GAIN, no pilots",
                 "SKEW, pilots", "GAIN, pilots", "k_0 / k_1, x", "S_0 / S_1 of U"], rows))
    print(f"({TRUE_TX}; {PILOT_COUNT} pilots from symbol {PILOT_FIRST}, every {PILOT_SPACING})",
          flush=True)
    print(flush=True)


def receiver_skew(pool, seeds):
    print("(c) Receiver skew of a quarter sample, ideal transmitter", flush=True)
    settings = ((0, 0), (2, 64), (4, 64), (2, 128), (2, 255))
    jobs = []
    labels = []
    for carrier, freq in (OFFSETS[0], OFFSETS[3]):
        for rx_passes, rx_step in settings:
            jobs.append(dict(channel=dict(rx_skew=(0.125, 0.125), freq=freq),
                             passes=rx_passes + 4, rx_passes=rx_passes, rx_step=rx_step))
            labels.append((carrier, rx_passes, rx_step))
    rows = []
    for (carrier, rx_passes, rx_step), results in zip(labels, run_group(pool, jobs, seeds)):
        skew, gain, _, _ = summarize(results, {})
        rows.append([carrier, rx_passes, rx_step, rx_passes + 4,
                     pair(mean_of(results, "rx_skew"), 1), pair(skew, 1), pair(gain, 0),
                     f"{mean_of(results, 'error_rms'):.1f}"])
    print(table(["carrier", "RX_PASSES", "RX_STEP", "passes", "rx stage skew (128 / 128)",
                 "SKEW", "GAIN", "error rms"], rows))
    print(flush=True)


def separation_jobs(freq, degrees, rx_passes, rx_step, mu_step=32):
    """A receiver-only and a transmitter-only run at one carrier, rotation and setting."""
    angle = math.radians(degrees)
    common = dict(taps=inverse_rotation_taps(angle, SAMPLE_SCALE), passes=rx_passes + 4,
                  rx_passes=rx_passes, rx_step=rx_step, mu_step=mu_step)
    channel = dict(freq=freq, rotation=angle)
    return [dict(common, channel=dict(channel, rx_skew=QUARTER_SAMPLE)),
            dict(common, channel=dict(channel, **TX))]


def leak_figures(receiver, transmitter):
    """Leak of the receiver-only runs and the error of the transmitter-only runs.

    The receiver's part of the snapshot turns with twice the carrier phase, so at another
    starting phase the leaked SKEW is a projection of (SKEW, RSLOPE), never longer.
    """
    true_skew, _ = true_values(TX)
    leak = mean_of(receiver, "skew")
    rslope = mean_of(receiver, "rslope")
    any_phase = np.hypot(leak, rslope)
    reference = np.array([r["skew"] for r in transmitter], dtype=float)
    worst = np.abs(reference - true_skew).max()
    inside = any_phase.max() <= LEAK_BOUND and worst <= LEAK_BOUND
    return dict(leak=leak, rslope=rslope, any_phase=any_phase, gain=mean_of(receiver, "gain"),
                rms=mean_of(receiver, "error_rms"), worst=worst, inside="yes" if inside else "no")


def circle_fit(skew, rslope):
    """Transmitter skew from runs at several carrier phases, or None when they coincide.

    The receiver's part turns with twice the carrier phase, so every run lies on a
    circle around (transmitter skew, 0): SKEW^2 + RSLOPE^2 = 2 t SKEW + const.
    """
    skew = np.asarray(skew, dtype=float)
    spread = skew - skew.mean()
    if not spread.any():
        return None
    radius = skew ** 2 + np.asarray(rslope, dtype=float) ** 2
    return float(np.dot(spread, radius - radius.mean()) / (2 * np.dot(spread, spread)))


def separation(pool, seeds):
    print("Receiver skew of a quarter sample against carrier offset and polarization "
          "rotation, 64-QAM", flush=True)
    offsets = dict(SEPARATION_OFFSETS)
    within = f"within {LEAK_BOUND}"

    # Collect the carrier sweep, the rotation sweep and the other settings
    cases = []
    for carrier, _ in SEPARATION_OFFSETS:
        for rx_passes, rx_step in SEPARATION_SETTINGS:
            cases.append((carrier, 0, rx_passes, rx_step, 32))
    for carrier in MIXING_OFFSETS:
        for degrees in MIXING_DEGREES[1:]:
            for rx_passes, rx_step in SEPARATION_SETTINGS:
                cases.append((carrier, degrees, rx_passes, rx_step, 32))
    for carrier in EDGE_OFFSETS:
        for rx_passes, rx_step, mu_step in EDGE_SETTINGS:
            cases.append((carrier, 0, rx_passes, rx_step, mu_step))
    jobs = []
    for carrier, degrees, rx_passes, rx_step, mu_step in cases:
        jobs += separation_jobs(offsets[carrier], degrees, rx_passes, rx_step, mu_step)
    groups = run_group(pool, jobs, seeds)
    figures = {case: leak_figures(groups[2 * index], groups[2 * index + 1])
               for index, case in enumerate(cases)}

    # Carrier sweep without rotation
    rows = []
    for carrier, _ in SEPARATION_OFFSETS:
        for rx_passes, rx_step in SEPARATION_SETTINGS:
            entry = figures[(carrier, 0, rx_passes, rx_step, 32)]
            rows.append([carrier, f"{rx_passes} / {rx_step}", pair(entry["leak"], 1),
                         pair(entry["rslope"], 1), pair(entry["any_phase"], 1),
                         pair(entry["gain"], 0), f"{entry['rms']:.1f}", f"{entry['worst']:.1f}",
                         entry["inside"]])
    print(table(["carrier", "RX_PASSES / RX_STEP", "leaked SKEW", "leaked RSLOPE", "any phase",
                 "leaked GAIN", "error rms", "transmitter error", within], rows))
    print(f"(receiver only: true 0; transmitter only: {TRUE_TX})", flush=True)
    print(flush=True)

    # Rotation sweep
    print("Leaked SKEW under a polarization rotation, starting taps loaded with the inverse",
          flush=True)
    rows = []
    for carrier in MIXING_OFFSETS:
        for degrees in MIXING_DEGREES:
            entries = [figures[(carrier, degrees, rx_passes, rx_step, 32)]
                       for rx_passes, rx_step in SEPARATION_SETTINGS]
            last = entries[-1]
            rows.append([carrier, degrees] + [pair(entry["leak"], 1) for entry in entries]
                        + [pair(last["any_phase"], 1), f"{last['worst']:.1f}", last["inside"]])
    print(table(["carrier", "rotation (degrees)"]
                + [f"SKEW, {rx_passes} / {rx_step}" for rx_passes, rx_step in SEPARATION_SETTINGS]
                + ["any phase", "transmitter error", within], rows))
    print("(leaked SKEW at each setting; the last three columns for 2 / 128)", flush=True)
    print(flush=True)

    # Other settings between 2 pi/4096 and 2 pi/1024
    print("Other receiver-side settings between 2 pi/4096 and 2 pi/1024", flush=True)
    rows = []
    for carrier in EDGE_OFFSETS:
        for rx_passes, rx_step, mu_step in EDGE_SETTINGS:
            entry = figures[(carrier, 0, rx_passes, rx_step, mu_step)]
            rows.append([carrier, f"{rx_passes} / {rx_step}", mu_step, pair(entry["leak"], 1),
                         pair(entry["any_phase"], 1), f"{entry['worst']:.1f}", entry["inside"]])
    print(table(["carrier", "RX_PASSES / RX_STEP", "MU_STEP", "leaked SKEW", "any phase",
                 "transmitter error", within], rows))
    print(flush=True)
    carrier_phase_fit(pool, seeds)


def carrier_phase_fit(pool, seeds):
    offsets = dict(SEPARATION_OFFSETS)

    # Sweep the starting carrier phase with both impairments and with the transmitter alone
    print("Starting carrier phase, transmitter and receiver skew, 4 passes, RX_PASSES 0, "
          "KP 1 / KF 7", flush=True)
    jobs = []
    for carrier in PHASE_OFFSETS:
        for degrees in PHASE_DEGREES:
            channel = dict(TX, freq=offsets[carrier], phase=math.radians(degrees))
            common = dict(passes=4, kp=1, kf=7, count_errors=True)
            jobs.append(dict(common, channel=dict(channel, rx_skew=QUARTER_SAMPLE)))
            jobs.append(dict(common, channel=channel))
    groups = run_group(pool, jobs, seeds)
    rows = []
    phase_runs = {}
    index = 0
    for carrier in PHASE_OFFSETS:
        for degrees in PHASE_DEGREES:
            both, transmitter = [[r for r in group if r["errors"][-1] < LOCKED_WRONG]
                                 for group in groups[2 * index:2 * index + 2]]
            phase_runs[(carrier, degrees)] = [r if r["errors"][-1] < LOCKED_WRONG else None
                                              for r in groups[2 * index]]
            index += 1
            rows.append([carrier, degrees,
                         pair(mean_of(both, "skew"), 1) if both else "",
                         pair(mean_of(both, "rslope"), 1) if both else "",
                         pair(mean_of(transmitter, "rslope"), 1) if transmitter else "",
                         f"{mean_of(both, 'error_rms'):.1f}" if both else "",
                         f"{len(both)} / {len(transmitter)} of {len(seeds)}"])
    print(table(["carrier", "phase (degrees)", "SKEW", "RSLOPE", "RSLOPE, transmitter only",
                 "error rms", "runs locked"], rows))
    print(f"(means of the locked runs; receiver skew 128 / 128, {TRUE_TX})", flush=True)
    print(flush=True)

    # Fit the circle per seed over the locked runs of the chosen phases
    print("Transmitter skew fitted from several runs of one seed at different carrier phases",
          flush=True)
    true_skew, _ = true_values(TX)
    rows = []
    for carrier in PHASE_OFFSETS:
        for name, chosen in FIT_PHASES:
            estimates = []
            for seed_index in range(len(seeds)):
                runs = [phase_runs[(carrier, degrees)][seed_index] for degrees in chosen]
                runs = [r for r in runs if r is not None]
                if len(runs) < 2:
                    continue
                fits = [circle_fit([r["skew"][pol] for r in runs], [r["rslope"][pol] for r in runs])
                        for pol in range(2)]
                if None not in fits:
                    estimates.append(fits)
            if estimates:
                estimates = np.array(estimates)
                worst = np.abs(estimates - true_skew).max()
                rows.append([carrier, name, f"{len(estimates)} of {len(seeds)}",
                             pair(estimates.mean(0), 1), f"{worst:.1f}"])
            else:
                rows.append([carrier, name, f"0 of {len(seeds)}", "", ""])
    print(table(["carrier", "phases (degrees)", "seeds fitted", "fitted transmitter skew",
                 "worst error"], rows))
    print(f"({TRUE_TX})", flush=True)
    print(flush=True)


def receiver_convergence(pool, seeds):
    print("Receiver-side convergence, offset 2 pi/512, every pass linear", flush=True)
    passes = 6
    jobs = []
    labels = []
    for name, skew in (("none", 0.0), ("0.05 / -0.05", 0.05)):
        for rx_step in (32, 64, 128, 255):
            jobs.append(dict(channel=dict(rx_skew=(skew, -skew), freq=FAST_OFFSET),
                             passes=passes, rx_passes=passes, rx_step=rx_step))
            labels.append((name, rx_step))
    rows = []
    for (name, rx_step), results in zip(labels, run_group(pool, jobs, seeds)):
        rows.append([name, rx_step, " / ".join(f"{value:.1f}" for value in
                                               mean_of(results, "pass_rms"))])
    print(table(["rx skew", "RX_STEP", "error rms, passes 0 to 5"], rows))
    print(flush=True)


def pass_wrap(pool, seeds):
    print("(d) Pass-to-pass wrap, 0.01 rad a symbol, 64-QAM", flush=True)
    channel = dict(TX, freq=0.01)
    jobs = [dict(channel=channel, passes=4, rewind=True, count_errors=True),
            dict(channel=channel, passes=4, rewind=False, count_errors=True)]
    rows = []
    for rewind, results in zip((True, False), run_group(pool, jobs, seeds)):
        errors = np.array([r["errors"] for r in results], dtype=float).mean(0)
        skew, gain, _, _ = summarize(results, TX)
        rows.append(["rewound (specified)" if rewind else "carried on",
                     " / ".join(f"{value:.0f}" for value in errors), pair(skew, 1), pair(gain, 0)])
    print(table(["derotation at pass start", "wrong decisions, passes 0 to 3", "SKEW", "GAIN"],
                rows))
    print(f"({TRUE_TX})", flush=True)
    print(flush=True)


def starting_taps(pool, seeds):
    print("(e) Polarization rotated by 30 degrees, 64-QAM", flush=True)
    angle = math.radians(30)
    jobs = []
    labels = []
    for amplitude in (1.0, SAMPLE_SCALE):
        channel = dict(TX, rotation=angle, amplitude=amplitude)
        for label, taps in (("identity", inverse_rotation_taps(0.0, amplitude)),
                            ("loaded inverse", inverse_rotation_taps(angle, amplitude))):
            jobs.append(dict(channel=channel, taps=taps, count_errors=True))
            labels.append((amplitude, label))
    rows = []
    for (amplitude, label), results in zip(labels, run_group(pool, jobs, seeds)):
        skew, gain, _, _ = summarize(results, TX)
        errors = np.array([r["errors"] for r in results], dtype=float).mean(0)
        rows.append([f"{amplitude:g}", label, f"{errors[0]:.0f}", f"{errors[-1]:.0f}",
                     f"{mean_of(results, 'error_rms'):.1f}", pair(skew, 1), pair(gain, 0)])
    print(table(["sample scale", "starting taps", "wrong decisions, pass 0", "last pass",
                 "error rms", "SKEW", "GAIN"], rows))
    print(f"({TRUE_TX})", flush=True)
    print(flush=True)


def formats(pool, seeds):
    print("(f) Formats and step size, transmitter only, static carrier", flush=True)
    jobs = []
    labels = []
    for fmt, snr_db, steps in ((0, 14, (32, 96)), (1, 22, (32, 96)), (2, 32, (32, 96, 255))):
        for mu_step in steps:
            jobs.append(dict(channel=dict(TX, snr_db=snr_db), fmt=fmt, mu_step=mu_step))
            labels.append((fmt, snr_db, mu_step))
    rows = []
    names = {0: "QPSK", 1: "16-QAM", 2: "64-QAM"}
    for (fmt, snr_db, mu_step), results in zip(labels, run_group(pool, jobs, seeds)):
        skew, gain, _, _ = summarize(results, TX)
        rows.append([names[fmt], snr_db, mu_step, pair(skew, 1), pair(gain, 0),
                     f"{mean_of(results, 'error_rms'):.1f}"])
    print(table(["format", "SNR dB", "MU_STEP", "SKEW", "GAIN", "error rms"], rows))
    print(f"({TRUE_TX})", flush=True)
    print(flush=True)


def rolloff(pool, seeds):
    print("(g) Pulse roll-off, transmitter only, static carrier", flush=True)
    values = (0.1, 0.2, 0.3, 0.5, 1.0)
    jobs = [dict(channel=dict(TX, rolloff=value)) for value in values]
    rows = []
    for value, results in zip(values, run_group(pool, jobs, seeds)):
        skew, gain, _, _ = summarize(results, TX)
        rows.append([f"{value:g}", pair(skew, 1), pair(gain, 0)])
    print(table(["roll-off", "SKEW", "GAIN"], rows))
    print(f"({TRUE_TX})", flush=True)
    print(flush=True)


def lock_job(fmt, channel, kp=2, kf=8, freq_error=0.0, taps=None, pilots=False, rx_passes=0,
             rx_step=0):
    job = dict(fmt=fmt, channel=dict(TX, **channel), passes=rx_passes + 4, kp=kp, kf=kf,
               mu_step=LOCK_MU_STEP[fmt], freq_error=freq_error, pilots=pilots,
               rx_passes=rx_passes, rx_step=rx_step, lock=True)
    if taps is not None:
        job["taps"] = taps
    return job


def lock_reference(job):
    """The same burst from phase 0, FREQ_INIT right, KP 1 / KF 7 and taps that undo the
    rotation.
    """
    channel = dict(job["channel"], phase=0.0)
    taps = inverse_rotation_taps(channel.get("rotation", 0.0), SAMPLE_SCALE)
    return dict(job, channel=channel, kp=1, kf=7, freq_error=0.0, taps=taps)


def reference_key(job):
    """The reference run's burst: format, pilots and channel with the carrier phase at 0."""
    return (job["fmt"], job["pilots"], tuple(sorted(dict(job["channel"], phase=0.0).items())))


def span(values):
    if not values:
        return ""
    return f"{min(values)} to {max(values)}" if min(values) < max(values) else str(values[0])


def estimate_errors(result, pilots):
    """Worst SKEW and GAIN error of a run.

    With pilots the reference has turned the snapshot into the frame of the symbols sent.
    Without them a quarter turn flips the signs, so the sizes are compared, each output
    against the polarization that the decisions found on it.
    """
    true_skew, true_gain = true_values(TX)
    skew = np.array(result["skew"], dtype=float)
    gain = np.array(result["gain"], dtype=float)
    if pilots:
        return np.abs(skew - true_skew).max(), np.abs(gain - true_gain).max()
    order = [p ^ result["exchange"] for p in range(2)]
    return (np.abs(np.abs(skew) - np.abs(np.array(true_skew)[order])).max(),
            np.abs(np.abs(gain) - np.abs(np.array(true_gain)[order])).max())


def lock_row(label, job, results, references):
    """Ground truth, lock measure and estimate errors of one row's runs."""
    runs = []
    for result, reference in zip(results, references):
        skew_error, gain_error = estimate_errors(result, job["pilots"])
        allowed = [LOCK_REFERENCE_FACTOR * count + LOCK_SPARE for count in reference["wrong"]]
        held = [result["wrong"][p] <= allowed[p] for p in range(2)]
        measure = [int(value) for value in result["measure"][-1]]
        pass_sum = [int(value) for value in result["pass_sum"][-1]]
        runs.append(dict(
            label=label, format=job["fmt"], pilots=job["pilots"],
            reference_wrong=max(reference["wrong"]),
            passes=[int(value) for value in result["measure"].max(axis=1)],
            held=held, locked=all(held), measure=measure, worst=max(measure),
            pass_sum=max(pass_sum),
            skew_error=float(skew_error), gain_error=float(gain_error),
            phase_rms=max(result["phase_rms"]), wrong=result["wrong"],
            full_match=0 < result["match"][2] == result["match"][0] == result["match"][1],
            error_rms=result["error_rms"]))
    return runs


def lock_cells(runs):
    locked = [run["worst"] for run in runs if run["locked"]]
    unlocked = [run["worst"] for run in runs if not run["locked"]]
    over = sum(run["locked"] and run["worst"] >= LOCK_THRESHOLD for run in runs)
    under = sum(not run["locked"] and run["worst"] < LOCK_THRESHOLD for run in runs)
    cells = [len(runs), len(locked), span(locked), span(unlocked), f"{over} / {under}"]
    for accepted in (True, False):
        chosen = [run for run in runs if (run["worst"] < LOCK_THRESHOLD) == accepted]
        cells.append(f"{max(run['skew_error'] for run in chosen):.0f} / "
                     f"{max(run['gain_error'] for run in chosen):.0f}" if chosen else "")
    over = sum(run["locked"] and run["pass_sum"] >= PASS_SUM_THRESHOLD for run in runs)
    under = sum(not run["locked"] and run["pass_sum"] < PASS_SUM_THRESHOLD for run in runs)
    cells.append(f"{over} / {under}")
    return cells


LOCK_COLUMNS = ["runs", "locked", "E, locked", "E, unlocked", "misjudged",
                "errors under T", "errors over T", "pass sum misjudged"]


def lock_measure_study(pool, seeds):
    seeds = list(range(1, LOCK_SEED_FACTOR * len(seeds) + 1))
    print(f"Lock measure, transmitter only, 4 passes, {len(seeds)} seeds a row, "
          f"T = {LOCK_THRESHOLD}", flush=True)
    offsets = dict(LOCK_OFFSETS)

    # Collect the rows of every group
    groups = []
    rows = []
    for fmt in FORMAT_NAMES:
        for kp, kf in LOCK_LOOPS:
            for degrees in LOCK_PHASES:
                job = lock_job(fmt, dict(phase=math.radians(degrees)), kp, kf)
                rows.append(([FORMAT_NAMES[fmt], f"{kp} / {kf}", degrees], job))
    groups.append(("Static carrier phase", ["format", "KP / KF", "phase (degrees)"], rows,
                   "study"))
    rows = []
    for fmt in FORMAT_NAMES:
        for kp, kf in LOCK_LOOPS:
            for carrier, freq in LOCK_OFFSETS:
                for name, error in LOCK_FREQ_ERRORS:
                    job = lock_job(fmt, dict(freq=freq), kp, kf, freq_error=-error)
                    rows.append(([FORMAT_NAMES[fmt], f"{kp} / {kf}", carrier, name], job))
    groups.append(("Carrier offset", ["format", "KP / KF", "carrier", "FREQ_INIT"], rows,
                   "study"))
    rows = []
    for fmt in FORMAT_NAMES:
        for degrees in LOCK_ROTATIONS:
            angle = math.radians(degrees)
            for name, taps_angle in (("inverse", angle), ("identity", 0.0)):
                if degrees == 0 and name == "identity":
                    continue
                job = lock_job(fmt, dict(rotation=angle, freq=offsets["2 pi/512"]),
                               taps=inverse_rotation_taps(taps_angle, SAMPLE_SCALE))
                rows.append(([FORMAT_NAMES[fmt], degrees, name], job))
    groups.append(("Polarization rotation, carrier 2 pi/512",
                   ["format", "rotation (degrees)", "starting taps"], rows, "study"))
    rows = []
    for fmt in FORMAT_NAMES:
        for degrees in LOCK_PILOT_PHASES:
            job = lock_job(fmt, dict(phase=math.radians(degrees)), pilots=True)
            rows.append(([FORMAT_NAMES[fmt], degrees], job))
    groups.append((f"Static carrier phase with {PILOT_COUNT} pilots, KP 2 / KF 8",
                   ["format", "phase (degrees)"], rows, "study"))
    rows = []
    for fmt, levels in LOCK_NOISE:
        for snr_db in levels:
            for name, channel, error in (
                    ("phase 0", dict(), 0.0), ("phase 30", dict(phase=math.radians(30)), 0.0),
                    ("FREQ_INIT low by 2 pi/512", dict(freq=offsets["2 pi/512"]),
                     offsets["2 pi/512"])):
                job = lock_job(fmt, dict(channel, snr_db=snr_db), freq_error=-error)
                rows.append(([FORMAT_NAMES[fmt], snr_db, name], job))
    groups.append(("SNR, KP 2 / KF 8", ["format", "SNR dB", "start"], rows, "noise"))
    rows = []
    for fmt in FORMAT_NAMES:
        for name, skew in (("0.05 / -0.05", RX_SKEW), ("0.125 / 0.125", QUARTER_SAMPLE)):
            for carrier, freq in (("static", 0.0), LOCK_OFFSETS[1]):
                for rx_passes, rx_step in ((0, 0), (2, 128)):
                    job = lock_job(fmt, dict(rx_skew=skew, freq=freq), rx_passes=rx_passes,
                                   rx_step=rx_step)
                    rows.append(([FORMAT_NAMES[fmt], name, carrier,
                                  f"{rx_passes} / {rx_step}"], job))
    groups.append(("Receiver skew, KP 2 / KF 8, 4 passes after the linear ones",
                   ["format", "rx skew", "carrier", "RX_PASSES / RX_STEP"], rows, "receiver"))

    # Run every row and each burst's reference once
    jobs = [job for _, _, rows, _ in groups for _, job in rows]
    references = {}
    for job in jobs:
        references.setdefault(reference_key(job), lock_reference(job))
    keys = list(references)
    results = run_group(pool, jobs + [references[key] for key in keys], seeds,
                        progress="lock")
    reference_runs = dict(zip(keys, results[len(jobs):]))
    index = 0
    study_runs = []
    noise_rows = []
    for title, header, rows, kind in groups:
        printed = []
        reference_wrong = 0
        for cells, job in rows:
            runs = lock_row(", ".join(str(cell) for cell in cells), job, results[index],
                            reference_runs[reference_key(job)])
            index += 1
            printed.append(cells + lock_cells(runs))
            reference_wrong = max([reference_wrong] + [r["reference_wrong"] for r in runs])
            if kind == "noise":
                noise_rows.append((cells, runs))
            elif kind == "study":
                study_runs += runs
        print(title, flush=True)
        print(table(header + LOCK_COLUMNS, printed))
        print(f"(reference runs: up to {reference_wrong} wrong decisions an output)", flush=True)
        print(flush=True)
    print(f"(E is max(E_0, E_1) of the last pass, each the largest {LOCK_BLOCK}-symbol block; "
          f"misjudged: locked runs at or over T / unlocked runs under T; errors: worst "
          f"SKEW / GAIN error, {TRUE_TX}; pass sum misjudged: the same for the sum over the "
          f"pass against {PASS_SUM_THRESHOLD})", flush=True)
    print(flush=True)
    lock_summary(study_runs, noise_rows)


def lock_summary(runs, noise_rows):
    # Margin at T over the runs at the study's SNR, for the block maximum and the pass sum
    print(f"Runs at {SNR_DB} dB SNR: {len(runs)}, reference runs with up to "
          f"{max(r['reference_wrong'] for r in runs)} wrong decisions an output", flush=True)
    measures = (("block maximum", "worst", LOCK_THRESHOLD, LOCK_CANDIDATES),
                ("pass sum", "pass_sum", PASS_SUM_THRESHOLD, PASS_SUM_CANDIDATES))
    rows = []
    for measure, key, threshold, _ in measures:
        for name, chosen in (("all formats", runs),
                             ("16-QAM and 64-QAM", [r for r in runs if r["format"] > 0]),
                             ("QPSK", [r for r in runs if r["format"] == 0])):
            locked = [r[key] for r in chosen if r["locked"]]
            unlocked = [r[key] for r in chosen if not r["locked"]]
            under = [value for value in locked if value < threshold]
            over = [value for value in unlocked if value >= threshold]
            rows.append([measure, threshold, name, len(chosen), len(locked), max(locked),
                         min(unlocked), max(under) if under else "", min(over) if over else ""])
    print(table(["measure", "T", "formats", "runs", "locked", "largest locked",
                 "smallest unlocked", "largest locked under T", "smallest unlocked over T"],
                rows))
    print(flush=True)

    # Misjudged runs at other thresholds
    rows = []
    for measure, key, _, candidates in measures:
        for threshold in candidates:
            row = [measure, threshold]
            for chosen in (runs, [r for r in runs if r["format"] > 0]):
                over = sum(r["locked"] and r[key] >= threshold for r in chosen)
                under = sum(not r["locked"] and r[key] < threshold for r in chosen)
                row.append(f"{over} / {under}")
            rows.append(row)
    print(table(["measure", "T", "misjudged, all formats", "misjudged, 16-QAM and 64-QAM"],
                rows))
    print("(locked runs at or over T / unlocked runs under T)", flush=True)
    print(flush=True)

    # List the runs that T misjudges, with E of every pass
    print(f"Runs misjudged at T = {LOCK_THRESHOLD}, max(E_0, E_1) of passes 0 to 3:",
          flush=True)
    misjudged = {}
    for r in runs:
        if r["locked"] != (r["worst"] < LOCK_THRESHOLD):
            misjudged.setdefault((r["label"], r["locked"]), []).append(r)
    for (label, locked), chosen in misjudged.items():
        passes = np.array([r["passes"] for r in chosen])
        print(f"  {label}: {len(chosen)} {'locked' if locked else 'unlocked'}, wrong up to "
              f"{max(max(r['wrong']) for r in chosen)}, E "
              + " / ".join(span(list(column)) for column in passes.T), flush=True)
    print(flush=True)

    # Estimate errors by band of E
    bands = LOCK_BANDS
    rows = []
    for name, formats in (("16-QAM and 64-QAM", (1, 2)), ("QPSK", (0,))):
        for low, high in zip(bands, bands[1:]):
            chosen = [r for r in runs if r["format"] in formats and low <= r["worst"] < high]
            row = [name, f"{low} to {high - 1}", len(chosen), sum(r["locked"] for r in chosen)]
            for locked in (True, False):
                group = [r for r in chosen if r["locked"] == locked]
                row.append(f"{max(r['skew_error'] for r in group):.0f} / "
                           f"{max(r['gain_error'] for r in group):.0f}" if group else "")
            rows.append(row)
    print(table(["formats", "E", "runs", "locked", "worst errors, locked",
                 "worst errors, unlocked"], rows))
    print(flush=True)

    # Accepted runs by the pass before the last
    rows = []
    for name, earlier in (("under T", False), ("at or over T", True)):
        chosen = [r for r in runs if r["worst"] < LOCK_THRESHOLD
                  and (r["passes"][-2] >= LOCK_THRESHOLD) == earlier]
        quadrature = [r for r in chosen if r["format"] > 0]
        rows.append([name, len(chosen), sum(r["locked"] for r in chosen)]
                    + [f"{max(r['skew_error'] for r in group):.0f} / "
                       f"{max(r['gain_error'] for r in group):.0f}" if group else ""
                       for group in (chosen, quadrature)])
    print(table(["E of pass 2", "runs under T", "locked", "worst errors",
                 "worst errors, 16-QAM and 64-QAM"], rows))
    print(flush=True)

    # One output locked and the other not
    split = [r for r in runs if r["held"][0] != r["held"][1]]
    straddle = [r for r in runs if min(r["measure"]) < LOCK_THRESHOLD <= max(r["measure"])]
    mean_missed = [r for r in runs if not r["locked"] and sum(r["measure"]) / 2 < LOCK_THRESHOLD
                   <= r["worst"]]
    print(f"Runs with one output locked and the other not: {len(split)}", flush=True)
    for r in split:
        held, other = (0, 1) if r["held"][0] else (1, 0)
        print(f"  {r['label']}: E {r['measure'][held]} locked, {r['measure'][other]} "
              f"unlocked ({r['wrong'][other]} wrong)", flush=True)
    print(f"Runs with one E under T and the other at or over T: {len(straddle)}", flush=True)
    print(f"Unlocked runs that the mean of E_0 and E_1 would pass: {len(mean_missed)}",
          flush=True)

    # Locked by the decisions, but over T
    late = [r for r in runs if r["locked"] and r["worst"] >= LOCK_THRESHOLD]
    if late:
        print(f"Locked runs at or over T: {len(late)}, formats "
              + ", ".join(sorted({FORMAT_NAMES[r['format']] for r in late}))
              + f"; rms phase error {min(r['phase_rms'] for r in late):.1f} to "
              f"{max(r['phase_rms'] for r in late):.1f} degrees", flush=True)
    calm = [r["phase_rms"] for r in runs if r["locked"] and r["worst"] < LOCK_THRESHOLD]
    print(f"Locked runs under T: rms phase error up to {max(calm):.1f} degrees", flush=True)

    # Pilots that matched in full
    unlocked = [r for r in runs if not r["locked"] and r["pilots"]]
    print(f"Unlocked runs with pilots and every pilot matched (S_0 = S_1 = U): "
          f"{sum(r['full_match'] for r in unlocked)} of {len(unlocked)}", flush=True)
    print(flush=True)

    # Locked and unlocked figures against the noise
    rows = []
    for snr_cells in dict.fromkeys((cells[0], cells[1]) for cells, _ in noise_rows):
        chosen = [r for cells, group in noise_rows if (cells[0], cells[1]) == snr_cells
                  for r in group]
        locked = [r for r in chosen if r["locked"]]
        rms = np.mean([r["error_rms"] for r in locked])
        row = list(snr_cells) + [f"{rms:.1f}"]
        for key in ("worst", "pass_sum"):
            unlocked = [r[key] for r in chosen if not r["locked"]]
            row += [f"{np.mean([r[key] for r in locked]) / rms:.0f}",
                    max(r[key] for r in locked), min(unlocked) if unlocked else ""]
        rows.append(row)
    print(table(["format", "SNR dB", "error rms", "E / error rms", "largest locked E",
                 "smallest unlocked E", "sum / error rms", "largest locked sum",
                 "smallest unlocked sum"], rows))
    print("(all starts of each SNR; E / error rms and sum / error rms are means over the "
          "locked runs)", flush=True)
    print(flush=True)

STUDIES = {
    "accuracy": accuracy,
    "rotation": snapshot_rotation,
    "acquire": acquisition,
    "quarter": quarter_turn,
    "receiver": receiver_skew,
    "converge": receiver_convergence,
    "separation": separation,
    "wrap": pass_wrap,
    "taps": starting_taps,
    "formats": formats,
    "rolloff": rolloff,
    "lock": lock_measure_study,
}


def main():
    parser = argparse.ArgumentParser(description="Run the estimator accuracy study.")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("studies", nargs="*", help="any of " + ", ".join(STUDIES))
    args = parser.parse_args()
    unknown = [name for name in args.studies if name not in STUDIES]
    if unknown:
        parser.error("unknown study " + ", ".join(unknown))
    seeds = list(range(1, args.seeds + 1))
    start = time.perf_counter()
    with Pool(args.jobs) as pool:
        for name in args.studies or STUDIES:
            STUDIES[name](pool, seeds)
            print(f"[{name} done at {time.perf_counter() - start:.0f} s]", flush=True)
            print(flush=True)


if __name__ == "__main__":
    main()
