#!/usr/bin/env python3
"""Pin comparison of two revisions of one level."""

import argparse
import math
import os
import re
import sys

# Orientation of a pin's port: the transform of a point (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

PLACEMENTS = ("PLACED", "FIXED", "COVER")

# Keywords of a pin statement that carry no shape and are skipped with
# their arguments
SKIPPED = ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")

TOKEN = re.compile(r'"[^"]*"|\S+')

# How far, in um, a supply strap's north end may lie from the place that
# moving it with the north edge gives: the core margin of the outline
SUPPLY_END_TOLERANCE = 1.08


class DefError(Exception):
    pass


def read_pins(path):
    """Design name, units, die and pins of a DEF, read up to the end of its
    PINS section."""
    if not os.path.isfile(path):
        raise DefError("%s: no such file" % path)
    layout = {"path": path, "design": None, "units": None, "die": None, "pins": {}}
    header = []
    body = []
    declared = None
    in_pins = False
    finished = False
    try:
        with open(path, errors="strict") as stream:
            for line in stream:
                if in_pins:
                    if line.startswith("END PINS"):
                        finished = True
                        break
                    body.append(line)
                    continue
                match = re.match(r"^PINS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    in_pins = True
                    continue
                header.append(line)
    except (OSError, UnicodeDecodeError) as error:
        raise DefError("%s: cannot be read (%s)" % (path, error))

    text = "".join(header)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not design or not units or not die:
        missing = [name for name, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)) if not found]
        raise DefError("%s: no %s statement before the pins" % (path, " or ".join(missing)))
    if declared is None or not finished:
        raise DefError("%s: no complete PINS section" % path)
    layout["design"] = design.group(1)
    layout["units"] = int(units.group(1))
    points = parse_points(TOKEN.findall(die.group(1)), path, "DIEAREA")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    layout["die"] = (min(xs), min(ys), max(xs), max(ys))

    statements = [part for part in " ".join(body).split(";") if part.strip()]
    for statement in statements:
        pin = parse_pin(TOKEN.findall(statement), path)
        if pin["name"] in layout["pins"]:
            raise DefError("%s: pin %s is declared twice" % (path, pin["name"]))
        layout["pins"][pin["name"]] = pin
    if len(layout["pins"]) != declared:
        raise DefError("%s: PINS declares %d pins, the section holds %d" % (path, declared, len(layout["pins"])))
    return layout


def parse_points(tokens, path, where):
    """Points '( x y )' of a list of tokens, with '*' repeating the previous
    coordinate."""
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            raise DefError("%s: %s: unexpected '%s' among points" % (path, where, tokens[index]))
        try:
            x, y, close = tokens[index + 1:index + 4]
        except ValueError:
            raise DefError("%s: %s: point cut short" % (path, where))
        if close != ")":
            raise DefError("%s: %s: point without ')'" % (path, where))
        try:
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
        except (ValueError, IndexError):
            raise DefError("%s: %s: point '( %s %s )' is not a number" % (path, where, tokens[index + 1], tokens[index + 2]))
        points.append((x, y))
        index += 4
    if not points:
        raise DefError("%s: %s: no points" % (path, where))
    return points


