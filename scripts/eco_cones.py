#!/usr/bin/env python3
"""Logic of a functional ECO, as edits to a released layout.

Synthesis keeps every register of the RTL under its name and polarity, so
the registers of the released final netlist and of the netlist synthesized
from the changed RTL pair by name (their type suffix aside). The cone of a
register, clock gate, memory or partition input, or output port, is its
logic back to the cone boundary: register and clock gate outputs, input
ports, memory and partition outputs, and constants.

Cones are compared by function, not by structure, because synthesis maps
unchanged logic differently after a small change of the RTL. Every boundary
signal gets the same random words in all netlists, in blocks of even and of
uneven odds, and every net is simulated from the cells' Liberty functions,
which also gives the set of boundary signals that it reads. An endpoint has
a changed cone if its words differ between the final netlist and the new
one, or if it reads a boundary signal that it did not read before, since a
change that only rare patterns show, such as a new register address, still
brings in new signals. An endpoint that only the new netlist has is new.
The released synthesized netlist must agree with the final one at every
endpoint, which checks the simulation on the whole design.

The new and changed cones are built into the final netlist. A new net whose
function some net of the final netlist has is taken from the layout, and
other nets get a new cell and net. Equal words only name the candidates: an
SMT solver proves each one over the cone boundary before it is taken, and a
look-alike that it refutes or cannot decide gets new logic. Constants join a tie cell of the
released layout. Register and clock gate outputs, ports and block pins join
their nets in the layout, ports after their input buffer. Clock pins and
scan enables are listed for the layout script, which hangs them on their
trees once the new cells are placed. A removed register leaves its scan
chain joined around it. Cells of the final netlist that then drive nothing
are swept, starting from the loads that the edits took away.

Equal words are no proof, and the equivalence check of the finished layout
against the changed RTL is. The edit list is Tcl for flow/common/eco.tcl,
which defines its commands.
"""

