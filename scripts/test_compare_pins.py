#!/usr/bin/env python3
"""Pin comparison against damaged copies of a layout."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_pins  # noqa: E402

COMPARE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_pins.py")
PINS_SECTION = re.compile(r"^PINS (\d+) ;\n(.*?)^END PINS", re.S | re.M)
STATEMENT = re.compile(r"^\s*- (\S+) \+.*?;[ \t]*\n", re.S | re.M)
PLACEMENT = re.compile(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Layout:
    """A DEF as text, with its pins parsed, from which damaged copies are made."""

    def __init__(self, path):
        self.text = open(path).read()
        self.parsed = compare_pins.read_pins(path)
        self.units = self.parsed["units"]
        self.die = self.parsed["die"]
        self.tracks = {}
        for axis, step, layers in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER ([^;]+);", self.text, re.M):
            for layer in layers.split():
                self.tracks.setdefault((axis, layer), int(step))
        self.sides = {}
        for name, pin in self.parsed["pins"].items():
            side = "supply" if compare_pins.is_supply(pin) else compare_pins.edge(pin, self.die)
            self.sides.setdefault(side, []).append(name)
        for names in self.sides.values():
            names.sort(key=natural_key)

    def first(self, side):
        names = self.sides.get(side, [])
        return names[0] if names else None

    def layer(self, name):
        return self.parsed["pins"][name]["shapes"][0][1]


def pins_section(text):
    match = PINS_SECTION.search(text)
    return match, {m.group(1): m for m in STATEMENT.finditer(match.group(2))}


def edit_pins(text, edits, count_change=0):
    """Apply edits {name: function of the statement's text, or None to drop
    it} to the PINS section and correct its count."""
    match, statements = pins_section(text)
    body = match.group(2)
    pieces = []
    position = 0
    for name in sorted(edits, key=lambda n: statements[n].start()):
        statement = statements[name]
        pieces.append(body[position:statement.start()])
        replacement = edits[name](statement.group(0)) if edits[name] else ""
        pieces.append(replacement)
        position = statement.end()
    pieces.append(body[position:])
    count = int(match.group(1)) + count_change
    return text[:match.start()] + "PINS %d ;\n" % count + "".join(pieces) + text[match.end(2):]


def move(dx, dy):
    def change(statement):
        return PLACEMENT.sub(lambda m: "+ %s ( %d %d )" % (m.group(1), int(m.group(2)) + dx, int(m.group(3)) + dy), statement)
    return change


def set_die(text, top):
    return re.sub(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                  lambda m: "DIEAREA ( %s %s ) ( %s %d ) ;" % (m.group(1), m.group(2), m.group(3), top),
                  text, count=1, flags=re.M)


def supply_statement(pin, shapes):
    """A supply pin written again with absolute shapes in one port."""
    lines = ["    - %s + NET %s%s + DIRECTION %s + USE %s" % (
        pin["name"], pin["net"], " + SPECIAL" if pin["special"] else "", pin["direction"], pin["use"]),
        "      + PORT"]
    for _, layer, ((x0, y0), (x1, y1)) in shapes:
        lines.append("        + LAYER %s ( %d %d ) ( %d %d )" % (layer, x0, y0, x1, y1))
    lines.append("        + FIXED ( 0 0 ) N ;")
    return "\n".join(lines) + "\n"


def shorten(layout, drop, keep=None):
    """Lower the north edge by some DEF units and move every north pin down
    with it, but the one named keep. Supply straps follow as the grid would
    draw them: a strap across the die keeps its south end and loses the
    strip at its north end, and a strap that no longer fits is dropped."""
    top = layout.die[3] - drop
    height = layout.die[3] - layout.die[1]
    edits = {name: move(0, -drop) for name in layout.sides.get("north", []) if name != keep}
    for name in layout.sides.get("supply", []):
        pin = layout.parsed["pins"][name]
        shapes = []
        for kind, layer, ((x0, y0), (x1, y1)) in pin["shapes"]:
            if kind != "LAYER":
                raise SystemExit("test_compare_pins: supply pin %s has a %s shape, which this test cannot trim" % (name, kind))
            if y1 - y0 > height / 2:
                y1 -= drop
            elif y1 > top:
                continue
            shapes.append((kind, layer, ((x0, y0), (x1, y1))))
        edits[name] = lambda statement, pin=pin, shapes=shapes: supply_statement(pin, shapes)
    return edit_pins(set_die(layout.text, top), edits)


def another_layer(layout, name):
    layer = layout.layer(name)
    layers = sorted({key[1] for key in layout.tracks}, key=natural_key)
    other = layers[(layers.index(layer) + 1) % len(layers)]

    def change(statement):
        return re.sub(r"\+ LAYER %s " % re.escape(layer), "+ LAYER %s " % other, statement)
    return change


def extra_pin(layout, name):
    def change(statement):
        copy = statement.replace("- %s + NET %s " % (name, name), "- spare_probe + NET spare_probe ", 1)
        return statement + copy
    return change


def to_south(layout, name):
    x0, y0, x1, y1 = compare_pins.box(layout.parsed["pins"][name]["shapes"])
    return move(0, layout.die[1] - y0)


def track(layout, axis, name):
    return layout.tracks[(axis, layout.layer(name))]


def strap_moved(layout, name):
    """Move the first shape of a supply pin by one track across."""
    pin = layout.parsed["pins"][name]
    shapes = list(pin["shapes"])
    kind, layer, ((x0, y0), (x1, y1)) = shapes[0]
    vertical = (y1 - y0) > (x1 - x0)
    step = layout.tracks.get(("X" if vertical else "Y", layer), layout.units)
    if vertical:
        shapes[0] = (kind, layer, ((x0 + step, y0), (x1 + step, y1)))
    else:
        shapes[0] = (kind, layer, ((x0, y0 + step), (x1, y1 + step)))
    return lambda statement: supply_statement(pin, shapes)


def strap_short(layout, name, distance):
    """Cut the first vertical strap of a supply pin short at its north end."""
    pin = layout.parsed["pins"][name]
    shapes = list(pin["shapes"])
    for index, (kind, layer, ((x0, y0), (x1, y1))) in enumerate(shapes):
        if (y1 - y0) > (x1 - x0):
            shapes[index] = (kind, layer, ((x0, y0), (x1, y1 - distance)))
            return lambda statement: supply_statement(pin, shapes)
    raise SystemExit("test_compare_pins: supply pin %s has no vertical strap" % name)


def cases(layout, drop):
    """Each case: title, pin that the faults must name (None for an intact
    copy, '' for an input that cannot be read), expected text, and a
    function that makes the copy, or a reason why the case does not apply."""
    west = layout.first("west")
    south = layout.first("south")
    north = layout.first("north")
    supply = layout.first("supply")
    rows = [
        ("intact copy", None, "PASS", lambda: layout.text),
        ("die %.3f um shorter, every north pin moved down with it" % (drop / layout.units), None, "PASS",
         lambda: shorten(layout, drop)),
    ]
    if west:
        rows.append(("west pin %s moved by one track" % west, west, "west pin moved",
                     lambda: edit_pins(layout.text, {west: move(0, track(layout, "Y", west))})))
    else:
        rows.append(("west pin moved by one track", None, None, "%s has no west pins" % layout.parsed["design"]))
    rows += [
        ("south pin %s moved by one track" % south, south, "south pin moved",
         lambda: edit_pins(layout.text, {south: move(track(layout, "X", south), 0)})),
        ("north pin %s moved by one track in x" % north, north, "moved in x",
         lambda: edit_pins(layout.text, {north: move(track(layout, "X", north), 0)})),
        ("die shorter, north pin %s left where it was" % north, north, "not moved with the edge",
         lambda: shorten(layout, drop, keep=north)),
        ("pin %s missing" % north, north, "missing in revision B",
         lambda: edit_pins(layout.text, {north: None}, -1)),
        ("extra pin spare_probe", "spare_probe", "not in revision A",
         lambda: edit_pins(layout.text, {south: extra_pin(layout, south)}, 1)),
        ("pin %s on another layer" % north, north, "on layer",
         lambda: edit_pins(layout.text, {north: another_layer(layout, north)})),
        ("north pin %s on the south edge" % north, north, "on the south edge",
         lambda: edit_pins(layout.text, {north: to_south(layout, north)})),
    ]
    if supply:
        rows.append(("supply pin %s with a strap moved by one track" % supply, supply, "has no counterpart",
                     lambda: edit_pins(layout.text, {supply: strap_moved(layout, supply)})))
        if any((y1 - y0) > (x1 - x0) for _, _, ((x0, y0), (x1, y1)) in layout.parsed["pins"][supply]["shapes"]):
            rows.append(("supply pin %s with a strap 2 um short at its north end" % supply, supply, "has no counterpart",
                         lambda: edit_pins(layout.text, {supply: strap_short(layout, supply, 2 * layout.units)})))
    rows += [
        ("PINS section missing", "", "cannot run", lambda: PINS_SECTION.sub("", layout.text, count=1)),
        ("pin without a placement", "", "cannot run",
         lambda: edit_pins(layout.text, {north: lambda statement: re.sub(r"\+ (FIXED|PLACED|COVER) \(.*?\) \S+", "", statement)})),
    ]
    return rows


def swapped(layout, first, second):
    """The PINS section with two pin statements in each other's place."""
    match, statements = pins_section(layout.text)
    texts = {first: statements[second].group(0), second: statements[first].group(0)}
    return edit_pins(layout.text, {name: (lambda statement, name=name: texts[name]) for name in texts})


