#!/usr/bin/env python3
"""Maps the logic of a functional change onto the spare cells of a routed base, in metal only.

Nets of the new netlist are matched to nets of the base by random simulation signatures, and no match
is taken without a proof over its whole support: an address decode makes two different nets agree on
every random vector, so a signature alone is no evidence.
"""
import argparse
import collections
import copy
import gzip
import itertools
import os
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXHAUSTIVE_INPUTS = 20
COFACTOR_REGISTERS = 3
MAPPING_ROUNDS = 8
GATE_UM = 20.0
LOCAL_UM = 15.0
SCAN_ENABLE_PINS = ("SE",)
SCAN_DATA_PINS = ("SI",)


def fail(message):
    raise SystemExit(f"hold_eco_map: {message}")


# liberty

class Expression:
    """A Liberty boolean function, as a tree and as bitwise Python over integer vectors."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]|\S)")

    def __init__(self, text):
        self.text = text
        self.tokens = [token for token in self.TOKEN.findall(text) if token.strip()]
        self.position = 0
        self.variables = []
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"cannot read the function {text!r}")
        self.code = self.python(self.tree)
        arguments = ", ".join(f"v_{index}" for index in range(len(self.variables)))
        self.function = eval(f"lambda {arguments}{', ' if arguments else ''}M: ({self.code}) & M")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.position += 1
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary(self):
        token = self.peek()
        if token == "!":
            self.position += 1
            tree = ("not", self.parse_unary())
        elif token == "(":
            self.position += 1
            tree = self.parse_or()
            if self.peek() != ")":
                fail(f"cannot read the function {self.text!r}")
            self.position += 1
        elif token in ("0", "1"):
            self.position += 1
            tree = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            self.position += 1
            if token not in self.variables:
                self.variables.append(token)
            tree = ("var", token)
        else:
            fail(f"cannot read the function {self.text!r}")
        while self.peek() == "'":
            self.position += 1
            tree = ("not", tree)
        return tree

    def python(self, tree):
        kind, value = tree
        if kind == "var":
            return f"v_{self.variables.index(value)}"
        if kind == "const":
            return "M" if value else "0"
        if kind == "not":
            return f"(~{self.python(value)})"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(self.python(term) for term in value) + ")"

    def evaluate(self, values, mask=MASK):
        return self.function(*[values[name] for name in self.variables], mask)

    def blif(self, nets, output, fresh, tree=None):
        """BLIF tables for the function, with the given nets for its variables, driving output."""
        kind, value = tree if tree is not None else self.tree
        if kind == "var":
            return [f".names {nets[value]} {output}", "1 1"]
        if kind == "const":
            return [f".names {output}"] + (["1"] if value else [])
        if kind == "not":
            inner = fresh()
            return self.blif(nets, inner, fresh, value) + [f".names {inner} {output}", "0 1"]
        lines = []
        inputs = []
        for term in value:
            inner = fresh()
            lines += self.blif(nets, inner, fresh, term)
            inputs.append(inner)
        if kind == "xor":
            while len(inputs) > 2:
                inner = fresh()
                lines += [f".names {inputs[0]} {inputs[1]} {inner}", "01 1", "10 1"]
                inputs = [inner] + inputs[2:]
            return lines + [f".names {inputs[0]} {inputs[1]} {output}", "01 1", "10 1"]
        lines.append(".names " + " ".join(inputs) + f" {output}")
        if kind == "and":
            lines.append("1" * len(inputs) + " 1")
        else:
            for position in range(len(inputs)):
                lines.append("-" * position + "1" + "-" * (len(inputs) - position - 1) + " 1")
        return lines


class Fresh:
    def __init__(self, prefix):
        self.prefix = prefix
        self.count = 0

    def __call__(self):
        self.count += 1
        return f"{self.prefix}{self.count}"


def cell_blif(cell, pins, names, fresh):
    """BLIF tables of one cell instance, with its nets by BLIF name; open inputs read 0."""
    lines = []
    nets = {}
    for pin in cell.inputs:
        if pin in pins:
            nets[pin] = names(pins[pin])
        else:
            nets[pin] = fresh()
            lines.append(f".names {nets[pin]}")
    for pin in cell.outputs:
        if pin in pins:
            lines += cell.functions[pin].blif(nets, names(pins[pin]), fresh)
    return lines


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.kind = "comb"

    def finish(self):
        self.inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.kind == "flop":
            self.finish_flop()
        elif self.kind == "comb":
            for pin in self.outputs:
                if pin not in self.functions:
                    self.kind = "other"

    def finish_flop(self):
        """The data pin and the polarity in which the cell stores it, with scan held off."""
        expression = self.next_state
        data = [name for name in expression.variables if name not in SCAN_ENABLE_PINS + SCAN_DATA_PINS]
        if len(data) != 1:
            fail(f"{self.name}: cannot tell the data pin of next_state {expression.text!r}")
        self.data_pin = data[0]
        self.clock_pin = self.clocked_on.variables[0]
        results = set()
        for value in (0, 1):
            for scan in (0, 1):
                values = {self.data_pin: value, **{pin: 0 for pin in SCAN_ENABLE_PINS}, **{pin: scan for pin in SCAN_DATA_PINS}}
                results.add((value, expression.evaluate(values, 1)))
        if results == {(0, 0), (1, 1)}:
            self.stored_inverted = False
        elif results == {(0, 1), (1, 0)}:
            self.stored_inverted = True
        else:
            fail(f"{self.name}: next_state {expression.text!r} does not follow its data pin with scan off")

    def output_value(self, pin, state, mask=MASK):
        """An output of a flop from its state, which is the value that its data pin took."""
        stored = (~state & mask) if self.stored_inverted else state
        values = {self.state[0]: stored, self.state[1]: ~stored & mask}
        return self.functions[pin].evaluate(values, mask)

    def output_inverted(self, pin):
        return self.output_value(pin, MASK) == 0


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        comment = False
        with opener(path, "rt") as stream:
            for line in stream:
                if comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1]
                    comment = False
                line = re.sub(r"/\*.*?\*/", "", line)
                if "/*" in line:
                    line, comment = line.split("/*", 1)[0], True
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name)
                    elif kind == "pin" and cell and len(stack) == 3:
                        pin = name
                    elif kind in ("ff", "latch") and cell and len(stack) == 3:
                        cell.kind = "flop" if kind == "ff" else "latch"
                        cell.state = [part.strip() for part in name.split(",")]
                    elif kind == "statetable" and cell:
                        cell.kind = "clock_gate"
                    closes = line.count("}") - (line.count("{") - 1)
                else:
                    closes = line.count("}") - line.count("{")
                    match = attribute.match(line)
                    if match and cell:
                        key, value = match.group(1), match.group(2).strip('"')
                        if key == "direction" and pin and len(stack) == 3:
                            cell.directions[pin] = value
                        elif key == "function" and pin and len(stack) == 3:
                            cell.functions[pin] = Expression(value)
                        elif key == "next_state" and len(stack) == 3:
                            cell.next_state = Expression(value)
                        elif key == "clocked_on" and len(stack) == 3:
                            cell.clocked_on = Expression(value)
                        elif key == "clock_gating_integrated_cell":
                            cell.kind = "clock_gate"
                for _ in range(max(closes, 0)):
                    kind = stack.pop() if stack else None
                    if kind == "pin":
                        pin = None
                    elif kind == "cell" and cell:
                        cell.finish()
                        cells.setdefault(cell.name, cell)
                        cell = None
    return cells


# lef

def read_lef(paths):
    """Macro sizes and pin directions and centres, in microns."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "size": (0.0, 0.0), "pins": {}, "directions": {}, "uses": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macro["directions"][pin] = words[1].lower()
                elif words[0] == "USE" and pin:
                    macro["uses"][pin] = words[1].lower()
                elif words[0] == "RECT" and pin and pin not in macro["pins"]:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    macro["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    return macros


# def

def read_def(path):
    """Component places and pin places, in microns; the NETS section is not read."""
    components = {}
    pins = {}
    units = 1000.0
    section = None
    record = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            record += words
            if record[-1] != ";":
                continue
            if section == "COMPONENTS" and record[0] == "-":
                name, master = record[1], record[2]
                for index, word in enumerate(record):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x, y, orient = float(record[index + 2]), float(record[index + 3]), record[index + 5]
                        components[name] = (master, x / units, y / units, orient)
                        break
                else:
                    components[name] = (master, None, None, None)
            elif section == "PINS" and record[0] == "-":
                name = record[1]
                for index, word in enumerate(record):
                    if word in ("PLACED", "FIXED", "COVER"):
                        pins[name] = (float(record[index + 2]) / units, float(record[index + 3]) / units)
                        break
            record = []
    return components, pins


def pin_position(macro, orient, x, y, pin):
    width, height = macro["size"]
    px, py = macro["pins"].get(pin, (width / 2, height / 2))
    if orient in ("S", "R180"):
        px, py = width - px, height - py
    elif orient in ("FS", "MX"):
        py = height - py
    elif orient in ("FN", "MY"):
        px = width - px
    return (x + px, y + py)


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def odb_name(token):
    """The name that odb and DEF give a Verilog identifier: escaped ones keep brackets behind backslashes."""
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token


def constant_bits(token):
    width, _, value = token.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    digits = digits.replace("x", "0").replace("z", "0")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    size = int(width) if width else 32
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(size))]


