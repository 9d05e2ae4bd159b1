"""Run a case from its register-level inputs."""

import argparse
import os
import sys

from .engine import transform
from .formats import (read_hex, unpack_beats, taps_from_words, rx_taps_from_values,
                      tap_words, rx_tap_values, history_image)
from .partition import Partition, Config

INPUT_FILES = ("beats.hex", "taps.hex", "rx_taps.hex", "config.hex")
EXPECT_FILES = {
    "history": ("expect_history.hex", 64),
    "taps": ("expect_taps.hex", 16),
    "rx_taps": ("expect_rx_taps.hex", 4),
    "status": ("expect_status.hex", 8),
    "results": ("expect_results.hex", 8),
}


CONFIG_LINES = 8


def run_registers(beats, taps, rx_taps, config_values):
    """Expected register-level outputs of one run from reset, as lists of integers.

    config_values are CONFIG, STEP, FREQ_INIT, PILOT_CFG and PILOT_0 to PILOT_3.
    The history words and the engine results are the slots as the snapshot port
    returns them, turned by each slot's reference result.
    """
    assert len(config_values) == CONFIG_LINES
    config = Config.from_registers(*config_values)
    partition = Partition(taps_from_words(taps), rx_taps_from_values(rx_taps))
    result = partition.run(unpack_beats(beats), config)
    engine = transform(result.snapshot(result.last_slot))
    return {
        "history": history_image(result.snapshots, config.pass_count),
        "taps": tap_words(result.taps),
        "rx_taps": rx_tap_values(result.rx_taps),
        "status": [result.phase, result.freq, result.ref_result, result.ref_match],
        "results": engine.words(),
    }, result, engine


def run_directory(directory):
    inputs = [read_hex(os.path.join(directory, name)) for name in INPUT_FILES]
    expected, _, _ = run_registers(*inputs)
    return expected


def compare(directory, expected):
    mismatches = []
    for key, (name, _) in EXPECT_FILES.items():
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            mismatches.append(f"{name}: missing")
            continue
        stored = read_hex(path)
        if len(stored) != len(expected[key]):
            mismatches.append(f"{name}: {len(stored)} lines, model gives {len(expected[key])}")
            continue
        for line, (have, want) in enumerate(zip(stored, expected[key])):
            if have != want:
                mismatches.append(f"{name} line {line}: file {have:x}, model {want:x}")
    return mismatches


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on a case directory.")
    parser.add_argument("directories", nargs="+")
    args = parser.parse_args(argv)
    failed = 0
    for directory in args.directories:
        mismatches = compare(directory, run_directory(directory))
        status = "PASS" if not mismatches else "FAIL"
        print(f"{status} {directory}")
        for line in mismatches[:20]:
            print(f"  {line}")
        failed += bool(mismatches)
    print(f"{len(args.directories) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
