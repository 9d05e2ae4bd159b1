#!/usr/bin/env python3
"""Test of check_views.py: an intact hand-off folder of a level must pass,
and each damaged copy must fail with the fault it holds."""

import argparse
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(SCRIPTS, "check_views.py")


def copy_folder(source, target):
    """A copy of the level's folder: small files copied, large ones linked."""
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in os.listdir(source):
        path = os.path.join(source, name)
        if os.path.isfile(path):
            if os.path.getsize(path) > 20e6:
                os.symlink(os.path.abspath(path), os.path.join(target, name))
            else:
                shutil.copy(path, os.path.join(target, name))


def edit(path, pattern, replacement):
    if os.path.islink(path):
        raise SystemExit("test_check_views: %s is linked and cannot be damaged" % path)
    text = open(path).read()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("test_check_views: nothing to damage in %s (%s)" % (path, pattern))
    open(path, "w").write(changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder of one level")
    parser.add_argument("--out", required=True, help="scratch folder")
    args = parser.parse_args()
    if not os.path.isdir(args.folder):
        print("no hand-off folder %s: the test cannot run" % args.folder)
        print("0 passed, 1 failed")
        return 1
    design = os.path.basename(os.path.normpath(args.folder))

    def file(folder, suffix):
        return os.path.join(folder, design + suffix)

    cases = [
        ("intact copy", None, "PASS", lambda f: None),
        ("LEF pin moved by 0.24 um", 1, "LEF", lambda f: edit(
            file(f, ".lef"), r"^(\s*RECT\s+)([\d.]+)", lambda m: m.group(1) + "%g" % (float(m.group(2)) + 0.24))),
        ("LEF die size changed", 1, "size", lambda f: edit(
            file(f, ".lef"), r"^(\s*SIZE\s+[\d.]+\s+BY\s+)([\d.]+)", lambda m: m.group(1) + "%g" % (float(m.group(2)) - 1))),
        ("Liberty at SS with the clock pin's direction turned", 1, "direction", lambda f: edit(
            file(f, "_SS.lib"), r'(pin\("clk"\)\s*\{\s*direction\s*:\s*)input', r"\1output")),
        ("Liberty at FF with a pin renamed", 1, "missing", lambda f: edit(
            file(f, "_FF.lib"), r'pin\("scan_en"\)', 'pin("scan_enable")')),
        ("netlist port turned to an output", 1, "netlist", lambda f: edit(
            file(f, ".v"), r"^(\s*)input(\s+scan_en\s*;)", r"\1output\2")),
        ("SDC that sources a file", 1, "sources", lambda f: edit(
            file(f, "_func.sdc"), r"^(current_design .*)$", r"\1\nsource helper.tcl")),
        ("SDC without the clock", 1, "create_clock", lambda f: edit(
            file(f, "_shift.sdc"), r"^create_clock .*\[get_ports \{clk\}\]\n", "")),
        ("LEF missing", 2, "cannot run", lambda f: os.remove(file(f, ".lef"))),
    ]
    passed = failed = 0
    for title, code, text, damage in cases:
        folder = os.path.join(args.out, design)
        copy_folder(args.folder, folder)
        damage(folder)
        result = subprocess.run([sys.executable, CHECK, "--folder", folder], capture_output=True, text=True)
        lines = result.stdout.splitlines()
        if code is None:
            ok = result.returncode == 0 and lines and lines[-1].startswith(text)
        else:
            ok = result.returncode == code and any(text in line for line in lines if not line.startswith("pass"))
        print("%s: %s" % (title, "as expected" if ok else "MISS"))
        for line in [line for line in lines if line.startswith("FAIL") or "cannot run" in line][:2]:
            print("  %s" % line)
        if ok:
            passed += 1
        else:
            failed += 1
            print("\n".join("  | " + line for line in lines[-12:]))
    shutil.rmtree(os.path.join(args.out, design), ignore_errors=True)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
