#!/usr/bin/env python3
"""Floorplan, scan and layout check of a placed or routed level."""

import argparse
import fnmatch
import os
import re
import sys

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ASAP7_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x128.lef", "fakeregfile_64x64.lef", "fakeram7_64x256.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# DEF orientation names against the flow's
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

# Edge that holds a kit macro's pins, by orientation; all pins are on the
# west edge of the unturned macro
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

# Cells without logic: fill and decap are left out of the utilization, and
# taps as well out of the share of SLVT cells
FILL_PREFIXES = ("FILLER", "DECAP")
PHYSICAL_PREFIXES = FILL_PREFIXES + ("TAPCELL",)

# The specification's limits: the widest plain channel between partitions,
# in um, and the share of SLVT cells, in percent of the standard cells
CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 35.0

# Pin groups placed in order along an edge, as the floorplan document gives
# them: each group lists regular expressions, and its pins must rise from
# west to east (or south to north) in that order, then in name order with
# bit indices counted as numbers
PIN_ORDER = {
    "anadyr_chan": [
        ("north", [r"smp_.*"]),
        ("south", [r"ctl_.*"]),
        ("south", [r"snap_.*"]),
        ("south", [r"rst_n", r"clk", r"scan_en"]),
        ("south", [r"scan_in\[\d+\]"]),
        ("south", [r"scan_out\[\d+\]"]),
    ],
    "anadyr_eq": [
        ("west", [r"csr_.*", r"done_irq", r"reg_.*"]),
        ("south", [r"rst_n", r"clk", r"scan_en"]),
        ("south", [r"scan_in\[[0-7]\]"]),
        ("south", [r"scan_out\[[0-7]\]"]),
    ],
}

# Top pins that stand straight above their partition's pin, with the
# channel number
STREAM_PIN = re.compile(r"smp(\d+)_")


def read_settings(level, revision):
    """Read the make variables of a level's flow settings."""
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|=)\s*(.*?)\s*$")
    files = [os.path.join(PROJECT_ROOT, "flow", "revision_%s.mk" % revision),
             os.path.join(PROJECT_ROOT, "flow", level, "config.mk")]
    for path in files:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            match = pattern.match(line)
            if match and not line.lstrip().startswith("#"):
                values[match.group(1)] = match.group(3)

    def expand(text):
        return re.sub(r"\$\(([A-Z0-9_]+)\)", lambda m: expand(values.get(m.group(1), "")), text)

    return {name: expand(value) for name, value in values.items()}


def pairs(text):
    """Split 'key:value key:value' into a dictionary."""
    return dict(item.split(":", 1) for item in text.split())


