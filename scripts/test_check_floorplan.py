#!/usr/bin/env python3
"""Floorplan check against damaged layouts."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def turn_macro(master, orientation):
    """Turn the first instance of a macro from its orientation to R0, or from
    R0 to MY."""
    def damage(text):
        turned = "N" if orientation != "N" else "FN"
        return re.sub(r"(- \S+ %s \+ \w+ \( -?\d+ -?\d+ \)) %s " % (master, orientation), r"\1 %s " % turned, text, count=1)
    return damage


def move_pin_south(name):
    """Move a north pin to the south edge."""
    def damage(text):
        def south(match):
            return match.group(1) + "( %s 0 )" % match.group(2)
        return re.sub(r"(- %s \+ NET %s .*?\+ (?:FIXED|PLACED|FIRM) )\( (-?\d+) -?\d+ \)" % (re.escape(name), re.escape(name)),
                      south, text, count=1, flags=re.S)
    return damage


def pin_location(text, name):
    match = re.search(r"- %s \+ NET .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)" % re.escape(name), text, re.S)
    return match.group(1), match.group(2)


def set_pin_location(text, name, x, y):
    return re.sub(r"(- %s \+ NET .*?\+ (?:FIXED|PLACED|FIRM) )\( -?\d+ -?\d+ \)" % re.escape(name),
                  lambda match: match.group(1) + "( %s %s )" % (x, y), text, count=1, flags=re.S)


def swap_pins(first, second):
    """Swap the places of two pins."""
    def damage(text):
        first_x, first_y = pin_location(text, first)
        second_x, second_y = pin_location(text, second)
        text = set_pin_location(text, first, second_x, second_y)
        return set_pin_location(text, second, first_x, first_y)
    return damage


def shift_pin(name, step):
    """Move a pin along the edge by a step in um."""
    def damage(text):
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x, y = pin_location(text, name)
        return set_pin_location(text, name, int(x) + round(step * units), y)
    return damage


def break_chain(text):
    """Cut a scan input off its chain."""
    return re.sub(r"\( ([^ ()]+) SI \) ", "", text, count=1)


def register_scan_enable(text):
    """Drive a scan enable net from a register instead of its buffer."""
    flop = re.search(r"- (\S+) SDF\w+ \+", text).group(1)
    pattern = re.compile(r"(- \S+ )\( (\S+) (Y) \)((?:(?! ;).)*?\( \S+ SE \))", re.S)
    return pattern.sub(lambda m: m.group(1) + "( %s QN )" % flop + m.group(4), text, count=1)


def drop_hold_strip(text):
    """Remove the hold buffer strip beside one macro."""
    return re.sub(r"\s*- PLACEMENT \+ SOFT \+ COMPONENT \S+ RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;", "", text, count=1)


def raise_pin_layer(name, layer):
    """Put a signal pin on a layer above the level's routing."""
    def damage(text):
        return re.sub(r"(- %s \+ NET %s .*?\+ LAYER )M\d" % (re.escape(name), re.escape(name)), r"\g<1>%s" % layer,
                      text, count=1, flags=re.S)
    return damage