def parse_pin(tokens, path):
    """One pin statement: its net, direction, use and the absolute shapes of
    all its ports."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError("%s: pin statement does not start with '- name': %s" % (path, " ".join(tokens[:6])))
    name = tokens[1]
    pin = {"name": name, "net": None, "special": False, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    where = "pin %s" % name
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif not groups:
            raise DefError("%s: %s: '%s' before the first '+'" % (path, where, token))
        else:
            groups[-1].append(token)

    ports = [{"shapes": [], "place": None}]
    for group in groups:
        if not group:
            raise DefError("%s: %s: empty '+'" % (path, where))
        keyword, arguments = group[0], group[1:]
        if keyword == "NET" and arguments:
            pin["net"] = arguments[0]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION" and arguments:
            pin["direction"] = arguments[0]
        elif keyword == "USE" and arguments:
            pin["use"] = arguments[0]
        elif keyword in SKIPPED or keyword.startswith("ANTENNA"):
            pass
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON"):
            if not arguments:
                raise DefError("%s: %s: %s without a layer" % (path, where, keyword))
            layer = arguments[0]
            rest = arguments[1:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            points = parse_points(rest, path, where)
            if keyword == "LAYER":
                if len(points) != 2:
                    raise DefError("%s: %s: a rectangle on %s needs two points" % (path, where, layer))
                ports[-1]["shapes"].append(("LAYER", layer, points))
            else:
                ports[-1]["shapes"].append(("POLYGON", layer, points))
        elif keyword == "VIA" and arguments:
            rest = arguments[1:]
            if rest[:1] == ["MASK"]:
                rest = rest[2:]
            ports[-1]["shapes"].append(("VIA", arguments[0], parse_points(rest, path, where)))
        elif keyword in PLACEMENTS:
            if len(arguments) != 5:
                raise DefError("%s: %s: %s needs a point and an orientation" % (path, where, keyword))
            point = parse_points(arguments[:4], path, where)[0]
            if arguments[4] not in ORIENTATIONS:
                raise DefError("%s: %s: unknown orientation %s" % (path, where, arguments[4]))
            ports[-1]["place"] = (point, arguments[4])
        else:
            raise DefError("%s: %s: cannot read '+ %s'" % (path, where, " ".join(group[:4])))

    for number, port in enumerate(ports):
        if not port["shapes"]:
            raise DefError("%s: %s: port %d has no shape" % (path, where, number))
        if port["place"] is None:
            raise DefError("%s: %s: port %d is not placed" % (path, where, number))
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for kind, layer, points in port["shapes"]:
            moved = [turn(x, y) for x, y in points]
            moved = [(origin_x + x, origin_y + y) for x, y in moved]
            if kind == "LAYER":
                (x0, y0), (x1, y1) = moved
                moved = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
            pin["shapes"].append((kind, layer, tuple(moved)))
    pin["shapes"].sort()
    return pin


def scale(layout, factor):
    """Express a layout's coordinates in a finer unit."""
    layout["die"] = tuple(value * factor for value in layout["die"])
    for pin in layout["pins"].values():
        pin["shapes"] = sorted((kind, layer, tuple((x * factor, y * factor) for x, y in points))
                               for kind, layer, points in pin["shapes"])