def read_lef(paths):
    """Sizes, pin directions and pin centres of the cells in LEF files, and
    the metal layers of each via."""
    cells = {}
    vias = {}
    for path in paths:
        name = None
        pin = None
        via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and name is None and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER" and words[1] in LAYERS:
                vias[via].add(words[1])
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}, "centres": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "RECT" and pin not in cells[name]["centres"]:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                cells[name]["centres"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells, vias


def natural_key(name):
    """Sort key that counts the numbers in a name as numbers."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def statements(text):
    """Split a DEF section into statements that start with '-'."""
    return [part.split() for part in re.split(r"\s;\s", text) if part.strip().startswith("-")]


def route_elements(words):
    """Split the routing of a net into (layer, points, patch, vias) for
    each ROUTED, NEW, FIXED or COVER element."""
    elements = []
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER") or index + 1 >= len(words):
            index += 1
            continue
        layer = words[index + 1]
        points = 0
        patch = False
        vias = []
        index += 2
        while index < len(words) and words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "+"):
            word = words[index]
            if word == "(":
                points += 1
                index = words.index(")", index) + 1
            elif word == "RECT":
                patch = True
                index = words.index(")", index) + 1
            elif word == "VIRTUAL":
                index = words.index(")", index) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                index += 2
            elif word == "TAPER":
                index += 1
            else:
                vias.append(word)
                index += 1
        elements.append((layer, points, patch, vias))
    return elements


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    layout = {"die": die, "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "special_layers": set(), "wire_layers": set(), "via_names": set(), "vias": {}, "rows": []}

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in row.groups())
        layout["rows"].append((x / units, y / units, (x + count_x * step_x) / units))

    for words in statements(section(text, "COMPONENTS")):
        name, master = words[1], words[2]
        status = next((w for w in words if w in ("PLACED", "FIXED", "COVER", "FIRM")), None)
        location = orient = None
        if status:
            index = words.index(status)
            location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
            orient = ORIENTATIONS[words[index + 5]]
        layout["components"][name] = {"master": master, "location": location, "orient": orient}

    for words in statements(section(text, "PINS")):
        name = words[1]
        pin = {"net": words[words.index("NET") + 1], "special": "SPECIAL" in words,
               "layers": [], "location": None,
               "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                pin["location"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        layout["pins"][name] = pin

    for words in statements(section(text, "NETS")):
        name = words[1]
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        layout["nets"][name] = terms
        for layer, points, patch, vias in route_elements(words[index:]):
            if points > 1 or patch:
                layout["wire_layers"].add(layer)
            layout["via_names"].update(vias)

    for words in statements(section(text, "VIAS")):
        layout["vias"][words[1]] = {word for word in words if word in LAYERS}

    for words in statements(section(text, "SPECIALNETS")):
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words) and words[position + 1] in LAYERS:
                layout["special_layers"].add(words[position + 1])

    for words in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" in words and "RECT" in words:
            index = words.index("RECT")
            box = [float(words[index + k]) / units for k in (2, 3, 6, 7)]
            owner = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
            layout["blockages"].append({"box": box, "soft": "SOFT" in words, "owner": owner})
    return layout


class Checker:
    def __init__(self, layout, cells, settings, stage, vias=None):
        self.layout = layout
        self.cells = cells
        self.vias = dict(vias or {})
        self.vias.update(layout["vias"])
        self.settings = settings
        self.stage = stage
        self.faults = []
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        for net, terms in layout["nets"].items():
            for component, pin in terms:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    role = "driver" if layout["pins"][pin]["direction"] == "INPUT" else "load"
                else:
                    direction = self.cell_pin_direction(component, pin)
                    role = "driver" if direction == "OUTPUT" else "load"
                if role == "driver":
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def fault(self, text):
        self.faults.append(text)

    def cell_pin_direction(self, component, pin):
        master = self.layout["components"][component]["master"]
        return self.cells.get(master, {"pins": {}})["pins"].get(pin, "INPUT")

    def master(self, component):
        return self.layout["components"][component]["master"]

    def box(self, component):
        entry = self.layout["components"][component]
        width, height = self.cells[entry["master"]]["size"]
        if entry["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = entry["location"]
        return [x, y, x + width, y + height]

    def is_macro(self, component):
        master = self.master(component)
        return master.startswith("fake") or master == "anadyr_chan"

    def is_partition(self, component):
        return self.master(component) == "anadyr_chan"

    # Utilization: standard cells with taps, without fill and decap, over
    # the core less the macros
    def check_utilization(self):
        core = [float(v) for v in self.settings["CORE_AREA"].split()]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = macro_area = 0.0
        for name, entry in self.layout["components"].items():
            master = entry["master"]
            width, height = self.cells[master]["size"]
            if self.is_macro(name):
                macro_area += width * height
            elif not master.startswith(FILL_PREFIXES):
                cell_area += width * height
        utilization = 100.0 * cell_area / (core_area - macro_area)
        target = self.settings.get("UTILIZATION_TARGET")
        print("utilization: %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)"
              % (utilization, cell_area, core_area, macro_area))
        if target:
            target = float(target)
            if self.stage == "final" and abs(utilization - target) > 1.0:
                self.fault("utilization %.1f%% is not the target %.0f%%" % (utilization, target))
            if self.stage != "final" and utilization > target + 1.0:
                self.fault("utilization %.1f%% already exceeds the final target %.0f%%" % (utilization, target))

    def check_macros(self):
        expected = pairs(self.settings.get("MACRO_ORIENTATIONS", ""))
        macros = [name for name in self.layout["components"] if self.is_macro(name)]
        die = self.layout["die"]
        for name in macros:
            entry = self.layout["components"][name]
            if entry["location"] is None:
                self.fault("macro %s is not placed" % name)
                continue
            want = expected.get(entry["master"])
            if want != entry["orient"]:
                self.fault("macro %s is %s, the setting says %s" % (name, entry["orient"], want))
            box = self.box(name)
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                self.fault("macro %s lies outside the die" % name)
        print("macros: %d checked" % len(macros))
        return macros

    # Keep-outs: no row and no cell within the halo, and a soft blockage
    # of the set width beside each kit macro's pin edge. The blockages only
    # steer placement, and the flow drops them before the final layout.
    def check_keepouts(self, macros):
        halo_x = float(self.settings.get("MACRO_ROWS_HALO_X", 0))
        halo_y = float(self.settings.get("MACRO_ROWS_HALO_Y", 0))
        strips = {master: float(width) for master, width in pairs(self.settings.get("HOLD_STRIPS", "")).items()}
        halos = []
        for name in macros:
            box = self.box(name)
            halos.append((name, [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]))
            master = self.master(name)
            if master not in strips or self.stage == "final":
                continue
            edge = PIN_EDGE.get(self.layout["components"][name]["orient"])
            if edge is None:
                self.fault("macro %s: its pin edge faces neither east nor west" % name)
                continue
            if edge == "west":
                want = [box[0] - halo_x - strips[master], box[1], box[0] - halo_x, box[3]]
            else:
                want = [box[2] + halo_x, box[1], box[2] + halo_x + strips[master], box[3]]
            found = [b for b in self.layout["blockages"]
                     if b["soft"] and all(abs(b["box"][k] - want[k]) < 0.01 for k in range(4))]
            if not found:
                self.fault("macro %s has no hold buffer strip %.2f um wide on its %s edge"
                           % (name, strips[master], edge))
        inside = 0
        for name, entry in self.layout["components"].items():
            if self.stage == "global":
                break
            if self.is_macro(name) or entry["location"] is None:
                continue
            box = self.box(name)
            for macro, halo in halos:
                if box[0] < halo[2] - 1e-3 and halo[0] < box[2] - 1e-3 and box[1] < halo[3] - 1e-3 and halo[1] < box[3] - 1e-3:
                    self.fault("cell %s lies within the keep-out of %s" % (name, macro))
                    inside += 1
                    break
            if inside > 10:
                break
        for x0, y, x1 in self.layout["rows"]:
            for macro, halo in halos:
                if x0 < halo[2] - 1e-3 and halo[0] < x1 - 1e-3 and halo[1] - 1e-3 < y < halo[3] - 0.27 + 1e-3:
                    self.fault("row at y %.2f enters the keep-out of %s" % (y, macro))
                    break
        print("keep-outs: %d macros checked" % len(halos))

    def check_pin_sides(self):
        rules = [rule.split(":") for rule in self.settings.get("PIN_SIDES", "").split()]
        die = self.layout["die"]
        checked = 0
        for name, pin in self.layout["pins"].items():
            if pin["special"]:
                continue
            if pin["location"] is None:
                self.fault("pin %s is not placed" % name)
                continue
            x, y = pin["location"]
            side = ("south" if abs(y - die[1]) < 0.5 else "north" if abs(y - die[3]) < 0.5
                    else "west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else "inside")
            want = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
            if want != side:
                self.fault("pin %s is on the %s edge, the setting says %s" % (name, side, want))
            checked += 1
        print("pin sides: %d pins checked" % checked)

    # Channels: the plain routing space between neighbouring partitions in a
    # row, no wider than the limit and with no row of cells
    def check_channels(self, expected):
        partitions = sorted((self.box(name), name) for name in self.layout["components"]
                            if self.is_partition(name) and self.layout["components"][name]["location"])
        widths = []
        for (left, west), (right, east) in zip(partitions, partitions[1:]):
            if min(left[3], right[3]) <= max(left[1], right[1]):
                continue
            width = right[0] - left[2]
            widths.append(width)
            if width < -1e-3:
                self.fault("partitions %s and %s overlap by %.3f um" % (west, east, -width))
            elif width > CHANNEL_LIMIT + 1e-3:
                self.fault("channel between %s and %s is %.3f um wide, more than %.0f um" % (west, east, width, CHANNEL_LIMIT))
            bottom, top = max(left[1], right[1]), min(left[3], right[3])
            for x0, y, x1 in self.layout["rows"]:
                if x0 < right[0] - 1e-3 and left[2] < x1 - 1e-3 and bottom - 1e-3 < y < top - 1e-3:
                    self.fault("row at y %.2f enters the channel between %s and %s" % (y, west, east))
                    break
        if widths:
            print("channels: %d between %d partitions, %.3f to %.3f um wide" % (len(widths), len(partitions), min(widths), max(widths)))
        elif expected:
            self.fault("no two partitions stand side by side, so no channel can be checked")

    def position_along(self, pin, edge):
        x, y = self.layout["pins"][pin]["location"]
        return x if edge in ("north", "south") else y

    # Pin order: each group rises along its edge in the order of its
    # patterns and then of its names; at the top, each stream pin stands
    # straight above its partition's pin, in channel order
    def check_pin_order(self, level):
        placed = [name for name, pin in self.layout["pins"].items() if not pin["special"] and pin["location"]]
        checked = 0
        for edge, patterns in PIN_ORDER.get(level, []):
            group = []
            for rank, pattern in enumerate(patterns):
                names = [name for name in placed if re.fullmatch(pattern, name)]
                group += sorted(names, key=lambda name: (rank, natural_key(name)))
            if not group:
                self.fault("no pin matches the %s group %s" % (edge, " ".join(patterns)))
                continue
            for before, after in zip(group, group[1:]):
                if self.position_along(after, edge) <= self.position_along(before, edge):
                    self.fault("pin %s at %.3f um does not follow %s at %.3f um on the %s edge"
                               % (after, self.position_along(after, edge), before, self.position_along(before, edge), edge))
                    break
            checked += len(group)
        partitions = sorted((self.box(name)[0], name) for name in self.layout["components"] if self.is_partition(name))
        order = [name for _, name in partitions]
        streams = 0
        for name in placed:
            match = STREAM_PIN.match(name)
            if not match or not order:
                continue
            found = self.partition_pin(self.layout["pins"][name]["net"])
            if found is None:
                self.fault("stream pin %s reaches no partition pin" % name)
                continue
            component, pin = found
            want = int(match.group(1))
            if order.index(component) != want:
                self.fault("stream pin %s feeds %s, partition %d from the west, not %d"
                           % (name, component, order.index(component), want))
            x = self.pin_centre(component, pin)[0]
            if abs(self.layout["pins"][name]["location"][0] - x) > 0.005:
                self.fault("stream pin %s at x %.3f um is not above %s/%s at x %.3f um"
                           % (name, self.layout["pins"][name]["location"][0], component, pin, x))
            streams += 1
        print("pin order: %d pins in %d groups%s" % (checked, len(PIN_ORDER.get(level, [])),
                                                     ", %d stream pins above their partitions" % streams if streams else ""))

    def partition_pin(self, net):
        """Partition pin that a net reaches through buffers, either way."""
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            terms = self.loads.get(net, []) + ([self.driver[net]] if net in self.driver else [])
            for component, pin in terms:
                if component == "PIN":
                    continue
                if self.is_partition(component):
                    return component, pin
                if self.master(component).startswith(("BUF", "HB")):
                    queue.append(self.net_of.get((component, "Y" if pin == "A" else "A")))
        return None

    def pin_centre(self, component, pin):
        entry = self.layout["components"][component]
        width, height = self.cells[entry["master"]]["size"]
        x, y = self.cells[entry["master"]]["centres"][pin]
        if entry["orient"] in ("MY", "R180"):
            x = width - x
        if entry["orient"] in ("MX", "R180"):
            y = height - y
        return entry["location"][0] + x, entry["location"][1] + y

    # SLVT share: standard cells by count, fill, decap, taps and macros left
    # out; a cell counts as SLVT when its master name ends in _SL
    def check_slvt_share(self):
        masters = [entry["master"] for name, entry in self.layout["components"].items()
                   if not self.is_macro(name) and not entry["master"].startswith(PHYSICAL_PREFIXES)]
        slvt = sum(1 for master in masters if master.endswith("_SL"))
        share = 100.0 * slvt / len(masters) if masters else 0.0
        print("SLVT share: %d of %d standard cells, %.1f%% (fill, decap and tap cells left out)" % (slvt, len(masters), share))
        if not masters:
            self.fault("no standard cells to count the SLVT share of")
        elif share > SLVT_LIMIT:
            self.fault("SLVT share %.1f%% exceeds %.0f%% (%d of %d standard cells)" % (share, SLVT_LIMIT, slvt, len(masters)))

    def check_layers(self):
        lowest = LAYERS.index(self.settings.get("MIN_ROUTING_LAYER", "M2"))
        highest = LAYERS.index(self.settings["MAX_ROUTING_LAYER"])
        supply = self.settings["PDN_PIN_LAYER"]
        supply_top = LAYERS.index(self.settings.get("PDN_TOP_LAYER", supply))
        for name, pin in self.layout["pins"].items():
            for layer in pin["layers"]:
                if pin["special"] and layer != supply:
                    self.fault("supply pin %s is on %s, not %s" % (name, layer, supply))
                if not pin["special"] and not lowest <= LAYERS.index(layer) <= highest:
                    self.fault("pin %s is on %s, outside %s to %s" % (name, layer, LAYERS[lowest], LAYERS[highest]))
        for layer in sorted(self.layout["wire_layers"]):
            if not lowest <= LAYERS.index(layer) <= highest:
                self.fault("signal wires on %s, outside %s to %s" % (layer, LAYERS[lowest], LAYERS[highest]))
        for via in sorted(self.layout["via_names"]):
            metals = self.vias.get(via)
            if not metals:
                self.fault("signal via %s has no definition in the LEF or the DEF" % via)
            elif max(LAYERS.index(layer) for layer in metals) > highest:
                self.fault("signal via %s reaches %s, above %s" % (via, max(metals, key=LAYERS.index), LAYERS[highest]))
        for layer in self.layout["special_layers"]:
            if LAYERS.index(layer) > supply_top:
                self.fault("supply wires on %s, above %s" % (layer, LAYERS[supply_top]))
        print("layers: signals %s to %s, supply pins on %s; signal wires on %s, %d kinds of via"
              % (LAYERS[lowest], LAYERS[highest], supply,
                 " ".join(sorted(self.layout["wire_layers"], key=LAYERS.index)) or "no layer",
                 len(self.layout["via_names"])))

    def follow_clock(self, net):
        """Port that reaches a clock net through buffers and clock gates."""
        seen = set()
        while net and net not in seen:
            seen.add(net)
            component, pin = self.driver.get(net, (None, None))
            if component is None:
                return None
            if component == "PIN":
                return pin
            master = self.master(component)
            source = "CLK" if master.startswith("ICG") else "A" if master.startswith(("BUF", "INV", "CKINV", "HB")) else None
            if source is None:
                return None
            net = self.net_of.get((component, source))
        return None

    def scan_enable_tree(self):
        """Nets fed from the scan_en port through buffers and inverters, with
        their count of inversions modulo two."""
        tree = {}
        start = self.layout["pins"].get("scan_en", {}).get("net")
        queue = [(start, 0)] if start else []
        while queue:
            net, parity = queue.pop()
            if net in tree:
                if tree[net] != parity:
                    self.fault("scan enable net %s is reached with both polarities" % net)
                continue
            tree[net] = parity
            for component, pin in self.loads.get(net, []):
                if component == "PIN":
                    continue
                master = self.master(component)
                if master.startswith(("BUF", "HB")):
                    queue.append((self.net_of.get((component, "Y")), parity))
                elif master.startswith("INV"):
                    queue.append((self.net_of.get((component, "Y")), 1 - parity))
        return tree

    def check_scan(self):
        tree = self.scan_enable_tree()
        if not tree:
            self.fault("no scan_en port")
        enables = 0
        for (component, pin), net in self.net_of.items():
            if component == "PIN":
                continue
            master = self.master(component)
            if (master.startswith(("SDF", "ICG")) and pin == "SE") or (master == "anadyr_chan" and pin == "scan_en"):
                enables += 1
                if net not in tree:
                    driver = self.driver.get(net, ("nothing", ""))
                    self.fault("scan enable of %s comes from %s, not from the scan_en port's buffers" % (component, driver[0]))
                elif tree[net] != 0:
                    self.fault("scan enable of %s is inverted" % component)
        for net in tree:
            component = self.driver.get(net, ("PIN", ""))[0]
            if component != "PIN" and not self.master(component).startswith(("BUF", "HB", "INV")):
                self.fault("scan enable net %s is driven by %s" % (net, component))
        print("scan enable: %d pins on a buffered net from the port" % enables)

        flops = {name for name, entry in self.layout["components"].items() if entry["master"].startswith("SDF")}
        plain = [name for name, entry in self.layout["components"].items() if re.match(r"(DFF|DHL|DLL)", entry["master"])]
        if plain:
            self.fault("%d flops without scan, such as %s" % (len(plain), plain[0]))
        sync_first = [name for name in flops
                      if any(fnmatch.fnmatchcase(name, p) for p in self.settings.get("SCAN_SYNC_FIRST", "").split())]
        chains = self.settings["SCAN_CHAIN_CLOCKS"].split()
        on_chain = set()
        for index, clock in enumerate(chains):
            path = self.trace_chain(index)
            if path is None:
                continue
            domains = set()
            for kind, component in path:
                if kind == "flop":
                    domains.add(self.follow_clock(self.net_of.get((component, "CLK"))))
                    on_chain.add(component)
                elif kind == "block":
                    domains.add(self.follow_clock(self.net_of.get((component, "clk"))))
            if domains != {clock}:
                self.fault("chain %d runs through clock domains %s, the setting says %s" % (index, sorted(map(str, domains)), clock))
            for position, (kind, component) in enumerate(path):
                if component in sync_first:
                    after = path[position + 1][1] if position + 1 < len(path) else "scan_out[%d]" % index
                    if self.net_of.get((component, "QN")) not in (self.net_of.get((after, "D")),) and not self.inverts_into(component, after):
                        self.fault("chain %d goes on from synchronizer first stage %s to %s" % (index, component, after))
            flop_count = sum(1 for kind, _ in path if kind == "flop")
            block_count = sum(1 for kind, _ in path if kind == "block")
            print("chain %d: %d flops%s on %s" % (index, flop_count, ", %d partitions" % block_count if block_count else "", clock))
        missing = flops - on_chain
        if missing:
            self.fault("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    def inverts_into(self, first, second):
        net = self.net_of.get((first, "QN"))
        for component, pin in self.loads.get(net, []):
            if component != "PIN" and self.master(component).startswith("INV"):
                if self.net_of.get((component, "Y")) == self.net_of.get((second, "D")):
                    return True
        return False

    def trace_chain(self, index):
        """Walk from scan_in[index] to scan_out[index]."""
        start = self.layout["pins"].get("scan_in[%d]" % index)
        if start is None:
            self.fault("no pin scan_in[%d]" % index)
            return None
        net = start["net"]
        path = []
        seen = set()
        while True:
            if net in seen:
                self.fault("chain %d loops at net %s" % (index, net))
                return None
            seen.add(net)
            steps = self.scan_steps(net, index)
            if len(steps) != 1:
                self.fault("chain %d %s at net %s" % (index, "stops" if not steps else "branches", net))
                return None
            step = steps[0]
            if step[0] == "end":
                return path
            path.append((step[0], step[1]))
            net = step[2]

    def scan_steps(self, net, index):
        """Chain elements that a net reaches through buffers and inverters."""
        steps = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.loads.get(net, []):
                if component == "PIN":
                    if pin == "scan_out[%d]" % index:
                        steps.append(("end", None, None))
                    continue
                master = self.master(component)
                if master.startswith("SDF") and pin == "SI":
                    steps.append(("flop", component, self.net_of.get((component, "QN"))))
                elif master == "anadyr_chan" and pin == "scan_in[%d]" % index:
                    steps.append(("block", component, self.net_of.get((component, "scan_out[%d]" % index))))
                elif master.startswith(("BUF", "HB", "INV")):
                    queue.append(self.net_of.get((component, "Y")))
        return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="anadyr_chan or anadyr_eq")
    parser.add_argument("--revision", default="a")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--stage", default="place", choices=["global", "place", "final"],
                        help="after global placement, cells in keep-outs are not judged")
    args = parser.parse_args()

    if not os.path.exists(args.def_file):
        print("FAIL: no layout at %s" % args.def_file)
        return 1
    print("checking %s (%s, revision %s)" % (args.def_file, args.level, args.revision))
    settings = read_settings(args.level, args.revision)
    cells, vias = read_lef([os.path.join(ASAP7_LEF, name) for name in [TECH_LEF] + KIT_LEFS] + args.lef)
    layout = read_def(args.def_file)
    unknown = {entry["master"] for entry in layout["components"].values()} - set(cells)
    if unknown:
        print("FAIL: no LEF for %s" % ", ".join(sorted(unknown)))
        return 1

    checker = Checker(layout, cells, settings, args.stage, vias)
    if args.level == "anadyr_chan":
        checker.check_utilization()
    macros = checker.check_macros()
    checker.check_keepouts(macros)
    checker.check_channels(args.level == "anadyr_eq")
    checker.check_pin_sides()
    checker.check_pin_order(args.level)
    checker.check_slvt_share()
    checker.check_layers()
    checker.check_scan()

    for text in checker.faults[:50]:
        print("fault: %s" % text)
    if checker.faults:
        print("FAIL: %d faults" % len(checker.faults))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
