#!/usr/bin/env python3
"""ECO cone script against damaged netlists."""

import argparse
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_cones.py")
REFUSAL = "ERROR: the ECO cannot be mapped"


def instance_statement(text, pattern):
    """Start and end of the first instance statement whose header matches the pattern."""
    match = re.search(r"^[ \t]*" + pattern + r".*?\);[ \t]*\n", text, re.M | re.S)
    if match is None:
        raise SystemExit("test_eco_cones: no instance matches %r" % pattern)
    return match.start(), match.end()


def swap_gate(text):
    """One AND gate of the layout made an OR gate, as a wrong repair would."""
    start, end = instance_statement(text, r"AND2x2_ASAP7_75t_L ")
    return text[:start] + text[start:end].replace("AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L", 1) + text[end:]


def drop_register(text):
    """A register of the layout left out."""
    start, end = instance_statement(text, r"SDFHx\d_ASAP7_75t_L \\u_chan_control\.ctl_rdata")
    return text[:start] + text[end:]


def unknown_cell(text):
    """A cell of the new netlist that no LEF has."""
    start, end = instance_statement(text, r"AND2x2_ASAP7_75t_L ")
    return text[:start] + text[start:end].replace("AND2x2_ASAP7_75t_L", "AND2x9_ASAP7_75t_L", 1) + text[end:]


def clock_from_logic(text):
    """A register of the new netlist clocked by the output of a logic gate."""
    start, end = instance_statement(text, r"DFFHQNx\d_ASAP7_75t_L \\u_chan_control\.ctl_rdata")
    gate_start, gate_end = instance_statement(text, r"AND2x2_ASAP7_75t_L ")
    output = re.search(r"\.Y\(([^)]+)\)", text[gate_start:gate_end]).group(1)
    statement = re.sub(r"\.CLK\([^)]*\)", ".CLK(%s)" % output, text[start:end], count=1)
    return text[:start] + statement + text[end:]


# Case name, netlist it damages, damage
CASES = [
    ("gate_swapped_in_layout", "final", swap_gate),
    ("register_missing_in_layout", "final", drop_register),
    ("cell_without_lef", "new", unknown_cell),
    ("clock_from_logic", "new", clock_from_logic),
]


def minterm_netlist(path, inverted):
    """A netlist of ports x[21:0] with y = x[20] & x[21] | a minterm of x[19:0] whose inverted
    inputs are given, and z = x[20] & x[21] written as AND2 or as NOR2 of inverters."""
    lines = ["module look_alike (x, y, z);", "  input [21:0] x;", "  output y;", "  output z;"]
    lines.append("  wire %s;" % ", ".join(["n%d" % bit for bit in range(20)] + ["m%d" % part for part in range(4)]
                                           + ["minterm", "pair", "p0", "p1"]))
    for bit in range(20):
        if bit in inverted:
            lines.append("  INVx1_ASAP7_75t_L i%d (.A(x[%d]), .Y(n%d));" % (bit, bit, bit))
        else:
            lines.append("  BUFx2_ASAP7_75t_L i%d (.A(x[%d]), .Y(n%d));" % (bit, bit, bit))
    for part in range(4):
        pins = ", ".join(".%s(n%d)" % (pin, part * 5 + offset) for offset, pin in enumerate("ABCDE"))
        lines.append("  AND5x1_ASAP7_75t_L a%d (%s, .Y(m%d));" % (part, pins, part))
    lines.append("  AND4x1_ASAP7_75t_L a4 (.A(m0), .B(m1), .C(m2), .D(m3), .Y(minterm));")
    lines.append("  AND2x2_ASAP7_75t_L a5 (.A(x[20]), .B(x[21]), .Y(pair));")
    lines.append("  OR2x2_ASAP7_75t_L o0 (.A(pair), .B(minterm), .Y(y));")
    if inverted == set(range(10, 20)):
        lines.append("  AND2x2_ASAP7_75t_L a6 (.A(x[20]), .B(x[21]), .Y(z));")
    else:
        lines.append("  INVx1_ASAP7_75t_L i20 (.A(x[20]), .Y(p0));")
        lines.append("  INVx1_ASAP7_75t_L i21 (.A(x[21]), .Y(p1));")
        lines.append("  NOR2x1_ASAP7_75t_L r0 (.A(p0), .B(p1), .Y(z));")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def look_alike(args, out):
    """Two nets whose words agree but whose functions differ in one minterm of twenty inputs
    must be told apart by the proof, and two forms of one function proven equal."""
    sys.path.insert(0, os.path.dirname(SCRIPT))
    import eco_cones
    masters = eco_cones.read_lef(args.lef)
    functions = eco_cones.read_liberty(args.liberty)
    netlists = []
    for name, inverted in (("new.v", set(range(10, 20))), ("layout.v", set(range(10)))):
        minterm_netlist(os.path.join(out, name), inverted)
        netlists.append(eco_cones.Netlist(os.path.join(out, name), masters))
    patterns = eco_cones.Patterns("1")
    new, layout = (eco_cones.Simulation(netlist, functions, patterns) for netlist in netlists)
    words_agree = not eco_cones.differs(layout.signature("y"), new.signature("y"))
    prover = eco_cones.Prover(functions, "z3", 60)
    told_apart = not prover.same(new, "y", layout, "y")
    proven = prover.same(new, "z", layout, "z")
    print("  words %s, minterm look-alike %s, equal forms %s" % (
        "agree" if words_agree else "differ", "refused" if told_apart else "TAKEN", "proven" if proven else "NOT proven"))
    return words_agree and told_apart and proven