def box(shapes):
    xs = [x for _, _, points in shapes for x, _ in points]
    ys = [y for _, _, points in shapes for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def edge(pin, die):
    """The die edge that a pin touches: north, south, west, east, corner or
    inside."""
    x0, y0, x1, y1 = box(pin["shapes"])
    touched = [name for name, touches in (("north", y1 >= die[3]), ("south", y0 <= die[1]),
                                          ("west", x0 <= die[0]), ("east", x1 >= die[2])) if touches]
    if not touched:
        return "inside"
    return touched[0] if len(touched) == 1 else "corner"


def is_supply(pin):
    return pin["use"] in ("POWER", "GROUND")


def shifted(shapes, dy):
    return sorted((kind, layer, tuple((x, y + dy) for x, y in points)) for kind, layer, points in shapes)


class Comparison:
    """Pins of revision B against revision A, or with same set, pins of an ECO
    layout against its released layout, where nothing may move."""

    def __init__(self, before, after, unit, same=False):
        self.before = before
        self.after = after
        self.unit = unit
        self.same = same
        self.old, self.new = ("the released layout", "the ECO") if same else ("revision A", "revision B")
        self.faults = []
        self.rise = after["die"][3] - before["die"][3]

    def um(self, value):
        return "%.3f" % (value / self.unit)

    def fault(self, pin, text):
        self.faults.append("%s: %s" % (pin, text))

    def compare_die(self):
        edges = ((0, "west"), (1, "south"), (2, "east")) + (((3, "north"),) if self.same else ())
        for index, name in edges:
            if self.before["die"][index] != self.after["die"][index]:
                self.fault("die", "the %s edge moved from %s to %s um; %s"
                           % (name, self.um(self.before["die"][index]), self.um(self.after["die"][index]),
                              "no edge may move" if self.same else "only the north edge may move"))

    def compare_order(self):
        """Pins of both layouts in the same order in their PINS sections."""
        kept = set(self.before["pins"]) & set(self.after["pins"])
        order_before = [name for name in self.before["pins"] if name in kept]
        order_after = [name for name in self.after["pins"] if name in kept]
        for position, (old, new) in enumerate(zip(order_before, order_after)):
            if old != new:
                self.fault(new, "at place %d of the PINS section, where %s has %s" % (position + 1, self.old, old))
                break

    def compare(self):
        self.compare_die()
        names_before = set(self.before["pins"])
        names_after = set(self.after["pins"])
        for name in sorted(names_before - names_after):
            self.fault(name, "missing in %s" % self.new)
        for name in sorted(names_after - names_before):
            self.fault(name, "not in %s" % self.old)
        if self.same:
            self.compare_order()
        counts = {}
        for name in sorted(names_before & names_after):
            old = self.before["pins"][name]
            new = self.after["pins"][name]
            side = "supply" if is_supply(old) else edge(old, self.before["die"])
            counts[side] = counts.get(side, 0) + 1
            self.compare_pin(old, new, side)
        return counts

    def compare_pin(self, old, new, side):
        name = old["name"]
        for field in ("net", "direction", "use"):
            if old[field] != new[field]:
                self.fault(name, "%s %s, %s has %s" % (field, new[field], self.old, old[field]))
        if old["special"] != new["special"]:
            self.fault(name, "SPECIAL %s in %s" % ("added" if new["special"] else "dropped", self.new))
        old_layers = sorted({layer for _, layer, _ in old["shapes"]})
        new_layers = sorted({layer for _, layer, _ in new["shapes"]})
        if old_layers != new_layers:
            self.fault(name, "on layer %s, %s has %s" % (" ".join(new_layers), self.old, " ".join(old_layers)))
        if self.same:
            if old_layers == new_layers and old["shapes"] != new["shapes"]:
                added = [shape for shape in new["shapes"] if shape not in old["shapes"]]
                lost = [shape for shape in old["shapes"] if shape not in new["shapes"]]
                self.fault(name, "placed or shaped otherwise: %d shapes such as %s, where %s has %d such as %s"
                           % (len(added), self.shape_text(added[:1]) or "none", self.old, len(lost),
                              self.shape_text(lost[:1]) or "none"))
            return
        if side == "supply":
            self.compare_supply(old, new)
            return

        new_side = edge(new, self.after["die"])
        if new_side != side:
            self.fault(name, "%s, revision A has it %s" % (self.place(new_side), self.place(side)))
            return
        if old_layers != new_layers:
            return
        expected = shifted(old["shapes"], self.rise if side == "north" else 0)
        if expected == new["shapes"]:
            return
        want = box(expected)
        have = box(new["shapes"])
        dx = have[0] - want[0]
        dy = have[1] - want[1]
        if side == "north":
            if dx:
                self.fault(name, "north pin moved in x by %s um from its revision A x" % self.um(dx))
            if dy:
                self.fault(name, "north pin ends %s, in revision A %s (not moved with the edge)"
                           % (self.from_top(self.after["die"][3] - have[3]), self.from_top(self.before["die"][3] - box(old["shapes"])[3])))
        elif dx or dy:
            self.fault(name, "%s pin moved by (%s, %s) um from its revision A place" % (side, self.um(dx), self.um(dy)))
        if not dx and not dy:
            self.fault(name, "shape differs from revision A: %s against %s" % (self.shape_text(new["shapes"]), self.shape_text(expected)))

    # Supply pins follow the power grid, which is drawn from the south edge:
    # a shape keeps its place or its north end follows the north edge, and a
    # shape of revision A may only be missing where it does not fit the die
    # of revision B
    def compare_supply(self, old, new):
        name = old["name"]
        used = set()
        for shape in new["shapes"]:
            match = None
            for index, candidate in enumerate(old["shapes"]):
                if index not in used and self.same_strap(candidate, shape):
                    match = index
                    break
            if match is None:
                self.fault(name, "%s has no counterpart in revision A" % self.shape_text([shape]))
            else:
                used.add(match)
        top = self.after["die"][3]
        for index, shape in enumerate(old["shapes"]):
            if index in used:
                continue
            if max(y for _, y in shape[2]) <= top:
                self.fault(name, "%s of revision A is missing, though it fits the die of revision B" % self.shape_text([shape]))

    def same_strap(self, old, new):
        if old == new:
            return True
        if old[0] != "LAYER" or new[0] != "LAYER" or old[1] != new[1]:
            return False
        (ax0, ay0), (ax1, ay1) = old[2]
        (bx0, by0), (bx1, by1) = new[2]
        if (ax0, ay0, ax1) != (bx0, by0, bx1) or by1 > self.after["die"][3]:
            return False
        # The grid generator ends a strap at its last crossing inside the
        # core, so the north end follows the edge within the core margin
        return abs(by1 - (ay1 + self.rise)) <= SUPPLY_END_TOLERANCE * self.unit

    @staticmethod
    def place(side):
        return {"inside": "off every edge", "corner": "at a corner of the die"}.get(side, "on the %s edge" % side)

    def from_top(self, distance):
        return "%s um %s the north edge" % (self.um(abs(distance)), "beyond" if distance < 0 else "below")

    def shape_text(self, shapes):
        parts = []
        for kind, layer, points in shapes:
            corners = " ".join("(%s %s)" % (self.um(x), self.um(y)) for x, y in points)
            parts.append("%s %s %s" % ("via" if kind == "VIA" else layer, "at" if kind == "VIA" else "shape", corners))
        return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of revision A, or with --same of the released layout")
    parser.add_argument("after", help="DEF of revision B, or with --same of the ECO")
    parser.add_argument("--same", action="store_true",
                        help="every pin in the same place, shape and order, and the same die")
    args = parser.parse_args()
    labels = ("released", "ECO") if args.same else ("revision A", "revision B")

    layouts = []
    for label, path in zip(labels, (args.before, args.after)):
        try:
            layout = read_pins(path)
        except DefError as error:
            print("compare_pins: %s: %s" % (label, error))
            print("ERROR: the comparison cannot run")
            return 2
        die = layout["die"]
        print("compare_pins: %s %s: %s, %d pins, die %.3f x %.3f um"
              % (label, path, layout["design"], len(layout["pins"]),
                 (die[2] - die[0]) / layout["units"], (die[3] - die[1]) / layout["units"]))
        layouts.append(layout)
    before, after = layouts
    if before["design"] != after["design"]:
        print("compare_pins: %s is %s and %s is %s, not the same level" % (labels[0], before["design"], labels[1], after["design"]))
        print("ERROR: the comparison cannot run")
        return 2

    unit = before["units"] * after["units"] // math.gcd(before["units"], after["units"])
    scale(before, unit // before["units"])
    scale(after, unit // after["units"])
    comparison = Comparison(before, after, unit, same=args.same)
    rise = comparison.rise
    print("compare_pins: north edge %s" % ("kept" if not rise else "moved %s by %s um" % (
        "down" if rise < 0 else "up", comparison.um(abs(rise)))))

    counts = comparison.compare()
    print("compare_pins: pins in both layouts: %s" % ", ".join("%d %s" % (counts[side], side) for side in sorted(counts)))
    for text in comparison.faults:
        print("fault: %s" % text)
    if comparison.faults:
        print("FAIL: %d faults" % len(comparison.faults))
        return 1
    print("PASS: %d pins compared" % sum(counts.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
