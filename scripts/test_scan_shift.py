#!/usr/bin/env python3
"""Scan shift simulation against damaged netlists."""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^ ([A-Za-z_]\w*) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")

# Damaged copies: name, what the check must report
CASES = [
    ("cut", "a scan input of chain 3 left open", "still unknown"),
    ("heads", "the first flops of chains 0 and 1 swapped", "carries the pattern"),
    ("flops", "two scan inputs of chain 2 swapped", "too short"),
]


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), match.group(2).strip()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            self.instances[name] = (cell, pins, match.span(3))
            for pin, net in pins.items():
                if pin in ("SI", "A") and net:
                    self.loads.setdefault(net, []).append((name, pin))

    def next_stage(self, net):
        """The scan flop that a chain net reaches, through buffer trees only."""
        front = [net]
        for _ in range(16):
            following = []
            for current in front:
                loads = self.loads.get(current, [])
                flops = [name for name, pin in loads if pin == "SI"]
                if flops:
                    return flops[0]
                following += [self.instances[name][1].get("Y") for name, pin in loads
                              if pin == "A" and self.instances[name][0].startswith(("BUF", "HB"))]
            front = [current for current in following if current]
            if not front:
                return None
        return None

    def chain(self, index, length):
        """The first flops of a chain, from its scan input."""
        flops = []
        net = "scan_in[%d]" % index
        while len(flops) < length:
            flop = self.next_stage(net)
            if flop is None:
                break
            flops.append(flop)
            net = self.instances[flop][1].get("QN")
        return flops

    def scan_net(self, flop):
        return self.instances[flop][1]["SI"]

    def with_scan_inputs(self, changes):
        """Copy of the text with new nets on the SI pins of some flops."""
        edits = []
        for flop, net in changes.items():
            start, end = self.instances[flop][2]
            body = self.text[start:end]
            new_body = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % net, body, count=1)
            edits.append((start, end, new_body))
        text = self.text
        for start, end, body in sorted(edits, reverse=True):
            text = text[:start] + body + text[end:]
        return text


def damage(args):
    netlist = Netlist(open(args.netlist).read())
    os.makedirs(args.out, exist_ok=True)
    print("netlist %s: %d instances" % (args.netlist, len(netlist.instances)))

    chains = {index: netlist.chain(index, 101) for index in range(4)}
    for index, flops in chains.items():
        if len(flops) < 101:
            sys.exit("test_scan_shift: chain %d could not be traced past %d flops" % (index, len(flops)))

    cut = chains[3][100]
    heads = (chains[0][0], chains[1][0])
    pair = (chains[2][10], chains[2][20])
    copies = {
        "cut": {cut: ""},
        "heads": {heads[0]: netlist.scan_net(heads[1]), heads[1]: netlist.scan_net(heads[0])},
        "flops": {pair[0]: netlist.scan_net(pair[1]), pair[1]: netlist.scan_net(pair[0])},
    }
    listing = ["intact %s" % os.path.abspath(args.netlist)]
    for name, description, _ in CASES:
        path = os.path.join(args.out, name + ".v")
        with open(path, "w") as stream:
            stream.write(netlist.with_scan_inputs(copies[name]))
        flops = ", ".join(flop for flop in copies[name])
        print("%s: %s (%s) written to %s" % (name, description, flops, path))
        listing.append("%s %s" % (name, os.path.abspath(path)))

    # List the cases for the simulation runs
    with open(os.path.join(args.out, "cases.txt"), "w") as stream:
        stream.write("\n".join(listing) + "\n")
    return 0


def judge(args):
    passed = failed = 0
    cases = [("intact", "the netlist as given", None)] + CASES
    for name, description, expected in cases:
        log = os.path.join(args.out, name + ".log")
        status = os.path.join(args.out, name + ".status")
        if not os.path.exists(log) or not os.path.exists(status):
            print("%s: miss, no simulation log or status" % name)
            failed += 1
            continue
        code = int(open(status).read().strip() or "1")
        lines = open(log).read().splitlines()
        chains = [line for line in lines if line.startswith("chain ")]
        if expected is None:
            print("%s (%s): expecting SCAN PASS" % (name, description))
            if code == 0 and any(line.startswith("SCAN PASS") for line in lines):
                print("  passed as expected")
                passed += 1
            else:
                print("  miss: exit %d; the damaged cases below prove less" % code)
                failed += 1
            continue
        print("%s (%s): expecting a chain line with '%s'" % (name, description, expected))
        faults = [line for line in chains if "FAIL" in line]
        if code != 0 and any(expected in line for line in faults):
            for line in faults:
                print("  failed as expected: %s" % line)
            passed += 1
        else:
            print("  miss: exit %d, chain lines %s" % (code, faults[:3] or chains[:3]))
            failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("damage", help="write the damaged copies of a stitched partition netlist")
    make.add_argument("--netlist", required=True)
    make.add_argument("--out", required=True)
    make.set_defaults(run=damage)

    verdict = commands.add_parser("judge", help="read the simulation logs of the intact and damaged netlists")
    verdict.add_argument("--out", required=True)
    verdict.set_defaults(run=judge)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