def same_cases(layout, drop):
    """Cases of the comparison where nothing may move, as for an ECO against
    its released layout."""
    pins = [name for name in layout.parsed["pins"] if not compare_pins.is_supply(layout.parsed["pins"][name])]
    first, second = pins[0], pins[1]
    side = compare_pins.edge(layout.parsed["pins"][first], layout.die)
    axis = "X" if side in ("north", "south") else "Y"
    step = track(layout, axis, first)
    rows = [
        ("intact copy", None, "PASS", lambda: layout.text),
        ("%s pin %s moved by one track" % (side, first), first, "placed or shaped",
         lambda: edit_pins(layout.text, {first: move(step if axis == "X" else 0, step if axis == "Y" else 0)})),
        ("pins %s and %s in each other's place in the PINS section" % (first, second), second, "at place",
         lambda: swapped(layout, first, second)),
        ("die %.3f um shorter, the pins left as they are" % (drop / layout.units), "die", "no edge may move",
         lambda: set_die(layout.text, layout.die[3] - drop)),
        ("pin %s missing" % second, second, "missing in the ECO", lambda: edit_pins(layout.text, {second: None}, -1)),
    ]
    supply = layout.first("supply")
    if supply:
        rows.append(("supply pin %s with a strap moved by one track" % supply, supply, "placed or shaped",
                     lambda: edit_pins(layout.text, {supply: strap_moved(layout, supply)})))
    return rows


