#!/usr/bin/env python3
"""Inputs of the scan shift simulation."""

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
KIT_SUFFIX = "_ASAP7_75t_R"
NETLIST_SUFFIXES = ["_ASAP7_75t_L", "_ASAP7_75t_SL"]
FLOP = re.compile(r"^(SDF|DFF)")


def kit_files(folder):
    paths = [os.path.join(folder, name) for name in KIT_FILES]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        sys.exit("scan_shift: missing cell models: %s" % " ".join(missing))
    return paths


def read_cells(paths):
    """Ports of every kit cell, in header order, with their directions."""
    cells = {}
    module = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
    declaration = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
    for path in paths:
        for match in module.finditer(open(path).read()):
            name, header, body = match.groups()
            ports = [port.strip() for port in (header or "").split(",") if port.strip()]
            directions = {}
            for kind, names in declaration.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            unknown = [port for port in ports if port not in directions]
            if unknown:
                sys.exit("scan_shift: %s in %s: no direction for %s" % (name, path, unknown))
            cells[name] = [(port, directions[port]) for port in ports]
    return cells


def own_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def write_cells(args):
    """Write a module for every threshold flavour of every kit cell, around the kit's model."""
    cells = read_cells(kit_files(args.kit))
    skip = own_modules(args.own)
    lines = ["// ASAP7 cell names of the netlists on the kit's models", "",
             "`timescale 1ns/1ps", ""]
    count = 0
    for kit_name in sorted(cells):
        if not kit_name.endswith(KIT_SUFFIX):
            continue
        base = kit_name[:-len(KIT_SUFFIX)]
        ports = cells[kit_name]
        # Delay flop outputs past the clock edge, so that the depth of a zero-delay clock tree or clock
        # gate cannot decide whether a flop samples its neighbour's old or new value.
        delayed = FLOP.match(base) and args.clock_to_output > 0
        for suffix in NETLIST_SUFFIXES:
            name = base + suffix
            if name in skip:
                continue
            if ports:
                lines.append("module %s (%s);" % (name, ", ".join(port for port, _ in ports)))
            else:
                lines.append("module %s;" % name)
            for port, kind in ports:
                lines.append("  %s %s;" % (kind, port))
            connections = []
            for port, kind in ports:
                if delayed and kind == "output":
                    lines.append("  wire %s_model;" % port)
                    lines.append("  assign #(%g) %s = %s_model;" % (args.clock_to_output, port, port))
                    connections.append(".%s(%s_model)" % (port, port))
                else:
                    connections.append(".%s(%s)" % (port, port))
            lines.append("  %s model (%s);" % (kit_name, ", ".join(connections)))
            lines.append("endmodule")
            lines.append("")
            count += 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print("scan_shift: %d cell modules written to %s" % (count, args.out))

    # List the kit's models where they lie, then the modules above
    if args.list:
        with open(args.list, "w") as stream:
            stream.write("\n".join(kit_files(args.kit) + [os.path.abspath(args.out)]) + "\n")
        print("scan_shift: file list written to %s" % args.list)
    return 0


def read_report(path):
    """Chain lengths of a scan_chains.rpt, by chain number."""
    if not os.path.exists(path):
        sys.exit("scan_shift: no chain report at %s" % path)
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0].isdigit():
            chains[int(words[0])] = (words[1], int(words[2]))
    if not chains:
        sys.exit("scan_shift: no chains in %s" % path)
    return chains


def write_expectation(args):
    """Expected length of every chain at the level's pins, as plusargs of the testbench."""
    chains = read_report(args.report)
    partition = read_report(args.partition_report) if args.partition_report else {}
    rows = []
    for chain in sorted(chains):
        clock, flops = chains[chain]
        inner = partition[chain][1] * args.partitions if chain in partition else 0
        rows.append((chain, clock, flops, inner, flops + inner))
    if sorted(chains) != list(range(len(chains))):
        sys.exit("scan_shift: chains of %s are not numbered from 0: %s" % (args.report, sorted(chains)))

    print("chain  clock    level  partitions  expected")
    for chain, clock, flops, inner, total in rows:
        print("%5d  %-7s  %5d  %10d  %8d" % (chain, clock, flops, inner, total))
    plusargs = ["+chains=%d" % len(rows)] + ["+expect%d=%d" % (row[0], row[4]) for row in rows]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(plusargs) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="cell modules of the netlists' names")
    cells.add_argument("--kit", default=KIT_MODELS, help="folder of the kit's Verilog models")
    cells.add_argument("--own", nargs="*", default=[], help="project models that take precedence")
    cells.add_argument("--clock-to-output", type=float, default=0.01, help="flop output delay in ns")
    cells.add_argument("--out", required=True)
    cells.add_argument("--list", help="file list of the simulator: the kit's models, then the output")
    cells.set_defaults(run=write_cells)

    expect = commands.add_parser("expect", help="expected chain lengths from the chain reports")
    expect.add_argument("--report", required=True, help="scan_chains.rpt of the level")
    expect.add_argument("--partition-report", help="scan_chains.rpt of the partition threaded by the level")
    expect.add_argument("--partitions", type=int, default=0, help="partition instances on each chain")
    expect.add_argument("--out", required=True, help="plusarg file")
    expect.set_defaults(run=write_expectation)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
