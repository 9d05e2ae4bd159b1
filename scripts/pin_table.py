#!/usr/bin/env python3
"""Write the pin tables of the integration notes from the final layouts of
both revisions: doc/pins_anadyr_eq.rst.

Pins are grouped by port (a bus is one row), by edge. Each row gives the
layer, the number of pins, where bit 0 and the last bit stand along the
edge, their pitch, and the coordinate across the edge in each revision.
Supply pins get one row per rail with their straps. The script fails if a
port differs between the revisions in anything but the north edge's
coordinate, which the pin comparison checks in full.
"""

import argparse
import os
import re
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PROJECT_ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
import compare_pins  # noqa: E402

EDGE_ORDER = ["west", "south", "north", "east"]


def um(value, units):
    return "%.3f" % (value / units)


def centre(pin):
    x0, y0, x1, y1 = compare_pins.box(pin["shapes"])
    return (x0 + x1) / 2.0, (y0 + y1) / 2.0


def layers(pin):
    return sorted({layer for kind, layer, _ in pin["shapes"] if kind == "LAYER"})


def groups(layout):
    """Signal pins by port name, each with its bits in index order."""
    ports = {}
    for name, pin in layout["pins"].items():
        if compare_pins.is_supply(pin):
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, []).append((index if index is not None else 0, name, pin))
    return {base: sorted(bits) for base, bits in ports.items()}


def describe(layout, bits):
    units = layout["units"]
    edges = {compare_pins.edge(pin, layout["die"]) for _, _, pin in bits}
    if len(edges) != 1:
        raise SystemExit("pin_table: port %s lies on several edges: %s" % (bits[0][1], sorted(edges)))
    edge = edges.pop()
    along = [centre(pin)[0 if edge in ("north", "south") else 1] for _, _, pin in bits]
    across = {round(centre(pin)[1 if edge in ("north", "south") else 0]) for _, _, pin in bits}
    steps = {round(b - a) for a, b in zip(along, along[1:])}
    pitch = um(steps.pop(), units) if len(steps) == 1 else ("varies" if steps else "")
    names = {tuple(layers(pin)) for _, _, pin in bits}
    return {"edge": edge, "layer": " ".join(sorted({layer for layer_set in names for layer in layer_set})),
            "count": len(bits), "first": um(along[0], units), "last": um(along[-1], units), "pitch": pitch,
            "across": ", ".join(um(value, units) for value in sorted(across))}


def table(header, rows):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(path_a, path_b):
    a = compare_pins.read_pins(path_a)
    b = compare_pins.read_pins(path_b)
    units = a["units"]
    if b["units"] != units:
        raise SystemExit("pin_table: the two layouts use different units")
    ports_a = groups(a)
    ports_b = groups(b)
    if set(ports_a) != set(ports_b):
        raise SystemExit("pin_table: ports differ between the revisions: %s"
                         % sorted(set(ports_a) ^ set(ports_b)))
    rows = []
    for base in sorted(ports_a, key=lambda name: (EDGE_ORDER.index(describe(a, ports_a[name])["edge"]),
                                                  float(describe(a, ports_a[name])["first"]))):
        da = describe(a, ports_a[base])
        db = describe(b, ports_b[base])
        for key in ("edge", "layer", "count", "first", "last", "pitch"):
            if da[key] != db[key]:
                raise SystemExit("pin_table: port %s: %s is %s in revision A and %s in revision B"
                                 % (base, key, da[key], db[key]))
        if da["edge"] != "north" and da["across"] != db["across"]:
            raise SystemExit("pin_table: port %s moved across the %s edge" % (base, da["edge"]))
        label = "``%s``" % base if da["count"] == 1 else "``%s[%d:0]``" % (base, da["count"] - 1)
        rows.append([label, da["edge"], da["layer"], str(da["count"]), da["first"],
                     da["last"] if da["count"] > 1 else "", da["pitch"], da["across"], db["across"]])

    supply_rows = []
    for name in sorted(n for n, pin in a["pins"].items() if compare_pins.is_supply(pin)):
        shapes_a = [s for s in a["pins"][name]["shapes"] if s[0] == "LAYER"]
        shapes_b = [s for s in b["pins"][name]["shapes"] if s[0] == "LAYER"]
        if len(shapes_a) != len(shapes_b):
            raise SystemExit("pin_table: supply pin %s has %d straps in revision A and %d in revision B"
                             % (name, len(shapes_a), len(shapes_b)))
        xs = sorted((x0 + x1) / 2.0 for _, _, ((x0, _y0), (x1, _y1)) in shapes_a)
        width = {x1 - x0 for _, _, ((x0, _y0), (x1, _y1)) in shapes_a}
        span_a = "%s to %s" % (um(min(s[2][0][1] for s in shapes_a), units), um(max(s[2][1][1] for s in shapes_a), units))
        span_b = "%s to %s" % (um(min(s[2][0][1] for s in shapes_b), units), um(max(s[2][1][1] for s in shapes_b), units))
        steps = {round(q - p) for p, q in zip(xs, xs[1:])}
        supply_rows.append(["``%s``" % name, " ".join(sorted({s[1] for s in shapes_a})), str(len(shapes_a)),
                            um(xs[0], units), um(xs[-1], units), um(steps.pop(), units) if len(steps) == 1 else "varies",
                            "/".join(um(w, units) for w in sorted(width)), span_a, span_b])

    die_a = "%s x %s" % (um(a["die"][2] - a["die"][0], units), um(a["die"][3] - a["die"][1], units))
    die_b = "%s x %s" % (um(b["die"][2] - b["die"][0], units), um(b["die"][3] - b["die"][1], units))
    lines = [
        ".. Generated by scripts/pin_table.py from the final DEF of %s in both revisions" % a["design"],
        "   (make pin-table); do not edit.",
        "",
        "Coordinates are pin centres in um from the die's lower left corner. Revision A's die is",
        "%s um, revision B's %s um. Along the edge, bit 0 stands first; across it, the" % (die_a, die_b),
        "coordinate is y for the north and south edges and x for the west edge.",
        "",
    ]
    lines += table(["port", "edge", "layer", "pins", "bit 0 at", "last bit at", "pitch", "across, A", "across, B"], rows)
    lines += ["", "Supply pins are vertical straps; x is the centre of a strap, y its extent.", ""]
    lines += table(["pin", "layer", "straps", "first x", "last x", "pitch", "width", "y, revision A", "y, revision B"],
                   supply_rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rev-a", required=True, help="final DEF of revision A")
    parser.add_argument("--rev-b", required=True, help="final DEF of revision B")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the file differs from what this writes")
    args = parser.parse_args()
    for path in (args.rev_a, args.rev_b):
        if not os.path.isfile(path):
            print("pin_table: no layout %s" % path)
            return 1
    try:
        text = render(args.rev_a, args.rev_b)
    except compare_pins.DefError as error:
        print("pin_table: %s" % error)
        return 1
    if args.check:
        same = os.path.isfile(args.out) and open(args.out).read() == text
        print("pin_table: %s %s" % (args.out, "is current" if same else "differs from the layouts"))
        return 0 if same else 1
    with open(args.out, "w") as stream:
        stream.write(text)
    print("pin_table: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
