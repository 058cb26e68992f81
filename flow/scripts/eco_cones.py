#!/usr/bin/env python3
"""The fan-in cones of the registers that a functional change adds or changes, from the new netlist.

A cone runs from a register's input pins back to register outputs, ports, macro outputs and tie cells.
Flat synthesis restructures logic far from the change, so the changed registers are named by the
change's own list rather than found by comparing cones, and the equivalence check of the result proves
every other register unchanged.
"""
import argparse
import fnmatch
import re
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|l1d_slice|fakeram)")
TIE = {"TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 0}


def lef_directions(paths):
    directions, macro, pin = {}, None, None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\[|\]|:|\{|\}|\(|\)|,|;|\.|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, _, value = token.partition("'")
    base, digits = value[0], value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, directions):
        self.widths, self.ports, self.instances = {}, {}, {}
        stream = tokens(open(path).read())
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def expression():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += expression()
                    token = take()
                    if token == "}":
                        return bits
            if "'" in token:
                return constant_bits(token)
            name = name_of(token)
            if stream[position] == "[" and not token.startswith("\\"):
                take()
                high = int(take())
                if stream[position] == ":":
                    take()
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                take()
                return [f"{name}[{high}]"]
            if name in self.widths and self.widths[name] is not None:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        while position < len(stream):
            token = take()
            if token in ("module", "endmodule"):
                if token == "module":
                    while take() != ";":
                        pass
                continue
            if token in ("input", "output", "inout", "wire"):
                width = None
                if stream[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = name_of(take())
                    self.widths[name] = width
                    if token != "wire":
                        self.ports[name] = token
                    if take() == ";":
                        break
                continue
            master, name = token, name_of(take())
            if take() != "(":
                raise SystemExit(f"{path}: cannot read the instance {name} of {master}")
            pins = {}
            while stream[position] != ")":
                if take() != ".":
                    raise SystemExit(f"{path}: cannot read a pin of {name}")
                pin = take()
                take()
                bits = [] if stream[position] == ")" else expression()
                take()
                pins[pin] = bits
                if stream[position] == ",":
                    take()
            take()
            take()
            if master not in directions:
                raise SystemExit(f"{path}: no LEF gives the pins of {master}")
            self.instances[name] = (master, pins)

        self.driver = {}
        for port, kind in self.ports.items():
            if kind == "input":
                for bit in self.port_bits(port):
                    self.driver[bit] = ("port", bit)
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and pin in directions[master] else f"{pin}[{len(bits) - 1 - index}]"
                    direction = directions[master].get(pin_bit)
                    if direction is None:
                        raise SystemExit(f"{path}: {master} has no pin {pin_bit}")
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
        self.directions = directions

    def port_bits(self, port):
        width = self.widths[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]

    def inputs(self, name):
        master, pins = self.instances[name]
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 and pin in self.directions[master] else f"{pin}[{len(bits) - 1 - index}]"
                if self.directions[master][pin_bit] != "output":
                    yield pin_bit, bit

    def is_gate(self, name):
        master = self.instances[name][0]
        return not BOUNDARY.match(master) and master not in TIE


class Cones:
    """The leaves and gates of a cone."""

    def __init__(self, netlist):
        self.netlist = netlist

    def leaf(self, bit):
        if bit.startswith("1'b"):
            return {"const": int(bit[-1])}
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return {"undriven": bit}
        if driver[0] == "port":
            return {"port": driver[1]}
        master = self.netlist.instances[driver[1]][0]
        if master in TIE:
            return {"const": TIE[master]}
        if BOUNDARY.match(master):
            return {"inst": driver[1], "pin": driver[2]}
        return None

    def gates(self, bits):
        seen, stack = set(), list(bits)
        while stack:
            bit = stack.pop()
            if self.leaf(bit) is not None:
                continue
            name = self.netlist.driver[bit][1]
            if name in seen:
                continue
            seen.add(name)
            stack.extend(source for _, source in self.netlist.inputs(name))
        return seen


def tcl(value):
    """A Tcl dictionary or list of the value, every word in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(mark in text for mark in "{}\\"):
        raise SystemExit(f"eco cones: cannot quote {text}")
    return "{" + text + "}"


def registers(netlist):
    return {name for name in netlist.instances if not netlist.is_gate(name) and netlist.instances[name][0] not in TIE
            and not netlist.instances[name][0].startswith(("l1d_slice", "fakeram"))}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL, from the same script")
    parser.add_argument("--changed", required=True, help="patterns of the registers whose next state the change alters")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give every master's pin directions")
    parser.add_argument("--out", required=True, help="Tcl dictionary for the database script")
    arguments = parser.parse_args()
    sys.setrecursionlimit(10000)

    directions = lef_directions(arguments.lef)
    old, new = Netlist(arguments.old, directions), Netlist(arguments.new, directions)
    cones = Cones(new)
    old_registers, new_registers = registers(old), registers(new)
    if old_registers - new_registers:
        missing = sorted(old_registers - new_registers)
        raise SystemExit(f"eco cones: {len(missing)} registers of the frozen netlist are gone, {missing[0]} first")
    added = sorted(new_registers - old_registers)

    patterns = [line.split("#")[0].strip() for line in open(arguments.changed)]
    patterns = [pattern for pattern in patterns if pattern]
    changed = []
    for pattern in patterns:
        matched = sorted(name for name in old_registers if fnmatch.fnmatchcase(name, pattern))
        if not matched:
            raise SystemExit(f"eco cones: no register matches {pattern}")
        changed += matched
    changed = sorted(set(changed) - set(added))

    # every input pin of an added register or gate, and the data pins of a changed one
    targets = []
    for name in added:
        targets += [(name, pin, bit) for pin, bit in new.inputs(name)]
    for name in changed:
        targets += [(name, pin, bit) for pin, bit in new.inputs(name) if pin not in ("CLK",)]
    gates = sorted(cones.gates(bit for _, _, bit in targets))
    nets = {}

    def describe(bit):
        if bit in nets:
            return
        leaf = cones.leaf(bit)
        if leaf is None:
            _, name, pin = new.driver[bit]
            leaf = {"gate": name, "pin": pin}
        if "undriven" in leaf:
            raise SystemExit(f"eco cones: the net {bit} of a cone has no driver")
        nets[bit] = leaf

    def pins_of(name):
        master, pin_bits = new.instances[name]
        pins = {}
        for pin, bit in new.inputs(name):
            describe(bit)
            pins[pin] = bit
        for pin, bits in pin_bits.items():
            if directions[master].get(pin) == "output" and bits:
                describe(bits[0])
                pins[pin] = bits[0]
        return pins

    cells = [{"name": name, "master": new.instances[name][0], "pins": pins_of(name)} for name in gates]
    added_cells = [{"name": name, "master": new.instances[name][0], "pins": pins_of(name)} for name in added]
    changed_pins = []
    for name, pin, bit in targets:
        if name in changed:
            describe(bit)
            changed_pins.append({"inst": name, "pin": pin, "net": bit})

    result = {"added": added_cells, "changed": changed_pins, "gates": cells, "nets": nets,
              "counts": {"added_registers": len(added_cells), "changed_registers": len(changed), "cone_gates": len(cells)}}
    with open(arguments.out, "w") as stream:
        stream.write(tcl(result) + "\n")
    print(f"eco cones: {len(added_cells)} registers and clock gates added, {len(changed)} registers changed, "
          f"{len(cells)} gates in their cones")
    for name in changed:
        print(f"  changed {name}")
    for cell in added_cells:
        print(f"  added {cell['name']} {cell['master']}")


if __name__ == "__main__":
    main()