def widen_channel(text):
    """Move the second partition 5 um east, widening the channel west of it."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return re.sub(r"(- u_chan1 anadyr_chan \+ \w+ \( )(-?\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 5 * units),
                  text, count=1)


def make_slvt(text):
    """Swap every LVT standard cell for its SLVT twin."""
    components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.S | re.M)
    swapped = re.sub(r"(- \S+ \w+_ASAP7_75t_)L ", r"\1SL ", components.group(0))
    return text[:components.start()] + swapped + text[components.end():]


def decap_to_logic(text):
    """Count the largest decap cells as logic by naming them buffers."""
    return re.sub(r"(- \S+ )DECAPx10_ASAP7_75t_L ", r"\1BUFx2_ASAP7_75t_L ", text)


def move_wire(source, target):
    """Move the first routed segment on one layer to another."""
    def damage(text):
        return re.sub(r"NEW %s (\( \d+ \d+ \) \( [*\d]+ [*\d]+ \))" % source, r"NEW %s \1" % target, text, count=1)
    return damage


# Each case: title, damage, text expected in a fault, levels, stages
PARTITION = ("anadyr_chan",)
TOP = ("anadyr_eq",)
BOTH = PARTITION + TOP
ANY = ("global", "place", "final")
PLACED = ("global", "place")
FINAL = ("final",)
CASES = [
    ("memory turned away from its logic", turn_macro("fakeram_256x128", "FN"), "macro", PARTITION, ANY),
    ("partition turned", turn_macro("anadyr_chan", "N"), "macro u_chan", TOP, ANY),
    ("stream pin on the south edge", move_pin_south("smp_valid"), "pin smp_valid", PARTITION, ANY),
    ("top stream pin on the south edge", move_pin_south("smp0_valid"), "pin smp0_valid", TOP, ANY),
    ("scan chain cut", break_chain, "chain", BOTH, ANY),
    ("register on a scan enable net", register_scan_enable, "scan enable", BOTH, ANY),
    ("hold buffer strip missing", drop_hold_strip, "hold buffer strip", PARTITION, PLACED),
    ("pin above the top routing layer", raise_pin_layer("ctl_valid", "M7"), "outside M2 to M6", PARTITION, ANY),
    ("top pin above the top routing layer", raise_pin_layer("csr_req", "M8"), "outside M2 to M7", TOP, ANY),
    ("stream bits out of order", swap_pins("smp_data[0]", "smp_data[1]"), "does not follow", PARTITION, ANY),
    ("register port pins out of order", swap_pins("csr_addr[0]", "csr_addr[1]"), "does not follow", TOP, ANY),
    ("top stream pin beside its partition pin", shift_pin("smp3_data[5]", 0.24), "is not above", TOP, ANY),
    ("channel wider than the limit", widen_channel, "channel between", TOP, ANY),
    ("every cell SLVT", make_slvt, "SLVT share", BOTH, ANY),
    ("decap counted as logic", decap_to_logic, "utilization", PARTITION, FINAL),
    ("signal wire above the top routing layer", move_wire("M5", "M7"), "signal wires on M7", PARTITION, FINAL),
    ("signal wire below the lowest routing layer", move_wire("M2", "M1"), "signal wires on M1", BOTH, FINAL),
    ("top signal wire above the top routing layer", move_wire("M5", "M8"), "signal wires on M8", TOP, FINAL),
]


def run_check(def_file, level, stage, lefs):
    command = [sys.executable, CHECK, "--level", level, "--stage", stage, "--def", def_file]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a layout that passes")
    parser.add_argument("--level", default="anadyr_chan")
    parser.add_argument("--stage", default="place", choices=["global", "place", "final"])
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    args = parser.parse_args()

    passed = failed = 0
    if not os.path.exists(args.def_file):
        print("no layout at %s: the test cannot run" % args.def_file)
        print("0 passed, 1 failed")
        return 1
    text = open(args.def_file).read()

    print("intact layout: expecting PASS")
    code, output = run_check(args.def_file, args.level, args.stage, args.lef)
    if code == 0:
        passed += 1
    else:
        failed += 1
        print(output)
        print("  miss: the intact layout fails, so the damaged cases below prove less")

    with tempfile.TemporaryDirectory() as folder:
        for name, damage, expected, levels, stages in CASES:
            if args.level not in levels or args.stage not in stages:
                continue
            print("%s: expecting a fault about '%s'" % (name, expected))
            damaged = damage(text)
            if damaged == text:
                print("  miss: the damage could not be applied to this layout")
                failed += 1
                continue
            path = os.path.join(folder, "damaged.def")
            with open(path, "w") as stream:
                stream.write(damaged)
            code, output = run_check(path, args.level, args.stage, args.lef)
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
