#!/usr/bin/env python3
"""Equivalence job for a placed netlist."""

import argparse
import glob
import os
import re
import shutil
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
MACROS = ["fakeram_256x128", "fakeregfile_64x64", "fakeram7_64x256"]


def libraries():
    found = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found += sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_%s_%s_SS_nldm_2*.lib*" % (group, vt))))
    return found + [os.path.join(LIB_DIR, macro + ".lib") for macro in MACROS]


def strip_scan_outputs(source, target):
    """Copy a design with its scan outputs made internal wires."""
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.search(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", text)
    if declaration is None:
        sys.exit("no scan_out output in %s" % source)
    wire = "" if re.search(r"\bwire(\s+\[\d+:\d+\])?\s+scan_out\s*;", text) else "wire%s scan_out;" % (declaration.group(1) or "")
    text = text[:declaration.start()] + wire + text[declaration.end():]
    with open(target, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", required=True, help="synthesis folder with reference.v and the stages")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--threads", type=int, default=4)
    # Compare strictly by default. dont_care takes x in the reference as either value, which
    # let the check pass while the receiver-side stage still read two five-entry arrays at
    # three-bit indexes (SV-276); the RTL now guards those reads.
    parser.add_argument("--golden-x", choices=["dont_care", "free"], default="free")
    # The top has a second clock and reset, and its partitions come as a timing view.
    # With two clocks eqcheck wants the control rule off.
    parser.add_argument("--clock", action="append", help="clock port, repeated; default clk")
    parser.add_argument("--reset", action="append", help="reset port and its active value as NAME=VALUE; default rst_n=0")
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty, such as a partition's view")
    args = parser.parse_args()
    clocks = args.clock or ["clk"]
    resets = args.reset or ["rst_n=0"]

    # The checker refuses a path through a link, and inputs in its own folder
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    os.makedirs(inputs, exist_ok=True)
    print("equivalence: netlist %s, golden_x %s" % (args.netlist, args.golden_x))
    strip_scan_outputs(args.netlist, os.path.join(inputs, "netlist.v"))

    # Take the reference that synthesis wrote from the same RTL, with its stages
    synth = os.path.realpath(args.synth)
    strip_scan_outputs(os.path.join(synth, "reference.v"), os.path.join(inputs, "reference.v"))
    shutil.copy(os.path.join(synth, "reference.v.boxes"), os.path.join(inputs, "reference.v.boxes"))
    shutil.copytree(os.path.join(synth, "stages"), os.path.join(inputs, "stages"), dirs_exist_ok=True)
    libs = [os.path.realpath(path) for path in args.liberty] + libraries()

    boxes = "in/reference.v.boxes"
    job = [
        "input_paths:",
        "  - ['in/reference.v', '%s']" % boxes,
        "  - ['in/netlist.v', '%s']" % boxes,
        "verilog_design1_top: '%s'" % args.level,
        "verilog_design2_top: '%s'" % args.level,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in libs),
        "mode: replace",
        "golden_x: %s" % args.golden_x,
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in clocks),
        "reset: {%s}" % ", ".join("%s: %s" % tuple(reset.split("=", 1)) for reset in resets),
        "reset_cycles: 4",
        "unset_registers: chosen_after_reset",
        "constants: {scan_en: 0}",
        "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']",
        "hints: ['in/stages']",
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(clocks) > 1:
        job.append("control_rule: off")
    with open(os.path.join(out, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")
    print("equivalence: job written to %s/job.yaml" % out)


if __name__ == "__main__":
    main()
