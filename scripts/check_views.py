#!/usr/bin/env python3
"""Check a level's hand-off views against its final layout.

From a hand-off folder of one level (or the files given one by one):
- the LEF's macro has the DEF's name and die size, every signal pin of the
  DEF with the same direction, layer and rectangle, and each supply pin with
  the DEF's straps;
- the Liberty at each corner has one cell of that name, with every signal
  pin of the DEF and the same direction, and the supply pins as pg_pins;
- the netlist's top module has the same ports and directions;
- each SPEF names the design and lists every signal port with its direction;
- each resolved SDC names the design and creates a clock on each clock port
  that the Liberty marks, and is the only constraints file it needs (it
  sources nothing).

Prints one line a check and PASS or FAIL; exits 1 on any fault and 2 on an
input that cannot be read.
"""

import argparse
import glob
import os
import re
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)
import compare_pins  # noqa: E402

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error))


def read_lef(path):
    """Macro name, size and pins (direction, use, list of (layer, rect)) in um."""
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable("%s: no MACRO ... END block" % path)
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable("%s: macro %s has no SIZE" % (path, name))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin, block = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", block)
        use = re.search(r"USE\s+(\w+)\s*;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise Unreadable("%s: pin %s has a RECT before any LAYER" % (path, pin))
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin] = {"direction": DIRECTIONS.get(direction.group(1)) if direction else None,
                     "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    return name, (float(size.group(1)), float(size.group(2))), pins


def read_liberty(path):
    """Cell name, signal pins with their direction, pg pins, clock pins."""
    text = read_text(path)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)
    if len(cells) != 1:
        raise Unreadable("%s: %d cells, not one" % (path, len(cells)))
    pins = {}
    clocks = set()
    for match in re.finditer(r"^\s*pin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{(.*?)(?=^\s*(?:pin|bus)\s*\(|\Z)", text, re.M | re.S):
        name, block = match.group(1), match.group(2)
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", block)
        if not direction:
            raise Unreadable("%s: pin %s has no direction" % (path, name))
        pins[name] = direction.group(1)
        if re.search(r"^\s*clock\s*:\s*true\s*;", block, re.M):
            clocks.add(name)
    pg_pins = set(re.findall(r"pg_pin\s*\(\s*\"([^\"]+)\"\s*\)", text))
    return cells[0], pins, pg_pins, clocks


def read_verilog_ports(path, module):
    """Ports of a module in a netlist with ANSI or non-ANSI declarations,
    buses expanded to bits."""
    text = read_text(path)
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(module), text, re.M | re.S)
    if not match:
        raise Unreadable("%s: no module %s" % (path, module))
    body = match.group(1)
    ports = {}
    for kind, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]*);", body):
        for name in (n.strip() for n in names.split(",")):
            if not name:
                continue
            name = name.lstrip("\\").strip()
            if msb:
                step = 1 if int(msb) >= int(lsb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[name] = kind
    if not ports:
        raise Unreadable("%s: module %s declares no ports" % (path, module))
    return ports


def read_spef(path):
    design = None
    ports = {}
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*") and section == "ports" and not line.startswith("*PORTS"):
                if re.match(r"^\*\d+\s", line):
                    words = line.split()
                    ports[words[0]] = SPEF_DIRECTIONS.get(words[1], words[1])
                    continue
                break
            elif section == "ports" and line.strip():
                words = line.split()
                ports[words[0]] = SPEF_DIRECTIONS.get(words[1], words[1])
    if design is None:
        raise Unreadable("%s: no *DESIGN line" % path)
    return design, ports


def spef_names(path):
    """The name map of a SPEF, to read ports given as *N."""
    names = {}
    section = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = True
            elif section and line.startswith("*PORTS"):
                break
            elif section and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1].replace("\\", "")
    return names


def compare_ports(found, signal, kind):
    """Problems of a view's ports against the DEF's signal pins: each pin
    present with the DEF's direction, and no other."""
    problems = []
    for pin_name, pin in sorted(signal.items()):
        direction = DIRECTIONS.get(pin["direction"])
        if pin_name not in found:
            problems.append("%s %s missing" % (kind, pin_name))
        elif found[pin_name] != direction:
            problems.append("%s %s: direction %s, the DEF has %s" % (kind, pin_name, found[pin_name], direction))
    for pin_name in sorted(set(found) - set(signal)):
        problems.append("%s %s is not a signal pin of the DEF" % (kind, pin_name))
    return problems


class Checker:
    def __init__(self):
        self.faults = 0

    def result(self, title, problems):
        if problems:
            self.faults += 1
            print("FAIL  %s: %d problem%s" % (title, len(problems), "" if len(problems) == 1 else "s"))
            for text in problems[:10]:
                print("      %s" % text)
            if len(problems) > 10:
                print("      and %d more" % (len(problems) - 10))
        else:
            print("pass  %s" % title)


