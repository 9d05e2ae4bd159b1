#!/usr/bin/env python3
"""Floorplan check against damaged layouts."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def turn_macro(text):
    """Turn the capture buffer so that its pins face west."""
    return re.sub(r"(- \S+ fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \)) FN", r"\1 N", text, count=1)


def move_stream_pin(text):
    """Move the stream valid pin to the south edge."""
    def south(match):
        return match.group(1) + "( %s 0 )" % match.group(2)
    return re.sub(r"(- smp_valid \+ NET smp_valid.*?\+ (?:FIXED|PLACED|FIRM) )\( (-?\d+) -?\d+ \)", south, text,
                  count=1, flags=re.S)


def break_chain(text):
    """Cut a scan input off its chain."""
    return re.sub(r"\( ([^ ()]+) SI \) ", "", text, count=1)


def register_scan_enable(text):
    """Drive a scan enable net from a register instead of its buffer."""
    flop = re.search(r"- (\S+) SDF\w+ \+", text).group(1)
    net = re.search(r"- (\S+) \( PIN scan_en \)", text).group(1)
    pattern = re.compile(r"(- \S+ )\( (\S+) (Y) \)((?:(?! ;).)*?\( \S+ SE \))", re.S)
    return pattern.sub(lambda m: m.group(1) + "( %s QN )" % flop + m.group(4), text, count=1), flop, net


def drop_hold_strip(text):
    """Remove the hold buffer strip beside one macro."""
    return re.sub(r"\s*- PLACEMENT \+ SOFT \+ COMPONENT \S+ RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;", "", text, count=1)


def raise_pin_layer(text):
    """Put a control pin on a layer above the partition's routing."""
    return re.sub(r"(- ctl_valid \+ NET ctl_valid.*?\+ LAYER )M\d", r"\1M7", text, count=1, flags=re.S)


CASES = [
    ("macro turned away from its logic", turn_macro, "macro"),
    ("stream pin on the south edge", move_stream_pin, "pin smp_valid"),
    ("scan chain cut", break_chain, "chain"),
    ("register on a scan enable net", lambda text: register_scan_enable(text)[0], "scan enable"),
    ("hold buffer strip missing", drop_hold_strip, "hold buffer strip"),
    ("pin above the top routing layer", raise_pin_layer, "outside M2 to M6"),
]


def run_check(def_file, level, stage):
    result = subprocess.run([sys.executable, CHECK, "--level", level, "--stage", stage, "--def", def_file],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a placed partition that passes")
    parser.add_argument("--level", default="anadyr_chan")
    parser.add_argument("--stage", default="place", choices=["global", "place"])
    args = parser.parse_args()

    passed = failed = 0
    if not os.path.exists(args.def_file):
        print("no layout at %s: the test cannot run" % args.def_file)
        print("0 passed, 1 failed")
        return 1
    text = open(args.def_file).read()

    print("intact layout: expecting PASS")
    code, output = run_check(args.def_file, args.level, args.stage)
    if code == 0:
        passed += 1
    else:
        failed += 1
        print(output)
        print("  miss: the intact layout fails, so the damaged cases below prove less")

    with tempfile.TemporaryDirectory() as folder:
        for name, damage, expected in CASES:
            damaged = damage(text)
            print("%s: expecting a fault about '%s'" % (name, expected))
            if damaged == text:
                print("  miss: the damage could not be applied to this layout")
                failed += 1
                continue
            path = os.path.join(folder, "damaged.def")
            with open(path, "w") as stream:
                stream.write(damaged)
            code, output = run_check(path, args.level, args.stage)
            faults = [line for line in output.splitlines() if line.startswith("fault:")]
            if code != 0 and any(expected in line for line in faults):
                print("  failed as expected: %s" % next(line for line in faults if expected in line))
                passed += 1
            else:
                print("  miss: exit %d, faults %s" % (code, faults[:3]))
                failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