def run(before, after, same=False):
    result = subprocess.run([sys.executable, COMPARE, before, after] + (["--same"] if same else []),
                            capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a layout of revision A")
    parser.add_argument("--out", required=True, help="scratch folder for the damaged copies")
    parser.add_argument("--shorten", type=float, default=12.42, help="um taken off the north edge")
    parser.add_argument("--keep", action="store_true", help="keep the damaged copies")
    parser.add_argument("--same", action="store_true", help="test the comparison where nothing may move")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print("no layout at %s: the test cannot run" % args.def_file)
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.out, exist_ok=True)
    print("test_compare_pins: damaging copies of %s in %s" % (args.def_file, args.out))
    layout = Layout(args.def_file)
    drop = round(args.shorten * layout.units)
    passed = failed = skipped = 0

    # Check an input that is not there
    absent = os.path.join(args.out, "absent.def")
    print("missing %s file: expecting exit 2" % ("ECO" if args.same else "revision B"))
    code, lines = run(args.def_file, absent, args.same)
    if code == 2:
        print("  failed as expected: %s" % lines[-2])
        passed += 1
    else:
        print("  miss: exit %d" % code)
        failed += 1

    for title, pin, expected, make in (same_cases if args.same else cases)(layout, drop):
        if isinstance(make, str):
            print("%s: not applicable, %s" % (title, make))
            skipped += 1
            continue
        print("%s: expecting %s" % (title, "PASS" if pin is None else "exit 2" if pin == "" else "a fault about '%s'" % expected))
        path = os.path.join(args.out, "damaged.def")
        copy = make()
        if pin is not None and copy == layout.text:
            print("  miss: the damage could not be applied to this layout")
            failed += 1
            continue
        with open(path, "w") as stream:
            stream.write(copy)
        code, lines = run(args.def_file, path, args.same)
        faults = [line for line in lines if line.startswith("fault:")]
        verdict = lines[-1] if lines else ""
        if pin is None:
            good = code == 0 and verdict.startswith("PASS")
            detail = verdict if good else "exit %d, %s" % (code, (faults or [verdict])[:3])
        elif pin == "":
            good = code == 2 and any(expected in line for line in lines)
            detail = lines[-2] if good else "exit %d, %s" % (code, lines[-3:])
        else:
            named = [line for line in faults if line.startswith("fault: %s: " % pin)]
            others = [line for line in faults if line not in named]
            good = code == 1 and any(expected in line for line in named) and not others
            detail = next(line for line in named if expected in line) if good else \
                "exit %d, faults %s%s" % (code, faults[:3], ", also about other pins" if others else "")
        if good:
            print("  %s: %s" % ("passed" if pin is None else "failed as expected", detail))
            passed += 1
        else:
            print("  miss: %s" % detail)
            failed += 1
        if not args.keep:
            os.remove(path)

    print("%d passed, %d failed%s" % (passed, failed, ", %d not applicable" % skipped if skipped else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
