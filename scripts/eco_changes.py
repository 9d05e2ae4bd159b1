#!/usr/bin/env python3
"""Cells and nets that an ECO changed, from the released and the ECO's final DEF."""

import argparse
import re
import sys

# Highlight groups of the layout viewer for added and resized cells
MARK_ADDED = 0
MARK_RESIZED = 1

FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", re.S)


def sections(path):
    """Statements of the COMPONENTS and NETS sections of a DEF."""
    found = {"COMPONENTS": [], "NETS": []}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in found and len(words) > 1:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    for name, statements in found.items():
        if not statements:
            raise SystemExit("eco_changes: %s has no %s section" % (path, name))
    return found


def components(statements, path):
    cells = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if match is None:
            raise SystemExit("eco_changes: unreadable component in %s: %s" % (path, statement[:80]))
        name, master = match.group(1), match.group(2)
        if not FILL.match(master):
            cells[name] = (master, match.group(4), match.group(5), match.group(6))
    return cells


def nets(statements):
    wiring = {}
    for statement in statements:
        wiring[statement.split()[1]] = statement
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="final DEF of the released layout")
    parser.add_argument("eco", help="final DEF of the ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--edits", help="the ECO's edit list, whose renamed registers count as kept")
    parser.add_argument("--marked", help="list of the added and resized cells to write, for the layout pictures")
    args = parser.parse_args()

    print("eco_changes: reading %s and %s" % (args.released, args.eco))
    before, after = sections(args.released), sections(args.eco)
    cells_before = components(before["COMPONENTS"], args.released)
    cells_after = components(after["COMPONENTS"], args.eco)
    nets_before, nets_after = nets(before["NETS"]), nets(after["NETS"])
    if args.edits:
        for old, new in re.findall(r"^eco_rename \{([^}]*)\} \{([^}]*)\}$", open(args.edits).read(), re.M):
            if old in cells_before:
                cells_before[new] = cells_before.pop(old)

    kept = set(cells_before) & set(cells_after)
    figures = [
        ("cells_added", len(set(cells_after) - set(cells_before))),
        ("cells_removed", len(set(cells_before) - set(cells_after))),
        ("cells_resized", sum(cells_before[name][0] != cells_after[name][0] for name in kept)),
        ("cells_moved", sum(cells_before[name][1:] != cells_after[name][1:] for name in kept)),
        ("nets_added", len(set(nets_after) - set(nets_before))),
        ("nets_removed", len(set(nets_before) - set(nets_after))),
        ("nets_rerouted", sum(nets_before[name] != nets_after[name] for name in set(nets_before) & set(nets_after))),
    ]
    if args.marked:
        with open(args.marked, "w") as stream:
            for name in sorted(set(cells_after) - set(cells_before)):
                stream.write("%d %s\n" % (MARK_ADDED, name))
            for name in sorted(name for name in kept if cells_before[name][0] != cells_after[name][0]):
                stream.write("%d %s\n" % (MARK_RESIZED, name))
    with open(args.report, "w") as stream:
        stream.write("# Changes from %s to %s, fill and decap left out\n" % (args.released, args.eco))
        for name, value in figures:
            stream.write("%-14s %d\n" % (name, value))
    for name, value in figures:
        print("eco_changes: %-14s %d" % (name, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