def um(value, units):
    return round(value / units, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", help="hand-off folder of one level, named as the design")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    args = parser.parse_args()

    if args.folder:
        design = os.path.basename(os.path.normpath(args.folder))
        args.def_file = args.def_file or os.path.join(args.folder, design + ".def")
        args.lef = args.lef or os.path.join(args.folder, design + ".lef")
        args.lib = args.lib or sorted(glob.glob(os.path.join(args.folder, design + "_*.lib")))
        args.netlist = args.netlist or os.path.join(args.folder, design + ".v")
        args.spef = args.spef or sorted(glob.glob(os.path.join(args.folder, design + "_*.spef")))
        args.sdc = args.sdc or sorted(glob.glob(os.path.join(args.folder, design + "_*.sdc")))
    missing = [name for name, value in (("DEF", args.def_file), ("LEF", args.lef), ("netlist", args.netlist),
                                        ("Liberty", args.lib), ("SPEF", args.spef), ("SDC", args.sdc)) if not value]
    if missing:
        print("check_views: no %s given or found" % ", ".join(missing))
        return 2

    try:
        layout = compare_pins.read_pins(args.def_file)
        units = layout["units"]
        design = layout["design"]
        die = layout["die"]
        signal = {name: pin for name, pin in layout["pins"].items() if not compare_pins.is_supply(pin)}
        supply = {name: pin for name, pin in layout["pins"].items() if compare_pins.is_supply(pin)}
        print("check_views: %s, %d signal and %d supply pins in %s" % (design, len(signal), len(supply), args.def_file))
        checker = Checker()

        # LEF
        name, size, lef_pins = read_lef(args.lef)
        problems = []
        if name != design:
            problems.append("macro %s, the DEF's design is %s" % (name, design))
        die_size = (um(die[2] - die[0], units), um(die[3] - die[1], units))
        if (round(size[0], 4), round(size[1], 4)) != die_size:
            problems.append("size %g x %g um, die %g x %g um" % (size + die_size))
        for pin_name, pin in sorted(layout["pins"].items()):
            lef = lef_pins.get(pin_name)
            if lef is None:
                problems.append("pin %s missing" % pin_name)
                continue
            expected = sorted((layer, tuple(um(v, units) for v in (x0, y0, x1, y1)))
                              for kind, layer, ((x0, y0), (x1, y1)) in pin["shapes"] if kind == "LAYER")
            if lef["shapes"] != expected:
                problems.append("pin %s: shapes %s, the DEF has %s" % (pin_name, lef["shapes"][:2], expected[:2]))
            direction = DIRECTIONS.get(pin["direction"])
            if lef["direction"] != direction:
                problems.append("pin %s: direction %s, the DEF has %s" % (pin_name, lef["direction"], direction))
        for pin_name in sorted(set(lef_pins) - set(layout["pins"])):
            problems.append("pin %s is not in the DEF" % pin_name)
        checker.result("LEF %s against the DEF (name, size, %d pins with shapes)" % (os.path.basename(args.lef), len(layout["pins"])), problems)

        # Liberty
        clock_ports = set()
        for path in args.lib:
            cell, pins, pg_pins, clocks = read_liberty(path)
            clock_ports |= clocks
            problems = compare_ports(pins, signal, "pin")
            if cell != design:
                problems.append("cell %s, the DEF's design is %s" % (cell, design))
            if pg_pins != set(supply):
                problems.append("pg_pins %s, the DEF's supply pins are %s" % (sorted(pg_pins), sorted(supply)))
            if not clocks:
                problems.append("no pin is marked as a clock")
            checker.result("Liberty %s against the DEF (cell, %d pins, directions, supplies)" % (os.path.basename(path), len(signal)), problems)

        # Netlist
        ports = read_verilog_ports(args.netlist, design)
        problems = compare_ports(ports, signal, "port")
        checker.result("netlist %s, module %s against the DEF (%d ports)" % (os.path.basename(args.netlist), design, len(signal)), problems)

        # Parasitics
        for path in args.spef:
            spef_design, spef_ports = read_spef(path)
            names = spef_names(path)
            spef_ports = {names.get(port, port): direction for port, direction in spef_ports.items()}
            problems = compare_ports(spef_ports, signal, "port")
            if spef_design != design:
                problems.append("design %s, the DEF's is %s" % (spef_design, design))
            checker.result("SPEF %s (design, %d ports)" % (os.path.basename(path), len(signal)), problems)

        # Constraints
        for path in args.sdc:
            text = read_text(path)
            problems = []
            current = re.search(r"^current_design\s+(\S+)", text, re.M)
            if not current or current.group(1) != design:
                problems.append("current_design %s, the DEF's design is %s" % (current.group(1) if current else "missing", design))
            if re.search(r"^\s*source\s", text, re.M):
                problems.append("it sources another file")
            clocked = set(re.findall(r"^create_clock\s.*\[get_ports \{(\S+)\}\]", text, re.M))
            for port in sorted(clock_ports - clocked):
                problems.append("no create_clock on clock port %s" % port)
            for port in sorted(clocked - set(signal)):
                problems.append("a clock on %s, which is no port" % port)
            checker.result("SDC %s (design, clocks on %s, readable alone)" % (os.path.basename(path), ", ".join(sorted(clock_ports))), problems)
    except (Unreadable, compare_pins.DefError) as error:
        print("check_views: cannot run: %s" % error)
        return 2

    print("FAIL: %d checks failed" % checker.faults if checker.faults else "PASS: every view agrees with the layout")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