import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
SCAN_PATH = re.compile(r"^(BUF|HB|INV)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)

# Pattern blocks: each boundary signal is 1 with these odds in one block of
# words. Uneven odds reach decodes of all ones or all zeros, such as a full
# counter or an address compare.
BLOCK_BITS = 1024
BLOCK_ODDS = [("even", 1)] * 8 + [("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 8), ("or", 8)]


class EcoError(Exception):
    pass


def odb_name(text):
    """The database's name for an escaped identifier's text."""
    return text.replace("[", "\\[").replace("]", "\\]")


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


def read_lef(paths):
    """Masters with their signal pins: name -> {"block": bool, "pins": {pin: direction}}."""
    masters = {}
    for path in paths:
        current = name = pin = direction = use = None
        definitions = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and current is None:
                name = words[1]
                current = masters[name] = {"block": False, "pins": {}}
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN" and pin is None:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1].rstrip(";")
            elif words[0] == "USE" and pin is not None:
                use = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction not in ("INPUT", "OUTPUT"):
                            raise EcoError("%s: pin %s of %s has direction %s, which an ECO does not map"
                                           % (path, pin, name, direction))
                        current["pins"][pin] = direction
                    pin = None
                elif pin is None and words[1] == name:
                    current = None
    return masters


def parse_function(text, where):
    """A Liberty function of sums of products as a tree: ("not", x), ("and", [..]), ("or", [..]),
    ("const", bit) or ("pin", name)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise EcoError("%s: function %r has an operator that this script does not read" % (where, text))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def term():
        token = take()
        if token == "!":
            return ("not", term())
        if token == "(":
            inner = total()
            if take() != ")":
                raise EcoError("%s: unbalanced function %r" % (where, text))
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def product():
        parts = [term()]
        while peek() == "*":
            take()
            parts.append(term())
        return ("and", parts)

    def total():
        parts = [product()]
        while peek() == "+":
            take()
            parts.append(product())
        return ("or", parts)

    tree = total()
    if position[0] != len(tokens):
        raise EcoError("%s: unread end of function %r" % (where, text))
    return tree


def python_expression(tree):
    kind, value = tree
    if kind == "not":
        return "(mask ^ %s)" % python_expression(value)
    if kind == "const":
        return "mask" if value else "0"
    if kind == "pin":
        return "v[%r]" % value
    return "(%s)" % (" & " if kind == "and" else " | ").join(python_expression(part) for part in value)


def smt_expression(tree, inputs):
    kind, value = tree
    if kind == "not":
        return "(not %s)" % smt_expression(value, inputs)
    if kind == "const":
        return "true" if value else "false"
    if kind == "pin":
        return inputs[value]
    if len(value) == 1:
        return smt_expression(value[0], inputs)
    return "(%s %s)" % (kind, " ".join(smt_expression(part, inputs) for part in value))


def compile_function(text, where):
    """A Liberty function of sums of products, as Python over words of bits."""
    return eval("lambda v, mask: " + python_expression(parse_function(text, where)))


def read_liberty(paths):
    """Output functions of the combinational cells: master -> {pin: function}."""
    functions = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell is not None and pin is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Netlist:
    """A flat gate netlist: instances with their pin nets, and the nets' drivers and loads."""

    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.instances = {}
        self.buses = {}
        self.read(path)
        self.connect()

    def fail(self, message):
        raise EcoError("%s: %s" % (self.path, message))

    def read(self, path):
        self.tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.expect("module")
        self.design = self.next()
        while self.next() != ";":
            pass
        while True:
            word = self.next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.fail("an assign statement, which this script does not read")
            else:
                self.instance(word)
        del self.tokens

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("ends early")
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            self.fail("%r where %r should stand" % (found, token))

    @staticmethod
    def identifier(token):
        return odb_name(token[1:]) if token.startswith("\\") else token

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        while True:
            name = self.identifier(self.next())
            if width is not None:
                self.buses[name] = width
            if kind != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = kind
            separator = self.next()
            if separator == ";":
                break
            if separator != ",":
                self.fail("%r in a declaration" % separator)

    def bits(self, name):
        if name not in self.buses:
            return [name]
        high, low = self.buses[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(self):
        """The nets of a connection, most significant first; ("const", bit) for a constant bit."""
        token = self.next()
        if token == ")":
            self.position -= 1
            return []
        if token == "{":
            nets = []
            while True:
                nets += self.expression()
                separator = self.next()
                if separator == "}":
                    return nets
                if separator != ",":
                    self.fail("%r in a concatenation" % separator)
        if "'" in token:
            size, value = token.split("'")
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                self.fail("the constant %s has unknown bits" % token)
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()])
            return [("const", (number >> bit) & 1) for bit in range(int(size) - 1, -1, -1)]
        name = self.identifier(token)
        if self.peek() == "[":
            self.next()
            high = low = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return self.bits(name)

    def instance(self, master):
        if master not in self.masters:
            self.fail("cell %s has no LEF" % master)
        name = self.identifier(self.next())
        self.expect("(")
        pins = {}
        lef_pins = self.masters[master]["pins"]
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                self.fail("%r in the connections of %s" % (token, name))
            pin = self.next()
            self.expect("(")
            nets = self.expression()
            self.expect(")")
            if not nets:
                continue
            if len(nets) == 1 and pin in lef_pins:
                pins[pin] = nets[0]
                continue
            for offset, net in enumerate(nets):
                pins["%s[%d]" % (pin, len(nets) - 1 - offset)] = net
        self.expect(";")
        if name in self.instances:
            self.fail("instance %s twice" % name)
        for pin in pins:
            if pin not in lef_pins:
                self.fail("%s (%s) has no pin %s" % (name, master, pin))
        self.instances[name] = {"master": master, "pins": pins}

    def connect(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = ("port", port)
            elif kind == "output":
                self.loads[port].append(("port", port))
            else:
                self.fail("port %s is %s, which this script does not map" % (port, kind))
        for name, instance in self.instances.items():
            directions = self.masters[instance["master"]]["pins"]
            for pin, net in instance["pins"].items():
                if isinstance(net, tuple):
                    continue
                if directions[pin] == "OUTPUT":
                    if net in self.drivers:
                        self.fail("net %s has two drivers, %s and %s/%s" % (net, self.drivers[net], name, pin))
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.instances[name]["master"]
        if self.masters[master]["block"]:
            return "macro"
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "gate"
        return "logic"

    def inputs(self, name):
        instance = self.instances[name]
        directions = self.masters[instance["master"]]["pins"]
        return sorted((pin, net) for pin, net in instance["pins"].items() if directions[pin] == "INPUT")

    def outputs(self, name):
        instance = self.instances[name]
        directions = self.masters[instance["master"]]["pins"]
        return sorted((pin, net) for pin, net in instance["pins"].items() if directions[pin] == "OUTPUT")


class Patterns:
    """The same words for each boundary signal in every netlist."""

    def __init__(self, seed):
        self.seed = seed
        self.width = BLOCK_BITS * len(BLOCK_ODDS)
        self.mask = (1 << self.width) - 1
        self.memo = {}
        self.indexes = {}

    def bit(self, token):
        """The token's place in the support sets."""
        return 1 << self.indexes.setdefault(token, len(self.indexes))

    def word(self, token):
        if token not in self.memo:
            generator = random.Random(hashlib.sha256(("%s %s" % (self.seed, token)).encode()).digest())
            value = 0
            for kind, count in BLOCK_ODDS:
                block = generator.getrandbits(BLOCK_BITS)
                for _ in range(count - 1):
                    extra = generator.getrandbits(BLOCK_BITS)
                    block = block & extra if kind == "and" else block | extra
                value = (value << BLOCK_BITS) | block
            self.memo[token] = value
        return self.memo[token]


class Simulation:
    """Words of every net of a netlist under the boundary patterns, and the
    boundary signals that each net reads (its support)."""

    def __init__(self, netlist, functions, patterns):
        self.netlist = netlist
        self.functions = functions
        self.patterns = patterns
        self.values = {}
        self.supports = {}
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise EcoError("%s: no Liberty function for %s/%s" % (self.netlist.path, master, pin))
            self.compiled[key] = compile_function(text, master)
        return self.compiled[key]

    def token(self, net):
        """The boundary signal that a net is, else None."""
        driver = self.netlist.drivers.get(net)
        if driver is None:
            raise EcoError("%s: net %s has no driver" % (self.netlist.path, net))
        if driver[0] == "port":
            return "port " + net
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind == "register":
            return "register %s %s" % (register_base(name), pin)
        if kind in ("gate", "macro"):
            return "%s %s %s" % (kind, name, pin)
        return None

    def support(self, net):
        if isinstance(net, tuple):
            return 0
        self.of(net)
        return self.supports[net]

    def of(self, net):
        """The words of a net, worked out without recursion, since adder chains run deep."""
        if isinstance(net, tuple):
            return self.patterns.mask if net[1] else 0
        stack = [(net, False)]
        visiting = set()
        values = self.values
        supports = self.supports
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            token = self.token(current)
            if token is not None:
                values[current] = self.patterns.word(token)
                supports[current] = self.patterns.bit(token)
                continue
            name, pin = self.netlist.drivers[current]
            inputs = self.netlist.inputs(name)
            if not expanded:
                if current in visiting:
                    raise EcoError("%s: a combinational loop through %s" % (self.netlist.path, current))
                visiting.add(current)
                stack.append((current, True))
                stack.extend((source, False) for _, source in inputs
                             if not isinstance(source, tuple) and source not in values)
                continue
            visiting.discard(current)
            words = {}
            support = 0
            for input_pin, source in inputs:
                words[input_pin] = self.of(source) if isinstance(source, tuple) else values[source]
                if not isinstance(source, tuple):
                    support |= supports[source]
            master = self.netlist.instances[name]["master"]
            try:
                values[current] = self.function(master, pin)(words, self.patterns.mask)
            except KeyError as error:
                raise EcoError("%s: %s/%s has no net on pin %s" % (self.netlist.path, name, master, error))
            supports[current] = support
        return values[net]

    def signature(self, net):
        return (self.of(net), self.support(net))

    def endpoints(self, skip_outputs):
        """Words at every register, clock gate and memory input and output port: key -> (net, words)."""
        found = {}
        netlist = self.netlist
        for name in netlist.instances:
            kind = netlist.kind(name)
            if kind not in ("register", "gate", "macro"):
                continue
            key = register_base(name) if kind == "register" else name
            for pin, net in netlist.inputs(name):
                if kind == "register" and pin in ("SI", "SE"):
                    continue
                found[(kind, key, pin)] = (net, self.signature(net))
        for port, direction in netlist.ports.items():
            if direction == "output" and not any(port.startswith(prefix) for prefix in skip_outputs):
                if port not in netlist.drivers:
                    raise EcoError("%s: output %s has no driver" % (netlist.path, port))
                found[("port", port, "")] = (port, self.signature(port))
        return found


class Prover:
    """Proof by an SMT solver that a net of the new netlist and a net of the layout have the same
    function of the cone boundary. Equal words are not enough to take a net from the layout: a
    decode of many signals, such as a register write at one address in one state, differs only
    in patterns that the words do not reach."""

    def __init__(self, functions, solver, timeout):
        self.functions = functions
        self.solver = shutil.which(solver)
        if self.solver is None:
            raise EcoError("the SMT solver %s is not on the path, so no net can be taken from the layout" % solver)
        self.timeout = timeout
        self.trees = {}
        self.proven = 0
        self.refuted = []
        self.undecided = []

    def tree(self, master, pin):
        if (master, pin) not in self.trees:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise EcoError("no Liberty function for %s/%s" % (master, pin))
            self.trees[(master, pin)] = parse_function(text, master)
        return self.trees[(master, pin)]

    def cone(self, simulation, net, prefix, symbols, lines):
        """Define a net's cone in SMT, boundary signals as shared constants; returns its term."""
        netlist = simulation.netlist
        terms = {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in terms:
                continue
            token = simulation.token(current)
            if token is not None:
                terms[current] = symbols.setdefault(token, "b%d" % len(symbols))
                continue
            name, pin = netlist.drivers[current]
            inputs = netlist.inputs(name)
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for _, source in inputs if not isinstance(source, tuple))
                continue
            operands = {}
            for input_pin, source in inputs:
                if isinstance(source, tuple):
                    operands[input_pin] = "true" if source[1] else "false"
                else:
                    operands[input_pin] = terms[source]
            terms[current] = "%s%d" % (prefix, len(terms))
            expression = smt_expression(self.tree(netlist.instances[name]["master"], pin), operands)
            lines.append("(define-fun %s () Bool %s)" % (terms[current], expression))
        return terms[net]

    def same(self, new_simulation, new_net, final_simulation, final_net):
        symbols = {}
        definitions = []
        new_term = self.cone(new_simulation, new_net, "n", symbols, definitions)
        final_term = self.cone(final_simulation, final_net, "f", symbols, definitions)
        script = ["(declare-const %s Bool)" % symbol for symbol in symbols.values()]
        script += definitions
        script += ["(assert (not (= %s %s)))" % (new_term, final_term), "(check-sat)"]
        try:
            result = subprocess.run([self.solver, "-in", "-smt2", "-T:%d" % self.timeout], input="\n".join(script) + "\n",
                                    capture_output=True, text=True, timeout=self.timeout + 30)
            answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()
        except subprocess.TimeoutExpired:
            answer = "timeout"
        if answer == "unsat":
            self.proven += 1
            return True
        if answer == "sat":
            self.refuted.append((new_net, final_net))
        else:
            self.undecided.append((new_net, final_net, answer[:80]))
        return False


class Edits:
    """The edits to the final netlist, kept also as a model of it for the sweep."""

    def __init__(self, final, new, final_values, new_values, scan_enable, prover):
        self.final = final
        self.new = new
        self.final_values = final_values
        self.new_values = new_values
        self.prover = prover
        self.scan_enable = scan_enable
        self.mask = new_values.patterns.mask
        self.lines = {"cells": [], "nets": [], "pins": [], "clocks": [], "scan": [], "removals": [], "renames": []}
        self.resolved = {}
        self.created = {"cell": set(), "net": set()}
        self.created_cells = collections.Counter()
        self.reused = 0
        self.registers_new = set()
        self.pin_net = {}
        self.extra_loads = collections.defaultdict(list)
        self.removed = set()
        self.leaving = set()
        self.bridged = set()
        self.final_registers = {register_base(name): name for name in final.instances if final.kind(name) == "register"}

        # Nets of the layout by words, original logic ahead of buffer copies, constants only from tie cells
        self.by_signature = collections.defaultdict(list)
        ranked = []
        for net, driver in final.drivers.items():
            if driver[0] == "port" or final.kind(driver[0]) != "logic":
                continue
            master = final.instances[driver[0]]["master"]
            signature = final_values.signature(net)
            if signature[0] in (0, self.mask) and not master.startswith("TIE"):
                continue
            ranked.append((1 if BUFFER.match(master) else 0, net, signature))
        for _, net, signature in sorted(ranked, key=lambda item: item[:2]):
            self.by_signature[signature[0]].append((net, signature))

    def known(self, signature, proof=None):
        """A net of the layout with the words of a new net, and where a proof is given, with its
        function, else None."""
        for net, candidate in self.by_signature.get(signature[0], []):
            if not differs(candidate, signature) and (proof is None or proof(net)):
                return net
        return None

    @staticmethod
    def quote(name):
        return "{%s}" % name

    def unique(self, name, what):
        if what == "net":
            taken = name in self.final.drivers or name in self.final.loads or name in self.final.ports
        else:
            taken = name in self.final.instances
        if taken or name in self.created[what]:
            raise EcoError("the new %s name %s is taken" % (what, name))
        self.created[what].add(name)
        return name

    @staticmethod
    def new_name(name):
        return "eco" + name if name.startswith("_") else "eco_" + name

    def add_cell(self, name, master):
        self.lines["cells"].append("eco_cell %s %s" % (self.quote(name), master))
        self.created_cells[master] += 1

    def add_net(self, name):
        self.lines["nets"].append("eco_net %s" % self.quote(name))

    def connect(self, instance, pin, net, load=True, section="pins"):
        """Connect a pin of a final or new cell, moving it off its net in the model."""
        self.lines[section].append("eco_pin %s %s %s" % (self.quote(instance), pin, self.quote(net)))
        self.model_connect(instance, pin, net, load)

    def model_connect(self, instance, pin, net, load=True):
        if instance in self.final.instances:
            self.pin_net[(instance, pin)] = net
        if load:
            self.extra_loads[net].append((instance, pin))

    def current_net(self, instance, pin):
        if (instance, pin) in self.pin_net:
            return self.pin_net[(instance, pin)]
        return self.final.instances[instance]["pins"].get(pin)

    def loads(self, net):
        """Loads of a final net after the edits so far."""
        result = []
        for load in self.final.loads.get(net, []):
            if load[0] == "port" or (load[0] not in self.removed and self.current_net(*load) == net):
                result.append(load)
        for load in self.extra_loads.get(net, []):
            if load[0] not in self.removed and (load[0] not in self.final.instances or self.current_net(*load) == net):
                result.append(load)
        return result

    def port_net(self, port):
        """A port's net in the final netlist, after its input buffer if it has one."""
        loads = self.final.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port":
            name = loads[0][0]
            outputs = self.final.outputs(name)
            if BUFFER.match(self.final.instances[name]["master"]) and len(outputs) == 1:
                return outputs[0][1]
        return port

    def final_output(self, instance, pin):
        net = self.current_net(instance, pin)
        if net is None:
            net = self.unique(self.new_name(instance + "_" + pin), "net")
            self.add_net(net)
            self.connect(instance, pin, net, load=False)
        return net

    def create_sequential(self, name):
        """A register or clock gate of the new netlist that the final netlist lacks, with its output nets."""
        if name in self.resolved:
            return self.resolved[name]
        self.add_cell(self.unique(name, "cell"), self.new.instances[name]["master"])
        outputs = {}
        for pin, net in self.new.outputs(name):
            outputs[pin] = self.unique(self.new_name(net), "net")
            self.add_net(outputs[pin])
            self.connect(name, pin, outputs[pin], load=False)
        self.resolved[name] = outputs
        return outputs

    def constant(self, value, load):
        """A tie net of the released layout, or a new tie cell where it has none of that value."""
        known = self.known((self.mask if value else 0, 0))
        if known is not None:
            self.reused += 1
            return known
        master = "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"
        name = self.unique(self.new_name("tie_" + load), "cell")
        net = self.unique(self.new_name("tie_" + load), "net")
        self.add_cell(name, master)
        self.add_net(net)
        self.connect(name, "H" if value else "L", net, load=False)
        return net

    def boundary(self, net):
        """The final netlist's net where a new net is a cone boundary or logic that the layout has, else None."""
        driver = self.new.drivers.get(net)
        if driver is None:
            raise EcoError("%s: net %s has no driver" % (self.new.path, net))
        if driver[0] == "port":
            if net not in self.final.ports:
                raise EcoError("port %s is not in the final netlist" % net)
            return self.port_net(net)
        name, pin = driver
        kind = self.new.kind(name)
        if kind == "register":
            base = register_base(name)
            if base in self.registers_new:
                return self.create_sequential(name)[pin]
            if base not in self.final_registers:
                raise EcoError("register %s of the new netlist is not in the final netlist" % name)
            return self.final_output(self.final_registers[base], pin)
        if kind == "gate":
            if name in self.final.instances:
                return self.final_output(name, pin)
            return self.create_sequential(name)[pin]
        if kind == "macro":
            if name not in self.final.instances:
                raise EcoError("memory %s of the new netlist is not in the final netlist" % name)
            return self.final_output(name, pin)
        if self.new.instances[name]["master"].startswith("TIE"):
            return self.constant(1 if self.new.instances[name]["master"].startswith("TIEHI") else 0, name)
        known = self.known(self.new_values.signature(net),
                           lambda candidate: self.prover.same(self.new_values, net, self.final_values, candidate))
        if known is not None:
            self.reused += 1
        return known

    def resolve(self, net, load):
        """The final netlist's net for a net of the new netlist, built where it is missing."""
        if isinstance(net, tuple):
            return self.constant(net[1], load)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.resolved:
                stack.pop()
                continue
            found = self.boundary(current)
            if found is not None:
                self.resolved[current] = found
                stack.pop()
                continue
            name, _ = self.new.drivers[current]
            missing = [source for _, source in self.new.inputs(name)
                       if not isinstance(source, tuple) and source not in self.resolved]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            cell = self.unique(self.new_name(name), "cell")
            self.add_cell(cell, self.new.instances[name]["master"])
            for pin, output in self.new.outputs(name):
                created = self.unique(self.new_name(output), "net")
                self.add_net(created)
                self.connect(cell, pin, created, load=False)
                self.resolved[output] = created
            for pin, source in self.new.inputs(name):
                if isinstance(source, tuple):
                    self.connect(cell, pin, self.constant(source[1], cell + "_" + pin))
                else:
                    self.connect(cell, pin, self.resolved[source])
        return self.resolved[net]

    def clock(self, instance, pin, net):
        """Connect a clock pin: to a new clock gate's output, or listed for the tree of its root."""
        driver = self.new.drivers.get(net)
        if driver is None:
            raise EcoError("clock net %s of %s has no driver" % (net, instance))
        if driver[0] == "port":
            root = net
        else:
            name, gate_pin = driver
            if self.new.kind(name) != "gate":
                raise EcoError("clock pin %s/%s is driven by %s, not by a port or clock gate" % (instance, pin, name))
            if name not in self.final.instances:
                self.connect(instance, pin, self.create_sequential(name)[gate_pin])
                return
            root = self.final.instances[name]["pins"].get(gate_pin)
            if root is None:
                raise EcoError("clock gate %s drives no net in the final netlist" % name)
        self.lines["clocks"].append("eco_clock %s %s %s" % (self.quote(instance), pin, self.quote(root)))
        self.model_connect(instance, pin, root)

    def data(self, instance, pin, net):
        if net == self.scan_enable:
            self.lines["scan"].append("eco_scan_enable %s %s" % (self.quote(instance), pin))
            self.model_connect(instance, pin, self.port_net(net))
        else:
            self.connect(instance, pin, self.resolve(net, instance + "_" + pin))

    def scan_successor(self, register):
        """The pin where the register's chain link ends, through buffers, delay cells and inverter
        pairs: the next flop's scan input or a scan output's buffer. Flops that leave too are
        passed over, and their links count as joined."""
        queue = [self.current_net(register, "QN")]
        seen = set()
        found = []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads(net):
                if load[0] == "port":
                    continue
                name, pin = load
                master = self.final.instances[name]["master"]
                if pin == "SI" and name in self.leaving:
                    self.bridged.add(name)
                    queue.append(self.current_net(name, "QN"))
                elif pin == "SI" and REGISTER.match(master):
                    found.append(load)
                elif SCAN_PATH.match(master) and len(self.final.inputs(name)) == 1:
                    for _, output in self.final.outputs(name):
                        if self.final.ports.get(output) == "output":
                            found.append(load)
                        else:
                            queue.append(output)
        if len(found) != 1:
            raise EcoError("removed register %s has %d scan successors, not one" % (register, len(found)))
        return found[0]

    def bridge_chain(self, name):
        """Join a removed register's chain around it; returns the net that the link leaves."""
        if name in self.bridged:
            return None
        successor = self.scan_successor(name)
        source = self.current_net(name, "SI")
        if source is None:
            raise EcoError("removed register %s has no scan input net" % name)
        left = self.current_net(*successor)
        self.connect(successor[0], successor[1], source, section="removals")
        return left

    def remove(self, name, check=True):
        for pin, _ in self.final.outputs(name):
            net = self.current_net(name, pin)
            if check and net is not None and self.loads(net):
                raise EcoError("%s is to be removed, but %s still has loads such as %s" % (name, net, self.loads(net)[:3]))
        self.lines["removals"].append("eco_remove %s" % self.quote(name))
        self.removed.add(name)

    def sweep(self, seeds):
        """Remove logic of the final netlist that drives nothing, from the nets that lost loads."""
        swept = collections.Counter()
        queue = [net for net in seeds if net is not None and not isinstance(net, tuple)]
        while queue:
            net = queue.pop()
            driver = self.final.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] in self.removed:
                continue
            name = driver[0]
            if self.final.kind(name) != "logic":
                continue
            outputs = [self.current_net(name, pin) for pin, _ in self.final.outputs(name)]
            if any(output in self.final.ports or self.loads(output) for output in outputs if output is not None):
                continue
            inputs = [self.current_net(name, pin) for pin, _ in self.final.inputs(name)]
            self.remove(name)
            swept[self.final.instances[name]["master"]] += 1
            queue.extend(net for net in inputs if net is not None and not isinstance(net, tuple))
        return swept


def differs(before, after):
    """Whether the function of (words, support) after differs from before: other words, or
    signals read that were not read before. A change that only rare patterns show, such as a
    new register address, still brings in new signals. Signals that are no longer read with
    the same words are taken for logic that synthesis found redundant."""
    return before[0] != after[0] or after[1] & ~before[1] != 0


def compare(before, after):
    changed = sorted(key for key in after if key in before and differs(before[key][1], after[key][1]))
    added = sorted(key for key in after if key not in before)
    gone = sorted(key for key in before if key not in after)
    return changed, added, gone


def keys_of(keys, kind):
    return sorted({key[1] for key in keys if key[0] == kind})


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released-synth", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--final", required=True, help="final netlist of the released layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and memories")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-output", default="scan_out", help="outputs that scan insertion rewires")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--solver", default="z3", help="SMT solver that proves a net of the layout fit for reuse")
    parser.add_argument("--solver-timeout", type=int, default=60, help="seconds for each proof")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    try:
        print("eco_cones: reading %d LEF and %d Liberty files" % (len(args.lef), len(args.liberty)))
        masters = read_lef(args.lef)
        functions = read_liberty(args.liberty)
        netlists = {}
        for label, path in (("released", args.released_synth), ("new", args.new_synth), ("final", args.final)):
            netlists[label] = Netlist(path, masters)
            print("eco_cones: %s netlist %s: %d cells" % (label, path, len(netlists[label].instances)))
        released, new, final = netlists["released"], netlists["new"], netlists["final"]
        if not released.design == new.design == final.design:
            raise EcoError("the netlists are of %s, %s and %s" % (released.design, new.design, final.design))
        for label, netlist in (("new", new), ("final", final)):
            if set(netlist.ports) != set(released.ports):
                raise EcoError("the %s netlist's ports differ from the released ones: %s" % (
                    label, sorted(set(netlist.ports) ^ set(released.ports))[:5]))

        print("eco_cones: simulating %d patterns in each netlist" % (BLOCK_BITS * len(BLOCK_ODDS)))
        patterns = Patterns(args.seed)
        values = {label: Simulation(netlist, functions, patterns) for label, netlist in netlists.items()}
        endpoints = {label: values[label].endpoints([args.scan_output]) for label in values}

        # The released synthesis and layout must agree, or the simulation or the layout is wrong
        changed, added, gone = compare(endpoints["released"], endpoints["final"])
        if changed or added or gone:
            raise EcoError("the final netlist differs from the released synthesis at %d endpoints, such as %s"
                           % (len(changed) + len(added) + len(gone), (changed + added + gone)[:3]))
        print("eco_cones: released synthesis and final netlist agree at %d endpoints" % len(endpoints["final"]))
        del values["released"], endpoints["released"]

        changed, added, gone = compare(endpoints["final"], endpoints["new"])
        registers_new = keys_of(added, "register")
        registers_gone = keys_of(gone, "register")
        registers_changed = sorted(set(keys_of(changed, "register")) - set(registers_new))
        gates_new = keys_of(added, "gate")
        gates_gone = keys_of(gone, "gate")
        gates_changed = sorted(set(keys_of(changed, "gate")) - set(gates_new))
        ports_changed = keys_of(changed, "port")
        if keys_of(added, "macro") or keys_of(gone, "macro"):
            raise EcoError("memories or memory pins added or removed: %s" % (keys_of(added, "macro") + keys_of(gone, "macro")))
        print("eco_cones: registers %d new, %d changed, %d removed; clock gates %d new, %d changed, %d removed"
              % (len(registers_new), len(registers_changed), len(registers_gone),
                 len(gates_new), len(gates_changed), len(gates_gone)))

        prover = Prover(functions, args.solver, args.solver_timeout)
        edits = Edits(final, new, values["final"], values["new"], args.scan_enable, prover)
        edits.registers_new = set(registers_new)
        new_registers = {register_base(name): name for name in new.instances if new.kind(name) == "register"}
        for base in registers_changed:
            if new_registers[base] != edits.final_registers[base]:
                edits.lines["renames"].append("eco_rename %s %s" % (
                    edits.quote(edits.final_registers[base]), edits.quote(new_registers[base])))

        # New registers and clock gates first, so that cones can read them
        for base in registers_new:
            edits.create_sequential(new_registers[base])
        for name in gates_new:
            edits.create_sequential(name)

        # Drive every changed and new endpoint
        seeds = []
        for kind, key, pin in changed + added:
            net = endpoints["new"][(kind, key, pin)][0]
            if kind == "port":
                driver = final.drivers.get(key)
                if driver is None or driver[0] == "port" or not BUFFER.match(final.instances[driver[0]]["master"]):
                    raise EcoError("output %s has no output buffer in the final netlist to take its new cone" % key)
                buffer_pin = final.inputs(driver[0])[0][0]
                seeds.append(edits.current_net(driver[0], buffer_pin))
                edits.connect(driver[0], buffer_pin, edits.resolve(net, key))
                continue
            if kind == "register":
                instance = new_registers[key] if key in edits.registers_new else edits.final_registers[key]
            else:
                instance = key
            if instance in final.instances:
                seeds.append(edits.current_net(instance, pin))
            if pin == "CLK":
                edits.clock(instance, pin, net)
            else:
                edits.data(instance, pin, net)

        # Registers and clock gates that the new netlist drops leave first,
        # their chains joined around them; the sweep then takes the logic
        # that only they and the changed cones read
        for base in registers_gone:
            if base not in edits.final_registers:
                raise EcoError("removed register %s is not in the final netlist" % base)
        for name in gates_gone:
            if name not in final.instances:
                raise EcoError("removed clock gate %s is not in the final netlist" % name)
        leaving = [edits.final_registers[base] for base in registers_gone] + gates_gone
        edits.leaving = set(leaving)
        for name in leaving:
            if name in edits.final_registers.values():
                seeds.append(edits.bridge_chain(name))
        for name in leaving:
            seeds += [edits.current_net(name, pin) for pin, _ in final.inputs(name)]
            edits.remove(name, check=False)
        swept = edits.sweep(seeds)
        for name in leaving:
            loads = [load for pin, _ in final.outputs(name) for load in edits.loads(edits.current_net(name, pin))]
            if loads:
                raise EcoError("removed %s is still read by %s" % (name, loads[:3]))
    except EcoError as error:
        print("eco_cones: %s" % error)
        print("ERROR: the ECO cannot be mapped")
        return 1

    removed = collections.Counter(final.instances[name]["master"] for name in edits.removed)
    figures = [
        ("registers new", len(registers_new)),
        ("registers changed", len(registers_changed)),
        ("registers removed", len(registers_gone)),
        ("clock gates new", len(gates_new)),
        ("clock gates changed", len(gates_changed)),
        ("clock gates removed", len(gates_gone)),
        ("output ports changed", len(ports_changed)),
        ("endpoints changed", len(changed)),
        ("endpoints new", len(added)),
        ("cells added", sum(edits.created_cells.values())),
        ("nets added", len(edits.created["net"])),
        ("nets taken from the layout", edits.reused),
        ("look-alikes refused", len(prover.refuted)),
        ("look-alikes undecided", len(prover.undecided)),
        ("cells removed", sum(removed.values())),
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("# ECO cones of %s: released synthesis %s, new synthesis %s, final netlist %s\n" % (
            final.design, args.released_synth, args.new_synth, args.final))
        for label, value in figures:
            stream.write("%-28s %d\n" % (label, value))
        for title, counts in (("cells added by master", edits.created_cells), ("cells removed by master", removed)):
            stream.write("\n%s\n" % title)
            for master, count in sorted(counts.items()):
                stream.write("  %-28s %d\n" % (master, count))
        look_alikes = ["%s of the new netlist, not %s of the layout: %s" % item
                       for item in [pair + ("another function",) for pair in prover.refuted] + prover.undecided]
        for title, items in (("new registers", registers_new), ("changed registers", registers_changed),
                             ("removed registers", registers_gone), ("new clock gates", gates_new),
                             ("changed clock gates", gates_changed), ("removed clock gates", gates_gone),
                             ("changed output ports", ports_changed),
                             ("look-alike nets of the layout, built new instead", look_alikes)):
            stream.write("\n%s\n" % title)
            for item in items:
                stream.write("  %s\n" % item)

    with open(args.edits, "w") as stream:
        stream.write("# Generated file: ECO edits of %s, written by scripts/eco_cones.py from %s, %s and %s. Do not edit.\n"
                     % (final.design, args.released_synth, args.new_synth, args.final))
        for section, title in (("cells", "New cells"), ("nets", "New nets"), ("pins", "Connections"),
                               ("clocks", "Clock pins, hung on their tree once placed"),
                               ("scan", "Scan enables, joined to the nearest enable net once placed"),
                               ("removals", "Chains joined around removed registers, removed and swept cells"),
                               ("renames", "Registers that synthesis named with another suffix")):
            stream.write("\n# %s\n" % title)
            for line in edits.lines[section]:
                stream.write(line + "\n")

    for label, value in figures:
        print("eco_cones: %-28s %d" % (label, value))
    print("eco_cones: swept cells by master: %s" % (", ".join("%s %d" % item for item in sorted(swept.items())) or "none"))
    print("eco_cones: edit list %s, report %s" % (args.edits, args.report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