class Netlist:
    """A flat structural netlist, bit by bit."""

    def __init__(self, path, cells, macros):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.stream = TOKEN.findall(text)
        self.position = 0
        self.path = path
        self.widths = {}
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.assigns = []
        self.cells = cells
        self.macros = macros
        self.read()
        self.connect()

    def take(self):
        self.position += 1
        return self.stream[self.position - 1]

    def peek(self):
        return self.stream[self.position]

    def bits(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.bits()
                token = self.take()
                if token == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = odb_name(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take()
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        width = self.widths.get(name)
        if width is not None:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def read(self):
        while self.position < len(self.stream):
            token = self.take()
            if token == "module":
                while self.take() != ";":
                    pass
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.take()
                    low = int(self.take())
                    self.take()
                    width = (high, low)
                while True:
                    name = odb_name(self.take())
                    self.widths[name] = width
                    if token != "wire":
                        self.ports[name] = token
                        self.port_order.append(name)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.bits()
                self.take()
                right = self.bits()
                self.take()
                if len(left) != len(right):
                    fail(f"{self.path}: an assign of unequal widths")
                self.assigns += list(zip(left, right))
            else:
                master, name = token, odb_name(self.take())
                if self.take() != "(":
                    fail(f"{self.path}: cannot read the instance {name} of {master}")
                pins = {}
                while self.peek() != ")":
                    if self.take() != ".":
                        fail(f"{self.path}: cannot read a pin of {name}")
                    pin = self.take()
                    self.take()
                    bits = [] if self.peek() == ")" else self.bits()
                    self.take()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek() == ",":
                        self.take()
                self.take()
                self.take()
                self.instances[name] = (master, pins)

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell and pin in cell.directions:
            return cell.directions[pin]
        macro = self.macros.get(master)
        if macro and pin in macro["directions"]:
            return macro["directions"][pin]
        fail(f"{self.path}: no library or LEF gives the pin {pin} of {master}")

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, kind in self.ports.items():
            for bit in self.port_bits(port):
                if kind == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for index, (left, right) in enumerate(self.assigns):
            self.driver[left] = ("assign", index)
            self.loads[right].append(("assign", index))
        self.pin_nets = {}
        for name, (master, pins) in self.instances.items():
            if master not in self.cells and master not in self.macros:
                fail(f"{self.path}: no library or LEF holds {master} of {name}")
            for pin, bit in pins.items():
                if self.direction(master, pin) == "output":
                    if bit in self.driver:
                        fail(f"{self.path}: the net {bit} has two drivers")
                    self.driver[bit] = ("cell", name, pin)
                else:
                    self.loads[bit].append(("cell", name, pin))

    def port_bits(self, port):
        width = self.widths[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]

    def cell(self, name):
        return self.cells.get(self.instances[name][0])


# simulation

def source_value(key, seed):
    return random.Random(f"{seed}:{key}").getrandbits(WIDTH)


class Simulation:
    """Signatures of every net from named sources, shared by name between two netlists."""

    def __init__(self, netlist, register_key, seed):
        self.netlist = netlist
        self.register_key = register_key
        self.seed = seed
        self.values = {}
        self.sources = {}
        self.order = self.topological()
        for net, key in self.sources.items():
            self.values[net] = self.source(key, net)
        for item in self.order:
            self.evaluate(item, self.values)

    def source_key(self, net):
        """The source that drives a net, or None where logic drives it."""
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("const", 0)
        if driver[0] == "port":
            return ("port", driver[1])
        if driver[0] == "assign":
            return None
        name, pin = driver[1], driver[2]
        cell = self.netlist.cell(name)
        if cell is None:
            return ("macro", name, pin)
        if cell.kind == "flop":
            return ("register", self.register_key(name), pin)
        if cell.kind == "comb":
            return None
        return ("other", name, pin)

    def source(self, key, net):
        if key[0] == "const":
            return MASK if key[1] else 0
        if key[0] == "register":
            master = self.netlist.instances[self.register_instance(net)][0]
            state = source_value(("register", key[1]), self.seed)
            return self.netlist.cells[master].output_value(key[2], state)
        return source_value(key, self.seed)

    def register_instance(self, net):
        return self.netlist.driver[net][1]

    def topological(self):
        """Combinational cells and assigns in an order where every input comes first."""
        netlist = self.netlist
        nodes = []
        for name, (master, _) in netlist.instances.items():
            cell = netlist.cells.get(master)
            if cell is not None and cell.kind == "comb" and cell.outputs:
                nodes.append(("cell", name))
        nodes += [("assign", index) for index in range(len(netlist.assigns))]
        waiting = {}
        users = collections.defaultdict(list)
        ready = []
        for node in nodes:
            count = 0
            for net in self.node_inputs(node):
                key = self.source_key(net)
                if key is None:
                    count += 1
                    users[net].append(node)
                else:
                    self.sources[net] = key
            waiting[node] = count
            if count == 0:
                ready.append(node)
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for net in self.node_outputs(node):
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(nodes):
            fail(f"{netlist.path}: the logic has a loop")
        for net in netlist.loads:
            if net not in self.sources and self.source_key(net) is not None:
                self.sources[net] = self.source_key(net)
        return order

    def node_inputs(self, node):
        if node[0] == "assign":
            return [self.netlist.assigns[node[1]][1]]
        master, pins = self.netlist.instances[node[1]]
        return [pins[pin] for pin in self.netlist.cells[master].inputs if pin in pins]

    def node_outputs(self, node):
        if node[0] == "assign":
            return [self.netlist.assigns[node[1]][0]]
        master, pins = self.netlist.instances[node[1]]
        return [pins[pin] for pin in self.netlist.cells[master].outputs if pin in pins]

    def evaluate(self, node, values, mask=MASK):
        if node[0] == "assign":
            left, right = self.netlist.assigns[node[1]]
            values[left] = values[right]
            return
        master, pins = self.netlist.instances[node[1]]
        cell = self.netlist.cells[master]
        inputs = {pin: values.get(pins.get(pin), 0) if pin in pins else 0 for pin in cell.inputs}
        for pin in cell.outputs:
            if pin in pins:
                values[pins[pin]] = cell.functions[pin].evaluate(inputs, mask)

    def cone(self, net):
        return self.cones([net])

    def cones(self, roots):
        """The sources and the logic, in evaluation order, behind some nets."""
        sources = {}
        nodes = []
        seen = set()
        stack = [(net, False) for net in roots]
        while stack:
            current, expanded = stack.pop()
            key = self.sources.get(current) or self.source_key(current)
            if key is not None:
                sources[current] = key
                continue
            driver = self.netlist.driver[current]
            node = ("cell", driver[1]) if driver[0] == "cell" else ("assign", driver[1])
            if expanded:
                nodes.append(node)
                continue
            if node in seen:
                continue
            seen.add(node)
            stack.append((current, True))
            for input_net in self.node_inputs(node):
                stack.append((input_net, False))
        return sources, nodes

    def value_with(self, net, assignment, mask):
        """A net's value where the sources take the given vectors."""
        sources, nodes = self.cone(net)
        values = {}
        for source_net, key in sources.items():
            if key[0] == "const":
                values[source_net] = mask if key[1] else 0
            elif key[0] == "register":
                master = self.netlist.instances[self.register_instance(source_net)][0]
                state = assignment[("register", key[1])]
                stored = self.netlist.cells[master]
                values[source_net] = stored.output_value(key[2], state, mask)
            else:
                values[source_net] = assignment[key]
        for node in nodes:
            self.evaluate(node, values, mask)
        return values[net] & mask


def cofactor_value(simulation, net, overrides):
    """A net's signature with some registers held at constant states."""
    sources, nodes = simulation.cone(net)
    values = {}
    for source_net, key in sources.items():
        state = overrides.get(("register", key[1])) if key[0] == "register" else None
        if state is None:
            values[source_net] = simulation.values[source_net]
        else:
            master = simulation.netlist.instances[simulation.register_instance(source_net)][0]
            values[source_net] = simulation.netlist.cells[master].output_value(key[2], MASK if state else 0)
    for node in nodes:
        simulation.evaluate(node, values)
    return values[net]


def source_support(simulation, net):
    keys = set()
    for key in simulation.cone(net)[0].values():
        if key[0] == "register":
            keys.add(("register", key[1]))
        elif key[0] != "const":
            keys.add(key)
    return keys


# proofs

def blif_name(text):
    return "s_" + re.sub(r"[^A-Za-z0-9_]", "_", str(text))


def logic_blif(simulation, roots, prefix, overrides=None):
    """BLIF tables for the logic behind some nets, with the named sources as inputs. Registers
    named in overrides take a constant state."""
    overrides = overrides or {}
    sources, nodes = simulation.cones(roots)
    netlist = simulation.netlist
    fresh = Fresh(prefix + "t")
    names = {}
    lines = []
    inputs = set()

    def name(net):
        if net not in names:
            names[net] = f"{prefix}{len(names)}"
        return names[net]

    for net, key in sources.items():
        if key[0] == "const":
            lines += [f".names {name(net)}"] + (["1"] if key[1] else [])
        elif key[0] == "register" and ("register", key[1]) in overrides:
            master = netlist.instances[simulation.register_instance(net)][0]
            inverted = netlist.cells[master].output_inverted(key[2])
            level = overrides[("register", key[1])] ^ inverted
            lines += [f".names {name(net)}"] + (["1"] if level else [])
        elif key[0] == "register":
            master = netlist.instances[simulation.register_instance(net)][0]
            inverted = netlist.cells[master].output_inverted(key[2])
            source = blif_name(("register", key[1]))
            inputs.add(source)
            lines += [f".names {source} {name(net)}", "0 1" if inverted else "1 1"]
        else:
            source = blif_name(key)
            inputs.add(source)
            lines += [f".names {source} {name(net)}", "1 1"]
    for node in nodes:
        if node[0] == "assign":
            left, right = netlist.assigns[node[1]]
            lines += [f".names {name(right)} {name(left)}", "1 1"]
            continue
        master, pins = netlist.instances[node[1]]
        lines += cell_blif(netlist.cells[master], pins, name, fresh)
    return lines, name, inputs


def write_miter(path, pairs, first, second, overrides=None):
    """A BLIF whose outputs are the differences of net pairs, the first of each pair taken in the
    first simulation's netlist and the second in the second's."""
    first_lines, first_name, first_inputs = logic_blif(first, [pair[0] for pair in pairs], "a", overrides)
    second_lines, second_name, second_inputs = logic_blif(second, [pair[1] for pair in pairs], "b")
    outputs = []
    lines = []
    for position, (left, right, invert) in enumerate(pairs):
        output = f"d{position}"
        outputs.append(output)
        lines += [f".names {first_name(left)} {second_name(right)} {output}"] + (["00 1", "11 1"] if invert else ["01 1", "10 1"])
    inputs = sorted(first_inputs | second_inputs)
    text = [".model miter", ".inputs " + " ".join(inputs), ".outputs " + " ".join(outputs)]
    with open(path, "w") as stream:
        stream.write("\n".join(text + first_lines + second_lines + lines + [".end"]) + "\n")
    return outputs


def exhaustive_pattern(index, size):
    """The vector whose bit j is bit index of j, for every j below size."""
    half = 1 << index
    pattern = ((1 << half) - 1) << half
    length = 2 * half
    while length < size:
        pattern |= pattern << length
        length *= 2
    return pattern & ((1 << size) - 1)


class Prover:
    def __init__(self, new_simulation, base_simulation, work):
        self.new = new_simulation
        self.base = base_simulation
        self.work = work
        self.count = collections.Counter()

    def equal(self, new_net, base_net, invert, overrides=None):
        """A net of the new netlist, with some registers held constant, against a base net."""
        overrides = overrides or {}
        support = source_support(self.new, new_net) - set(overrides)
        support = sorted(support | source_support(self.base, base_net), key=str)
        if len(support) <= EXHAUSTIVE_INPUTS:
            self.count["exhaustive"] += 1
            size = 1 << len(support)
            mask = (1 << size) - 1
            assignment = {key: mask if level else 0 for key, level in overrides.items()}
            for index, key in enumerate(support):
                assignment[key] = exhaustive_pattern(index, size)
            left = self.new.value_with(new_net, assignment, mask)
            right = self.base.value_with(base_net, assignment, mask)
            return left == ((~right & mask) if invert else right), "exhaustive"
        self.count["sat"] += 1
        verdict = prove_pairs(self.work, [(new_net, base_net, invert)], self.new, self.base, overrides)[0]
        if verdict is None:
            fail(f"ABC gave no verdict on {new_net} against {base_net}")
        return verdict, "sat"


def prove_pairs(work, pairs, first, second, overrides=None):
    """Each pair of nets proved equal (True), shown to differ (False) or left open (None). A SAT sweep
    of one miter settles the equal ones, a signature that differs shows a difference, and ABC's iprove
    decides each one left."""
    path = os.path.join(work, "miter.blif")
    rest = os.path.join(work, "miter_rest.blif")
    outputs = write_miter(path, pairs, first, second, overrides)
    if os.path.exists(rest):
        os.remove(rest)
    command = f"read_blif {path}; strash; &get -n; &fraig -x; &sat -a -z -C 100000; &put; write_blif {rest}"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(rest):
        fail(f"ABC could not sweep the miter:\n{(result.stdout + result.stderr)[-2000:]}")
    constants = blif_constant_outputs(rest)
    verdicts = []
    for output, (left, right, invert) in zip(outputs, pairs):
        if constants.get(output) == 0:
            verdicts.append(True)
            continue
        right_value = second.values.get(right, 0)
        left_value = cofactor_value(first, left, overrides) if overrides else first.values.get(left, 0)
        if left_value != ((~right_value & MASK) if invert else right_value):
            verdicts.append(False)
            continue
        single = os.path.join(work, "pair.blif")
        write_miter(single, [(left, right, invert)], first, second, overrides)
        result = subprocess.run(["yosys-abc", "-c", f"read_blif {single}; strash; iprove"], capture_output=True, text=True)
        if "UNSATISFIABLE" in result.stdout:
            verdicts.append(True)
        elif "SATISFIABLE" in result.stdout:
            verdicts.append(False)
        else:
            verdicts.append(None)
    return verdicts


def blif_lines(path):
    """The lines of a BLIF as words, with continued lines joined."""
    text = open(path).read().replace("\\\n", " ")
    return [line.split() for line in text.split("\n")]


def blif_constant_outputs(path):
    """Outputs of a BLIF that are constants, through buffers."""
    tables = {}
    outputs = []
    lines = blif_lines(path)
    position = 0
    while position < len(lines):
        words = lines[position]
        position += 1
        if not words:
            continue
        if words[0] == ".outputs":
            outputs += words[1:]
        elif words[0] == ".names":
            rows = []
            while position < len(lines) and lines[position] and not lines[position][0].startswith("."):
                rows.append(lines[position])
                position += 1
            tables[words[-1]] = (words[1:-1], rows)
    constants = {}
    for output in outputs:
        net = output
        inverted = False
        while net in tables and len(tables[net][0]) == 1:
            inputs, rows = tables[net]
            if rows == [["0", "1"]]:
                inverted = not inverted
            elif rows != [["1", "1"]]:
                break
            net = inputs[0]
        if net in tables and not tables[net][0]:
            level = 1 if tables[net][1] == [["1"]] else 0
            constants[output] = level ^ inverted
    return constants


# spares

class Spare:
    def __init__(self, name, master, group, position):
        self.name = name
        self.master = master
        self.group = group
        self.position = position
        self.domain = None


def clock_domain(netlist, net, depth=0):
    """The clock port behind a clock net, through buffers and inverters; None through anything else."""
    driver = netlist.driver.get(net)
    if driver is None or depth > 64:
        return None
    if driver[0] == "port":
        return driver[1]
    if driver[0] == "assign":
        return clock_domain(netlist, netlist.assigns[driver[1]][1], depth + 1)
    master, pins = netlist.instances[driver[1]]
    cell = netlist.cells.get(master)
    if cell is None or cell.kind != "comb" or len(cell.inputs) != 1:
        return None
    return clock_domain(netlist, pins[cell.inputs[0]], depth + 1)


def find_spares(netlist, components, macros, prefix):
    spares = {}
    tie_nets = {}
    for name, (master, pins) in netlist.instances.items():
        if not name.startswith(prefix):
            continue
        group = name[len(prefix):].split("_")[0]
        cell = netlist.cell(name)
        if cell is None:
            fail(f"{name}: the spare's master {master} is not in the libraries")
        if cell.kind == "comb" and not cell.inputs:
            for pin in cell.outputs:
                level = cell.functions[pin].evaluate({}, 1)
                if pin in pins:
                    tie_nets[(group, level)] = pins[pin]
            continue
        if name not in components or components[name][1] is None:
            fail(f"{name}: the spare has no place in the DEF")
        component = components[name]
        position = pin_position(macros[master], component[3], component[1], component[2], "")
        spares[name] = Spare(name, master, group, position)
    ties = set(tie_nets.values())
    free = {}
    used = []
    for name, spare in spares.items():
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if cell.kind == "flop":
            spare.domain = clock_domain(netlist, pins.get(cell.clock_pin, ""))
            inputs = [cell.data_pin]
            outputs = []
        else:
            inputs = cell.inputs
            outputs = cell.outputs
        tied = all(pins.get(pin) in ties for pin in inputs)
        open_outputs = all(pin not in pins or not netlist.loads.get(pins[pin]) for pin in outputs)
        if tied and open_outputs and cell.kind in ("flop", "comb"):
            free[name] = spare
        else:
            used.append(name)
    return free, used, tie_nets


# the change

def compare_points(new, base, pairs, ignored):
    """Every sink that both netlists have, with its net in each: register data pins, output ports
    and the data inputs of macros and clock gates."""
    compared = []
    for new_name, base_name in sorted(pairs.items()):
        new_cell, base_cell = new.cell(new_name), base.cell(base_name)
        new_net = new.instances[new_name][1].get(new_cell.data_pin, "1'b0")
        base_net = base.instances[base_name][1].get(base_cell.data_pin, "1'b0")
        compared.append(("register", new_name, base_name, base_cell.data_pin, new_net, base_net))
    for port, kind in new.ports.items():
        if kind != "output":
            continue
        for bit in new.port_bits(port):
            if not any(pattern.match(bit) for pattern in ignored):
                compared.append(("port", bit, bit, None, bit, bit))
    for name, (master, pins) in new.instances.items():
        cell = new.cell(name)
        kind = "macro" if cell is None else cell.kind
        if kind not in ("macro", "clock_gate") or name not in base.instances:
            continue
        base_pins = base.instances[name][1]
        for pin, net in pins.items():
            if new.direction(master, pin) == "output" or any(pattern.match(pin) for pattern in ignored):
                continue
            if pin in SCAN_ENABLE_PINS or clock_domain(new, net):
                continue
            compared.append((kind, name, name, pin, net, base_pins.get(pin, "1'b0")))
    return compared


def edited(netlist, edits):
    """A copy of a netlist with some pins moved to other nets."""
    result = copy.copy(netlist)
    result.instances = dict(netlist.instances)
    for instance, pin, _, net in edits:
        master, pins = result.instances[instance]
        if pins is netlist.instances[instance][1]:
            pins = dict(pins)
            result.instances[instance] = (master, pins)
        pins[pin] = net
    result.connect()
    return result


def register_names(netlist):
    return {name for name in netlist.instances if netlist.cell(name) and netlist.cell(name).kind == "flop"}


def strip_suffix(name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


def match_registers(new_registers, base_registers):
    """Base register name for each new one, by name and then by name without the synthesis suffix."""
    pairs = {name: name for name in new_registers if name in base_registers}
    rest_new = {strip_suffix(name): name for name in new_registers - set(pairs)}
    rest_base = collections.defaultdict(list)
    for name in base_registers - set(pairs.values()):
        rest_base[strip_suffix(name)].append(name)
    for key, name in rest_new.items():
        if len(rest_base.get(key, ())) == 1:
            pairs[name] = rest_base[key][0]
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--ignore-pins", nargs="*", default=["scan_in*", "scan_out*"],
                        help="macro pins and output ports whose function scan changes")
    parser.add_argument("--seed", default="hold")
    parser.add_argument("--max-changed", type=int, default=64,
                        help="more changed sinks than this means the base is not the function the change was made on")
    arguments = parser.parse_args()
    work = os.path.join(arguments.out, "work")
    os.makedirs(work, exist_ok=True)

    cells = read_liberty(arguments.liberty)
    macros = read_lef(arguments.lef)
    components, def_pins = read_def(arguments.def_file)
    new = Netlist(arguments.new, cells, macros)
    base = Netlist(arguments.base, cells, macros)
    log = []

    def note(text):
        log.append(text)
        print(text)

    # registers by name
    new_registers = register_names(new)
    base_registers = {name for name in register_names(base) if not name.startswith(arguments.spare_prefix)}
    pairs = match_registers(new_registers, base_registers)
    added = sorted(new_registers - set(pairs))
    removed = sorted(base_registers - set(pairs.values()))
    if removed:
        fail(f"{len(removed)} base registers have no counterpart in the new netlist: {', '.join(removed[:10])}")
    base_key = {base_name: new_name for new_name, base_name in pairs.items()}
    new_simulation = Simulation(new, lambda name: name, arguments.seed)
    base_simulation = Simulation(base, lambda name: base_key.get(name, "base:" + name), arguments.seed)
    prover = Prover(new_simulation, base_simulation, work)

    # sinks whose function differs, by a proof over every shared sink
    ignored = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in arguments.ignore_pins]
    compared = compare_points(new, base, pairs, ignored)
    verdicts = prove_pairs(work, [(item[4], item[5], False) for item in compared], new_simulation, base_simulation)
    changed = []
    for item, verdict in zip(compared, verdicts):
        if verdict is None:
            fail(f"the proof of {item[0]} {item[1]} {item[3] or ''} was left undecided")
        if verdict:
            continue
        if item[0] == "port":
            fail(f"the output {item[1]} changes without a register; a metal change cannot rewire a port here")
        changed.append(item[:5])
    note(f"shared sinks compared: {len(compared)}, proved unchanged: {sum(1 for verdict in verdicts if verdict)}")
    note(f"new registers: {len(added)}, changed sinks: {len(changed)}")
    if len(changed) > arguments.max_changed:
        fail(f"{len(changed)} sinks changed, more than {arguments.max_changed}: {', '.join(item[2] for item in changed[:10])}")

    # base nets by signature
    index = collections.defaultdict(list)
    for net, value in base_simulation.values.items():
        driver = base.driver.get(net)
        if driver is None or (driver[0] == "cell" and driver[1].startswith(arguments.spare_prefix)):
            continue
        if value in (0, MASK):
            continue
        index[value].append(net)

    # the change's logic, cut at nets the base has
    targets = []
    for name in added:
        cell = new.cell(name)
        targets.append(("new", name, new.instances[name][1][cell.data_pin]))
    for _, _, base_name, pin, net in changed:
        targets.append(("sink", (base_name, pin), net))
    added_set = set(added)

    def twin(net, value, overrides):
        """Base nets proved equal to a net of the new netlist, or a constant."""
        if value in (0, MASK):
            equal, method = prover.equal(net, "1'b0", value == MASK, overrides)
            if equal:
                return {"kind": "const", "value": 1 if value else 0, "method": method}
        for invert, candidates in ((False, index.get(value, [])), (True, index.get(~value & MASK, []))):
            proven = []
            method = None
            for candidate in candidates[:16]:
                equal, method = prover.equal(net, candidate, invert, overrides)
                if equal:
                    proven.append(candidate)
            if proven:
                return {"kind": "base", "nets": proven, "invert": invert, "method": method}
        return None

    leaves = {}
    gates = set()
    visited = set()
    stack = [net for _, _, net in targets]
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        key = new_simulation.source_key(net)
        if key is not None and key[0] == "register" and key[1] in added_set:
            leaves[net] = {"kind": "new", "register": key[1], "pin": key[2]}
            continue
        if key is not None and key[0] == "const":
            leaves[net] = {"kind": "const", "value": key[1], "method": "tie"}
            continue
        support = source_support(new_simulation, net)
        new_support = sorted(item for item in support if item[0] == "register" and item[1] in added_set)
        if not new_support:
            leaf = twin(net, new_simulation.values[net], {})
            if leaf:
                leaves[net] = leaf
                continue
        elif len(new_support) <= COFACTOR_REGISTERS:
            # a net that is a base net, or a constant, for each state of the new registers it reads
            cases = []
            for state in range(1 << len(new_support)):
                overrides = {item: (state >> position) & 1 for position, item in enumerate(new_support)}
                case = twin(net, cofactor_value(new_simulation, net, overrides), overrides)
                if case is None:
                    break
                cases.append(case)
            if len(cases) == 1 << len(new_support):
                leaves[net] = {"kind": "cofactor", "registers": [item[1] for item in new_support], "cases": cases}
                continue
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or key is not None:
            fail(f"the net {net} of the new netlist ({key}) has no counterpart in the base")
        if driver[0] == "assign":
            stack.append(new.assigns[driver[1]][1])
            gates.add(("assign", driver[1]))
            continue
        gates.add(("cell", driver[1]))
        stack.extend(new_simulation.node_inputs(("cell", driver[1])))
    note(f"the change's logic: {len(gates)} cells of the new netlist, {len(leaves)} cut nets, "
         f"proofs {dict(prover.count)}")

    # the change's logic as BLIF, mapped with the spare masters
    free, used_before, tie_nets = find_spares(base, components, macros, arguments.spare_prefix)
    if not free:
        fail("the base has no free spare cells")
    flop_polarity = {cells[spare.master].output_inverted(cells[spare.master].outputs[0])
                     for spare in free.values() if cells[spare.master].kind == "flop"}
    if len(flop_polarity) > 1:
        fail("the free spare flops differ in the polarity of their outputs")
    logic = Patch(new, gates, leaves, targets, cells, flop_polarity.pop() if flop_polarity else False, added)
    library = SpareLibrary(cells, {spare.master for spare in free.values()})

    # mappings and placements in turn: a master whose spares land far from the nets they join costs
    # more in the next mapping, by its gates' mean wire past a local join, and the mapping whose placed
    # wire and gate count score best is kept
    weights = {}
    best = None
    placed = {}
    for round_number in range(MAPPING_ROUNDS):
        options = logic.mappings(library, work, free, weights, round_number)
        if not options and best is None:
            fail("no mapping of the change fits the free spares")
        round_best = None
        for mapped in options:
            if mapped.text not in placed:
                trial = Placement(mapped, logic, free, base, components, def_pins, macros, cells, added, new)
                trial.run()
                placed[mapped.text] = (trial.wire + GATE_UM * len(mapped.gates), mapped, trial)
            if round_best is None or placed[mapped.text][0] < round_best[0]:
                round_best = placed[mapped.text]
        if round_best is None:
            break
        if best is None or round_best[0] < best[0]:
            best = round_best
        note(f"mapping round {round_number + 1}: {len(round_best[1].gates)} gates, "
             f"{round_best[2].wire:.1f} um of new wire")
        excess = round_best[2].excess_by_master(LOCAL_UM)
        before = dict(weights)
        for master, length in excess.items():
            weights[master] = max(weights.get(master, 1.0), round(1.0 + length / GATE_UM, 2))
        if weights == before:
            break
    _, mapped, placement = best
    note(f"mapped: {len(mapped.gates)} gates, {len(added)} flops, {placement.wire:.1f} um of new wire, "
         f"ABC script '{mapped.script}'")

    writer = Writer(arguments, mapped, logic, placement, base, cells, free, used_before, tie_nets, changed, added,
                    leaves, log)
    writer.build()
    writer.verify(new, new_simulation, pairs, ignored, work)
    writer.write()


class SpareLibrary:
    """The free spare masters as an ABC genlib, each also with one input tied to either rail."""

    def __init__(self, cells, masters):
        self.gates = {}
        for master in sorted(masters):
            cell = cells[master]
            if cell.kind != "comb" or len(cell.outputs) != 1:
                continue
            output = cell.outputs[0]
            expression = cell.functions[output]
            self.gates[master] = (master, {}, cell.inputs, expression_text(expression, cell.inputs, {}))
            for pin in cell.inputs:
                for level in (0, 1):
                    rest = [other for other in cell.inputs if other != pin]
                    if not rest:
                        continue
                    table = truth_table(expression, cell.inputs, {pin: level})
                    if all(not depends(table, rest, other) for other in rest) or any(not depends(table, rest, other) for other in rest):
                        continue
                    self.gates[f"{master}__{pin}_{level}"] = (master, {pin: level}, rest, expression_text(expression, cell.inputs, {pin: level}))
        self.output = {master: cells[master].outputs[0] for master in masters if cells[master].kind == "comb" and cells[master].outputs}

        # the gates that compute the same function, each with the map of pins that makes it so
        tables = {}
        for name, (master, tied, pins, _) in self.gates.items():
            cell = cells[master]
            tables[name] = truth_table(cell.functions[cell.outputs[0]], cell.inputs, tied)
        self.equivalents = {}
        for name, (_, _, pins, _) in self.gates.items():
            self.equivalents[name] = []
            for other, (_, _, other_pins, _) in self.gates.items():
                if len(other_pins) != len(pins):
                    continue
                for order in itertools.permutations(other_pins):
                    pin_map = dict(zip(pins, order))
                    if self.permuted_table(cells, other, pin_map, pins) == tables[name]:
                        self.equivalents[name].append((other, pin_map))
                        break
            self.equivalents[name].sort(key=lambda item: (item[0] != name, len(self.gates[item[0]][1]),
                                                           any(self.gates[item[0]][1].values()), item[0]))

    def permuted_table(self, cells, other, pin_map, pins):
        """The truth table of another gate over this gate's pins, joined by the pin map."""
        master, tied, _, _ = self.gates[other]
        cell = cells[master]
        table = []
        for pattern in range(1 << len(pins)):
            values = dict(tied)
            for position, pin in enumerate(pins):
                values[pin_map[pin]] = (pattern >> position) & 1
            table.append(cell.functions[cell.outputs[0]].evaluate(values, 1))
        return table

    def masters_for(self, name):
        return {self.gates[other][0] for other, _ in self.equivalents[name]}

    def genlib(self, path, weights):
        lines = ["GATE hold_zero 0 Y=CONST0;", "GATE hold_one 0 Y=CONST1;"]
        for name, (master, tied, pins, text) in self.gates.items():
            area = round(weights.get(master, 1.0) * (1.0 if not tied else 1.05), 4)
            lines.append(f"GATE {name} {area} Y={text};")
            for pin in pins:
                lines.append(f"PIN {pin} UNKNOWN 1 999 1 0 1 0")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


def truth_table(expression, inputs, tied):
    rest = [pin for pin in inputs if pin not in tied]
    table = []
    for pattern in range(1 << len(rest)):
        values = dict(tied)
        for position, pin in enumerate(rest):
            values[pin] = (pattern >> position) & 1
        table.append(expression.evaluate(values, 1))
    return table


def depends(table, rest, pin):
    position = rest.index(pin)
    return any(table[pattern] != table[pattern ^ (1 << position)] for pattern in range(len(table)))


def expression_text(expression, inputs, tied):
    """A function in genlib syntax as a sum of minterms over the pins left free."""
    rest = [pin for pin in inputs if pin not in tied]
    table = truth_table(expression, inputs, tied)
    terms = []
    for pattern, value in enumerate(table):
        if value:
            terms.append("(" + "*".join(pin if (pattern >> position) & 1 else f"!{pin}" for position, pin in enumerate(rest)) + ")")
    if not terms:
        return "CONST0"
    return "+".join(terms)


class Patch:
    """The change's logic: its inputs are cut nets and the outputs of the spare flops that hold the
    new registers, its outputs are the targets."""

    def __init__(self, netlist, gates, leaves, targets, cells, spare_inverted, added):
        self.netlist = netlist
        self.gates = gates
        self.leaves = leaves
        self.targets = targets
        self.cells = cells
        self.spare_inverted = spare_inverted
        self.inputs = {}
        self.cut_nets = {}
        self.register_input = {}
        for register in added:
            name = f"reg{len(self.register_input)}"
            self.register_input[name] = register
            self.inputs[("register", register)] = name
        for net, leaf in sorted(leaves.items()):
            if leaf["kind"] == "base":
                self.add_cut(("cut", net), leaf)
            elif leaf["kind"] == "cofactor":
                for state, case in enumerate(leaf["cases"]):
                    if case["kind"] == "base":
                        self.add_cut(("cut", net, state), case)

    def add_cut(self, key, leaf):
        name = f"cut{len(self.cut_nets)}"
        self.inputs[key] = name
        self.cut_nets[name] = leaf["nets"]

    def write_blif(self, path):
        self.blif_path = path
        names = {}
        lines = [".model patch"]
        lines.append(".inputs " + " ".join(self.inputs.values()))
        outputs = [f"out{position}" for position in range(len(self.targets))]
        lines.append(".outputs " + " ".join(outputs))

        def name(net):
            if net not in names:
                names[net] = f"w{len(names)}"
            return names[net]

        # the state of each new register from the spare flop's output
        for register, input_name in ((register, self.inputs[("register", register)]) for register in self.register_input.values()):
            lines += [f".names {input_name} state_{input_name}", "0 1" if self.spare_inverted else "1 1"]

        def state(register):
            return "state_" + self.inputs[("register", register)]

        fresh = Fresh("t")
        for net, leaf in self.leaves.items():
            if leaf["kind"] == "const":
                lines += [f".names {name(net)}"] + (["1"] if leaf["value"] else [])
            elif leaf["kind"] == "base":
                lines += [f".names {self.inputs[('cut', net)]} {name(net)}", "0 1" if leaf["invert"] else "1 1"]
            elif leaf["kind"] == "new":
                inverted = self.cells[self.netlist.instances[leaf["register"]][0]].output_inverted(leaf["pin"])
                lines += [f".names {state(leaf['register'])} {name(net)}", "0 1" if inverted else "1 1"]
            elif leaf["kind"] == "cofactor":
                registers = leaf["registers"]
                cases = [self.inputs[("cut", net, position)] for position, case in enumerate(leaf["cases"]) if case["kind"] == "base"]
                rows = []
                column = 0
                for position, case in enumerate(leaf["cases"]):
                    bits = "".join(str((position >> index) & 1) for index in range(len(registers)))
                    if case["kind"] == "const":
                        if case["value"]:
                            rows.append(bits + "-" * len(cases) + " 1")
                        continue
                    row = ["-"] * len(cases)
                    row[column] = "0" if case["invert"] else "1"
                    rows.append(bits + "".join(row) + " 1")
                    column += 1
                if rows:
                    lines.append(".names " + " ".join([state(register) for register in registers] + cases) + f" {name(net)}")
                    lines += rows
                else:
                    lines.append(f".names {name(net)}")
        for node in sorted(self.gates):
            if node[0] == "assign":
                left, right = self.netlist.assigns[node[1]]
                lines += [f".names {name(right)} {name(left)}", "1 1"]
                continue
            master, pins = self.netlist.instances[node[1]]
            lines += cell_blif(self.cells[master], pins, name, fresh)
        for position, (_, _, net) in enumerate(self.targets):
            lines += [f".names {name(net)} out{position}", "1 1"]
        lines.append(".end")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    def mappings(self, library, work, free, weights, round_number):
        """ABC's mappings of the logic onto the free spare masters, with areas weighted by master."""
        source = os.path.join(work, "patch.blif")
        genlib = os.path.join(work, f"spares_{round_number}.genlib")
        self.write_blif(source)
        library.genlib(genlib, weights)
        scripts = [
            "strash; map -a",
            "strash; dc2; map -a",
            "strash; balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; refactor -z; rewrite -z; balance; dch -f; map -a",
            "strash; dch -f; amap",
        ]
        available = collections.Counter(spare.master for spare in free.values())
        result = []
        for number, script in enumerate(scripts):
            output = os.path.join(work, f"mapped_{round_number}_{number}.blif")
            command = f"read_library {genlib}; read_blif {source}; {script}; write_blif {output}"
            run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
            if run.returncode != 0 or not os.path.exists(output):
                print(f"ABC script {script!r} failed:\n{(run.stdout + run.stderr)[-1500:]}", file=sys.stderr)
                continue
            try:
                mapped = Mapped(output, library, self)
            except ValueError as error:
                print(f"ABC script {script!r} left {error}", file=sys.stderr)
                continue
            mapped.check(self)
            need = collections.Counter(gate.library_name for gate in mapped.gates)
            if any(count > sum(available[master] for master in library.masters_for(name)) for name, count in need.items()):
                continue
            mapped.script = script
            mapped.text = open(output).read().split(".model", 1)[-1].split("\n", 1)[-1]
            result.append(mapped)
        return result


class MappedGate:
    def __init__(self, library_name, library, pins, output):
        self.library_name = library_name
        self.master, self.tied, _, _ = library.gates[library_name]
        self.pins = pins
        self.output = output


class Mapped:
    """ABC's mapped BLIF: gates on spare masters, and the nets that join them."""

    def __init__(self, path, library, patch):
        self.gates = []
        self.aliases = {}
        self.constants = {}
        self.inputs = []
        self.outputs = []
        lines = []
        for line in open(path):
            line = line.rstrip("\n")
            if lines and lines[-1].endswith("\\"):
                lines[-1] = lines[-1][:-1] + " " + line
            else:
                lines.append(line)
        position = 0
        while position < len(lines):
            words = lines[position].split()
            position += 1
            if not words:
                continue
            if words[0] == ".inputs":
                self.inputs += words[1:]
            elif words[0] == ".outputs":
                self.outputs += words[1:]
            elif words[0] == ".gate":
                name = words[1]
                pins = dict(word.split("=", 1) for word in words[2:])
                if name in ("hold_zero", "hold_one"):
                    self.constants[pins["Y"]] = 1 if name == "hold_one" else 0
                    continue
                output = pins.pop("Y")
                self.gates.append(MappedGate(name, library, pins, output))
            elif words[0] == ".names":
                rows = []
                while position < len(lines) and lines[position] and not lines[position].startswith("."):
                    rows.append(lines[position].split())
                    position += 1
                if len(words) == 2:
                    self.constants[words[1]] = 1 if rows and rows[0] == ["1"] else 0
                elif len(words) == 3 and rows in ([["1", "1"]],):
                    self.aliases[words[2]] = words[1]
                else:
                    raise ValueError(f"a table in its mapping: {' '.join(words)}")
        self.library = library
        self.cells = patch.cells

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def evaluate(self, values, mask):
        values = dict(values)
        for net, level in self.constants.items():
            values[net] = mask if level else 0
        pending = list(self.gates)
        progress = True
        while pending and progress:
            progress = False
            rest = []
            for gate in pending:
                inputs = [self.resolve(net) for net in gate.pins.values()]
                if all(net in values for net in inputs):
                    _, tied, pins, _ = self.library.gates[gate.library_name]
                    cell_values = {pin: values[self.resolve(gate.pins[pin])] for pin in pins}
                    cell_values.update({pin: mask if level else 0 for pin, level in tied.items()})
                    values[gate.output] = self.cell_function(gate).evaluate(cell_values, mask)
                    progress = True
                else:
                    rest.append(gate)
            pending = rest
        if pending:
            fail("the mapped logic has a loop or an undriven net")
        return {net: values[self.resolve(net)] for net in self.outputs}

    def cell_function(self, gate):
        return self.cells[gate.master].functions[self.library.output[gate.master]]

    def check(self, patch):
        """The mapping against the change's logic on random vectors of its inputs."""
        generator = random.Random(7)
        values = {name: generator.getrandbits(WIDTH) for name in patch.inputs.values()}
        mapped = self.evaluate(values, MASK)
        reference = evaluate_blif(patch.blif_path, values)
        for net in self.outputs:
            if mapped[net] != reference[net]:
                fail(f"ABC's mapping differs from the change's logic at {net}")


def evaluate_blif(path, values):
    """A BLIF of .names tables, evaluated on vectors of its inputs."""
    tables = []
    outputs = []
    lines = blif_lines(path)
    position = 0
    while position < len(lines):
        words = lines[position]
        position += 1
        if not words:
            continue
        if words[0] == ".outputs":
            outputs += words[1:]
        elif words[0] == ".names":
            rows = []
            while position < len(lines) and lines[position] and not lines[position][0].startswith("."):
                rows.append(lines[position])
                position += 1
            tables.append((words[1:-1], words[-1], rows))
    values = dict(values)
    pending = tables
    while pending:
        rest = []
        for inputs, output, rows in pending:
            if not all(net in values for net in inputs):
                rest.append((inputs, output, rows))
                continue
            result = 0
            for row in rows:
                if not inputs:
                    result = MASK
                    continue
                term = MASK
                for net, bit in zip(inputs, row[0]):
                    if bit == "1":
                        term &= values[net]
                    elif bit == "0":
                        term &= ~values[net] & MASK
                result |= term
            values[output] = result
        if len(rest) == len(pending):
            fail(f"{path}: a loop or an undriven net")
        pending = rest
    return {net: values[net] for net in outputs}


# placement

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Placement:
    """Free spares for the mapped gates and the new flops, by the distance to the nets they join."""

    def __init__(self, mapped, patch, free, base, components, def_pins, macros, cells, added, new):
        self.mapped = mapped
        self.patch = patch
        self.free = free
        self.base = base
        self.components = components
        self.def_pins = def_pins
        self.macros = macros
        self.cells = cells
        self.nodes = []
        self.kinds = []
        self.library = mapped.library
        for position, gate in enumerate(mapped.gates):
            self.nodes.append(("gate", position))
            self.kinds.append(("gate", gate.library_name))
        self.flop_of = {}
        for name in added:
            cell = new.cell(name)
            domain = clock_domain(new, new.instances[name][1].get(cell.clock_pin, ""))
            if domain is None:
                fail(f"the new register {name} is not clocked straight from a clock port")
            self.flop_of[name] = len(self.nodes)
            self.nodes.append(("flop", name))
            self.kinds.append(("flop", domain))
        self.driver_node = {gate.output: position for position, gate in enumerate(mapped.gates)}
        self.register_input = patch.register_input
        self.cut_nets = patch.cut_nets
        self.target_of = {f"out{position}": target for position, target in enumerate(patch.targets)}
        self.points_cache = {}
        self.cut_cache = {}
        self.candidate_cache = {}
        self.connections = self.connect()

    def net_points(self, net):
        """Places of every pin on a base net, which a new branch can start from."""
        if net in self.points_cache:
            return self.points_cache[net]
        points = []
        ends = list(self.base.loads.get(net, ()))
        if net in self.base.driver:
            ends.append(self.base.driver[net])
        for end in ends:
            if end[0] == "port" and end[1] in self.def_pins:
                points.append(self.def_pins[end[1]])
            elif end[0] == "cell":
                points.append(self.pin_place(end[1], end[2]))
        if not points:
            fail(f"the base net {net} has no placed pin")
        self.points_cache[net] = points
        return points

    def pin_place(self, instance, pin):
        master, x, y, orient = self.components[instance]
        if x is None:
            fail(f"{instance} has no place in the DEF")
        return pin_position(self.macros[master], orient, x, y, pin)

    def source(self, net):
        """What drives a net of the mapped logic, for the distance to its loads."""
        net = self.mapped.resolve(net)
        if net in self.mapped.constants:
            return None
        if net in self.driver_node:
            return ("node", self.driver_node[net])
        if net in self.register_input:
            return ("node", self.flop_of[self.register_input[net]])
        if net in self.cut_nets:
            return ("cut", net)
        fail(f"the mapped net {net} has no driver")

    def connect(self):
        connections = []
        for position, gate in enumerate(self.mapped.gates):
            for net in gate.pins.values():
                source = self.source(net)
                if source is not None:
                    connections.append((("node", position), source))
        for output, target in self.target_of.items():
            source = self.source(output)
            if source is None:
                continue
            if target[0] == "new":
                load = ("node", self.flop_of[target[1]])
            else:
                load = ("fixed", self.pin_place(*target[1]))
            connections.append((load, source))
        return connections

    def place_of(self, reference, positions):
        if reference[0] == "node":
            return positions[reference[1]]
        return reference[1]

    def cut_distance(self, cut, place):
        key = (cut, place)
        if key not in self.cut_cache:
            self.cut_cache[key] = min(distance(place, point) for net in self.cut_nets[cut] for point in self.net_points(net))
        return self.cut_cache[key]

    def cost(self, connection, positions):
        load, source = connection
        place = self.place_of(load, positions)
        if source[0] == "cut":
            return self.cut_distance(source[1], place)
        return distance(place, self.place_of(source, positions))

    def excess_by_master(self, limit):
        """The mean length by which the joins of each master's gates pass the limit a join."""
        excess = collections.defaultdict(list)
        for node, (kind, _) in enumerate(self.kinds):
            if kind != "gate":
                continue
            joins = [connection for connection in self.connections if ("node", node) in connection]
            length = sum(self.cost(connection, self.positions) for connection in joins)
            excess[self.free[self.assignment[node]].master].append(max(0.0, length - limit * len(joins)))
        return {master: sum(values) / len(values) for master, values in excess.items()}

    def total(self, positions):
        return sum(self.cost(connection, positions) for connection in self.connections)

    def allowed(self, node, name):
        """Whether a spare can take a node: a gate of an equivalent function, a flop of its clock."""
        kind, value = self.kinds[node]
        spare = self.free[name]
        if kind == "gate":
            return spare.master in self.library.masters_for(value)
        return self.cells[spare.master].kind == "flop" and spare.domain == value

    def candidates(self, node):
        if node not in self.candidate_cache:
            self.candidate_cache[node] = [name for name in self.free if self.allowed(node, name)]
            if not self.candidate_cache[node]:
                fail(f"no free spare for {self.nodes[node]} ({' '.join(self.kinds[node])})")
        return self.candidate_cache[node]

    def relax(self, positions, fixed, rounds):
        """Each unplaced node moves to the mean place of what it joins."""
        neighbours = collections.defaultdict(list)
        for load, source in self.connections:
            if load[0] == "node":
                neighbours[load[1]].append(source)
            if source[0] == "node":
                neighbours[source[1]].append(load)
        for _ in range(rounds):
            for node in range(len(self.nodes)):
                if node in fixed or not neighbours[node]:
                    continue
                xs, ys = [], []
                for reference in neighbours[node]:
                    if reference[0] == "cut":
                        point = min((point for net in self.cut_nets[reference[1]] for point in self.net_points(net)),
                                    key=lambda point: distance(point, positions[node]))
                    else:
                        point = self.place_of(reference, positions)
                    xs.append(point[0])
                    ys.append(point[1])
                positions[node] = (sum(xs) / len(xs), sum(ys) / len(ys))

    def run(self):
        spares = [spare.position for spare in self.free.values()]
        centre = (sum(x for x, _ in spares) / len(spares), sum(y for _, y in spares) / len(spares))
        positions = [centre for _ in self.nodes]
        fixed = {}
        self.relax(positions, fixed, 40)
        taken = set()

        # greedy, flops first, then by the number of joins to fixed places
        def fixed_joins(node):
            count = 0
            for load, source in self.connections:
                if ("node", node) in (load, source):
                    other = source if load == ("node", node) else load
                    count += other[0] != "node"
            return count

        order = sorted(range(len(self.nodes)), key=lambda node: (self.kinds[node][0] != "flop", -fixed_joins(node), node))
        self.assignment = {}
        for node in order:
            best = None
            for name in self.candidates(node):
                if name in taken:
                    continue
                trial = list(positions)
                trial[node] = self.free[name].position
                cost = sum(self.cost(connection, trial) for connection in self.connections
                           if ("node", node) in connection)
                if best is None or cost < best[0]:
                    best = (cost, name)
            if best is None:
                fail(f"no free spare is left for {self.nodes[node]}")
            self.assignment[node] = best[1]
            taken.add(best[1])
            positions[node] = self.free[best[1]].position
            fixed[node] = True
            self.relax(positions, fixed, 10)

        # swaps and moves while the total falls
        current = self.total(positions)
        for _ in range(20):
            improved = False
            for node in range(len(self.nodes)):
                for name in self.candidates(node):
                    if name == self.assignment[node]:
                        continue
                    other = next((item for item, spare in self.assignment.items() if spare == name), None)
                    if other is not None and not self.allowed(other, self.assignment[node]):
                        continue
                    trial = list(positions)
                    trial[node] = self.free[name].position
                    if other is not None:
                        trial[other] = self.free[self.assignment[node]].position
                    cost = self.total(trial)
                    if cost < current - 1e-9:
                        if other is not None:
                            self.assignment[other] = self.assignment[node]
                        self.assignment[node] = name
                        positions = trial
                        current = cost
                        improved = True
            if not improved:
                break
        self.positions = positions
        self.wire = current

        # each gate as the equivalent gate of its spare's master
        self.realized = {}
        for node, name in self.assignment.items():
            kind, value = self.nodes[node]
            if kind != "gate":
                continue
            gate = self.mapped.gates[value]
            master = self.free[name].master
            other, pin_map = next((other, pin_map) for other, pin_map in self.library.equivalents[gate.library_name]
                                  if self.library.gates[other][0] == master)
            self.realized[value] = MappedGate(other, self.library, {pin_map[pin]: net for pin, net in gate.pins.items()},
                                              gate.output)

    def nearest_cut_net(self, cut, place):
        """Of the base nets equal to a cut, the one with a pin nearest the load."""
        return min(self.cut_nets[cut], key=lambda net: min(distance(place, point) for point in self.net_points(net)))


# edits

def tcl_word(text):
    if re.search(r"[{}\s]", text):
        fail(f"the name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


class Writer:
    def __init__(self, arguments, mapped, patch, placement, base, cells, free, used_before, tie_nets, changed, added,
                 leaves, log):
        self.out = arguments.out
        self.arguments = arguments
        self.mapped = mapped
        self.patch = patch
        self.placement = placement
        self.base = base
        self.cells = cells
        self.free = free
        self.used_before = used_before
        self.tie_nets = tie_nets
        self.changed = changed
        self.added = added
        self.leaves = leaves
        self.log = log
        self.created = []
        self.edits = []
        self.touched = set()

    def current_net(self, instance, pin):
        return self.base.instances[instance][1].get(pin)

    def tie(self, group, level):
        net = self.tie_nets.get((group, level))
        if net is None:
            fail(f"the spare group {group} has no tie {'high' if level else 'low'} cell")
        return net

    def rewire(self, instance, pin, net):
        current = self.current_net(instance, pin)
        if current == net:
            return
        self.edits.append((instance, pin, current, net))
        if current:
            self.touched.add(current)
        self.touched.add(net)

    def load_net(self, net, instance, pin, group):
        """The net that a pin of a used spare or a sink takes for a net of the mapped logic."""
        placement = self.placement
        resolved = self.mapped.resolve(net)
        if resolved in self.mapped.constants:
            return self.tie(group, self.mapped.constants[resolved])
        if resolved in placement.driver_node:
            return self.gate_net[placement.driver_node[resolved]]
        if resolved in placement.register_input:
            return self.flop_output[placement.register_input[resolved]]
        if resolved in placement.cut_nets:
            return placement.nearest_cut_net(resolved, placement.pin_place(instance, pin))
        fail(f"the mapped net {net} has no driver")

    def build(self):
        placement = self.placement
        self.gate_net = {}
        self.spare_of_gate = {}
        for node, name in placement.assignment.items():
            kind, value = placement.nodes[node]
            if kind == "gate":
                gate = placement.realized[value]
                output = self.placement.mapped.library.output[gate.master]
                net = f"{name}_{output.lower()}"
                if net in self.base.driver or net in self.base.loads:
                    fail(f"the base already has a net {net}")
                self.gate_net[value] = net
                self.spare_of_gate[value] = name
        self.flop_output = {}
        self.spare_of_register = {}
        for register, node in placement.flop_of.items():
            name = placement.assignment[node]
            cell = self.cells[self.free[name].master]
            output = cell.outputs[0]
            net = self.current_net(name, output)
            if not net:
                fail(f"the spare flop {name} has no net on {output}")
            self.flop_output[register] = net
            self.spare_of_register[register] = name

        for value, name in self.spare_of_gate.items():
            gate = placement.realized[value]
            spare = self.free[name]
            cell = self.cells[gate.master]
            for pin in cell.inputs:
                if pin in gate.tied:
                    self.rewire(name, pin, self.tie(spare.group, gate.tied[pin]))
                else:
                    self.rewire(name, pin, self.load_net(gate.pins[pin], name, pin, spare.group))
            self.created.append(self.gate_net[value])
            self.rewire(name, self.mapped.library.output[gate.master], self.gate_net[value])

        outputs = {target: output for output, target in placement.target_of.items()}
        for target, output in outputs.items():
            if target[0] == "new":
                name = self.spare_of_register[target[1]]
                spare = self.free[name]
                cell = self.cells[spare.master]
                self.rewire(name, cell.data_pin, self.load_net(output, name, cell.data_pin, spare.group))
            else:
                instance, pin = target[1]
                group = min(self.free.values(), key=lambda spare: distance(spare.position, placement.pin_place(instance, pin))).group
                self.rewire(instance, pin, self.load_net(output, instance, pin, group))

    def verify(self, new, new_simulation, pairs, ignored, work):
        """The base with the edits made, proved equal to the new netlist at every sink."""
        result = edited(self.base, self.edits)
        names = {base_name: new_name for new_name, base_name in pairs.items()}
        names.update({spare: register for register, spare in self.spare_of_register.items()})
        simulation = Simulation(result, lambda name: names.get(name, "base:" + name), new_simulation.seed)
        matched = dict(pairs)
        matched.update(self.spare_of_register)
        compared = compare_points(new, result, matched, ignored)
        verdicts = prove_pairs(work, [(item[4], item[5], False) for item in compared], new_simulation, simulation)
        wrong = [f"{item[0]} {item[2]} {item[3] or ''}".strip() for item, verdict in zip(compared, verdicts) if not verdict]
        if wrong:
            fail(f"the edited base differs from the new netlist at {len(wrong)} sinks: {', '.join(wrong[:10])}")
        self.log.append(f"edited base proved equal to the new netlist at all {len(compared)} sinks")
        print(self.log[-1])

    def write(self):
        out = self.out
        lines = ["set block [ord::get_db_block]", ""]
        lines += [
            "# one pin from the net it has in the mapped base to another. the spare groups' don't-touch",
            "# marks are lifted for the edit and set again after it.",
            "proc hold_eco_reconnect {block instance pin before after} {",
            "  set inst [$block findInst $instance]",
            "  if {$inst eq \"NULL\"} {",
            "    error \"hold eco: no instance $instance\"",
            "  }",
            "  set iterm [$inst findITerm $pin]",
            "  if {$iterm eq \"NULL\"} {",
            "    error \"hold eco: $instance has no pin $pin\"",
            "  }",
            "  set current [$iterm getNet]",
            "  set name [expr {$current eq \"NULL\" ? \"\" : [$current getName]}]",
            "  if {$name ne $before} {",
            "    error \"hold eco: $instance/$pin is on '$name', not on '$before' as in the mapped base\"",
            "  }",
            "  set net [$block findNet $after]",
            "  if {$net eq \"NULL\"} {",
            "    error \"hold eco: no net $after\"",
            "  }",
            "  set marked {}",
            "  foreach object [concat [list $inst $net] [expr {$current eq \"NULL\" ? {} : [list $current]}]] {",
            "    if {[$object isDoNotTouch]} {",
            "      $object setDoNotTouch 0",
            "      lappend marked $object",
            "    }",
            "  }",
            "  if {$current ne \"NULL\"} {",
            "    $iterm disconnect",
            "  }",
            "  $iterm connect $net",
            "  foreach object $marked {",
            "    $object setDoNotTouch 1",
            "  }",
            "}",
            "",
            "# new nets",
            "foreach name {",
        ]
        lines += [f"  {tcl_word(net)}" for net in self.created]
        lines += [
            "} {",
            "  if {[$block findNet $name] ne \"NULL\"} {",
            "    error \"hold eco: the net $name is there already\"",
            "  }",
            "  odb::dbNet_create $block $name",
            "}",
        ]
        current_instance = None
        for instance, pin, before, after in self.edits:
            if instance != current_instance:
                master = self.base.instances[instance][0]
                lines += ["", f"# {instance} {master}"]
                current_instance = instance
            lines.append(f"hold_eco_reconnect $block {tcl_word(instance)} {tcl_word(pin)} {tcl_word(before or '')} {tcl_word(after)}")
        lines.append("")
        with open(os.path.join(out, "hold_eco_edits.tcl"), "w") as stream:
            stream.write("\n".join(lines))
        with open(os.path.join(out, "hold_eco_nets.txt"), "w") as stream:
            stream.write("".join(f"{net}\n" for net in sorted(self.touched)))
        self.write_report()

    def describe(self, reference, load):
        placement = self.placement
        if reference[0] == "node":
            return placement.assignment[reference[1]]
        if reference[0] == "cut":
            place = placement.place_of(load, placement.positions)
            return placement.nearest_cut_net(reference[1], place)
        instance = next(target[1][0] for target in placement.target_of.values()
                        if target[0] == "sink" and placement.pin_place(*target[1]) == reference[1])
        return instance

    def write_report(self):
        placement = self.placement
        lines = ["Counter hold mapped onto spare cells", ""]
        lines += [f"new netlist: {self.arguments.new}", f"base netlist: {self.arguments.base}",
                  f"base DEF: {self.arguments.def_file}", ""]
        lines += self.log + [""]

        lines += ["New registers", ""]
        rows = [("register", "clock", "spare", "group", "x um", "y um")]
        for register in self.added:
            name = self.spare_of_register[register]
            spare = self.free[name]
            rows.append((register, spare.domain, name, spare.group, f"{spare.position[0]:.2f}", f"{spare.position[1]:.2f}"))
        lines += table(rows) + [""]

        lines += ["Changed sinks", ""]
        rows = [("kind", "instance", "pin", "net before", "net after")]
        edits = {(instance, pin): (before, after) for instance, pin, before, after in self.edits}
        for kind, _, base_name, pin, _ in self.changed:
            before, after = edits.get((base_name, pin), (self.current_net(base_name, pin), "unchanged"))
            rows.append((kind, base_name, pin, before, after))
        lines += table(rows) + [""]

        lines += ["Cut nets, each proved equal to its base nets", ""]
        rows = [("new netlist net", "base nets", "polarity", "proof")]
        def shown(leaf):
            if leaf["kind"] == "const":
                return f"constant {leaf['value']}", "", leaf["method"]
            nets = ", ".join(leaf["nets"][:3]) + (f" and {len(leaf['nets']) - 3} more" if len(leaf["nets"]) > 3 else "")
            return nets, "inverted" if leaf["invert"] else "same", leaf["method"]

        for net, leaf in sorted(self.leaves.items()):
            if leaf["kind"] in ("base", "const"):
                rows.append((net, *shown(leaf)))
            elif leaf["kind"] == "new":
                rows.append((net, f"output of new register {leaf['register']}", "", ""))
            else:
                for state, case in enumerate(leaf["cases"]):
                    held = ", ".join(f"{register}={(state >> position) & 1}" for position, register in enumerate(leaf["registers"]))
                    rows.append((f"{net} with {held}", *shown(case)))
        lines += table(rows) + [""]

        lines += [f"Mapping: ABC script '{self.mapped.script}', {len(self.mapped.gates)} gates", ""]
        rows = [("spare", "master", "use", "group", "x um", "y um")]
        for value, name in sorted(self.spare_of_gate.items(), key=lambda item: item[1]):
            gate = placement.realized[value]
            spare = self.free[name]
            use = ", ".join(f"{pin} tied {level}" for pin, level in gate.tied.items()) or "as is"
            rows.append((name, gate.master, use, spare.group, f"{spare.position[0]:.2f}", f"{spare.position[1]:.2f}"))
        for register, name in sorted(self.spare_of_register.items(), key=lambda item: item[1]):
            spare = self.free[name]
            rows.append((name, spare.master, f"register {register}", spare.group,
                         f"{spare.position[0]:.2f}", f"{spare.position[1]:.2f}"))
        lines += table(rows) + [""]

        used = set(self.spare_of_gate.values()) | set(self.spare_of_register.values())
        lines += ["Spares by master", ""]
        rows = [("master", "free before", "used", "left")]
        masters = collections.Counter(spare.master for spare in self.free.values())
        taken = collections.Counter(self.free[name].master for name in used)
        for master in sorted(masters):
            rows.append((master, str(masters[master]), str(taken[master]), str(masters[master] - taken[master])))
        rows.append(("all", str(sum(masters.values())), str(len(used)), str(sum(masters.values()) - len(used))))
        lines += table(rows) + [""]

        lines += ["Spares left by group", ""]
        rows = [("group", "left", "masters left")]
        groups = collections.defaultdict(collections.Counter)
        for name, spare in self.free.items():
            if name not in used:
                groups[spare.group][spare.master] += 1
        for group in sorted(groups):
            rows.append((group, str(sum(groups[group].values())),
                         ", ".join(f"{count} {master}" for master, count in sorted(groups[group].items()))))
        lines += table(rows) + [""]
        if self.used_before:
            lines += [f"Spares found in use already and left alone: {', '.join(sorted(self.used_before))}", ""]
        lines += ["Longest new connections, from the nearest pin of the source to the load", ""]
        rows = [("source", "load", "um")]
        lengths = []
        for connection in placement.connections:
            load, source = connection
            length = placement.cost(connection, placement.positions)
            lengths.append((length, self.describe(source, load), self.describe(load, None)))
        for length, source, load in sorted(lengths, reverse=True)[:12]:
            rows.append((source, load, f"{length:.1f}"))
        lines += table(rows) + [""]
        lines += [f"Connections changed: {len(self.edits)} pins, {len(self.created)} new nets, "
                  f"{len(self.touched)} nets to route (hold_eco_nets.txt)",
                  f"Estimated new wire, by the distance from each load to its nearest source pin: {placement.wire:.1f} um", ""]
        with open(os.path.join(self.out, "hold_eco_report.txt"), "w") as stream:
            stream.write("\n".join(lines))
        print("\n".join(lines))


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    text = []
    for position, row in enumerate(rows):
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if position == 0:
            text.append("  ".join("-" * width for width in widths))
    return text


if __name__ == "__main__":
    main()