def run(args, out, new, final):
    command = [sys.executable, SCRIPT, "--released-synth", args.released_synth, "--new-synth", new, "--final", final,
               "--edits", os.path.join(out, "eco_edits.tcl"), "--report", os.path.join(out, "eco_cones.rpt")]
    for path in args.lef:
        command += ["--lef", path]
    for path in args.liberty:
        command += ["--liberty", path]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, "run.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    out = os.path.join(args.out, "intact")
    os.makedirs(out, exist_ok=True)
    print("test_eco_cones: intact netlists")
    result = run(args, out, args.new_synth, args.final)
    if result.returncode != 0:
        print("test_eco_cones: the intact netlists were refused; see %s/run.log" % out)
        failures.append("intact")

    out = os.path.join(args.out, "look_alike")
    os.makedirs(out, exist_ok=True)
    print("test_eco_cones: look_alike (%s)" % " ".join(look_alike.__doc__.split()))
    if not look_alike(args, out):
        failures.append("look_alike")

    texts = {"new": open(args.new_synth).read(), "final": open(args.final).read()}
    for name, which, damage in CASES:
        out = os.path.join(args.out, name)
        os.makedirs(out, exist_ok=True)
        damaged = os.path.join(out, os.path.basename(args.new_synth if which == "new" else args.final))
        with open(damaged, "w") as stream:
            stream.write(damage(texts[which]))
        print("test_eco_cones: %s (%s)" % (name, damage.__doc__))
        result = run(args, out, damaged if which == "new" else args.new_synth, damaged if which == "final" else args.final)
        refused = result.returncode == 1 and REFUSAL in result.stdout
        reason = [line for line in result.stdout.splitlines() if line.startswith("eco_cones:")][-1:]
        if refused:
            print("  refused as it should: %s" % (reason[0] if reason else ""))
        else:
            print("  NOT refused (exit %d); see %s/run.log" % (result.returncode, out))
            failures.append(name)

    damaged = [failure for failure in failures if failure not in ("intact", "look_alike")]
    print("test_eco_cones: %d of %d damaged inputs refused, intact inputs %s, look-alike %s"
          % (len(CASES) - len(damaged), len(CASES), "refused" if "intact" in failures else "mapped",
             "taken" if "look_alike" in failures else "told apart"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
