#!/usr/bin/env python3
"""Compares the routed DEF of a metal-only change with its base's DEF, net by net and layer by layer.

Every net outside the changed lists, and everything outside the nets (cells and fill with their places,
pins, special nets, vias, rows, tracks), must be as in the base. A changed net may gain and lose shapes
up to the top layer of the change only, and a changed net that loses no pin keeps all of its wire
unless it is listed as routed again whole. Exits 1 on a breach and 2 on a file that it cannot read.
"""
import argparse
import collections
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Unreadable(Exception):
    pass


def read_def(path):
    """Statements outside sections, and each section's statements keyed by name, as plain words."""
    header = collections.Counter()
    sections = {}
    counts = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    section = None
    words = []
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip() if line.lstrip().startswith("#") else line.strip()
            if not text or (section is None and text == "END DESIGN"):
                continue
            if section is None:
                match = re.match(r"(\w+) (\d+) ;$", text)
                if match and match.group(1) in SECTIONS:
                    section = match.group(1)
                    counts[section] = int(match.group(2))
                    sections[section] = {}
                    continue
                words += text.split()
                if words[-1] == ";":
                    header[" ".join(words)] += 1
                    words = []
                continue
            if text == f"END {section}":
                if words:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                if len(sections[section]) != counts[section]:
                    raise Unreadable(f"{path}: {section} says {counts[section]} and holds {len(sections[section])}")
                section = None
                continue
            words += text.split()
            if words[-1] == ";":
                if words[0] == "-" and len(words) > 2:
                    name, body = words[1], words[2:-1]
                else:
                    name, body = " ".join(words), []
                if name in sections[section]:
                    raise Unreadable(f"{path}:{number}: {name} is twice in {section}")
                sections[section][name] = body
                words = []
    if section is not None or words:
        raise Unreadable(f"{path}: the file ends inside {section or 'a statement'}")
    if "NETS" not in sections:
        raise Unreadable(f"{path}: no NETS section")
    return header, sections


def read_lef(path):
    """Routing layers in order, and the layers of each via."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    levels, vias = {}, {}
    for layer, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
        if re.search(r"TYPE ROUTING\s*;", body):
            levels[layer] = len(levels) + 1
    for via, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", text, re.S | re.M):
        vias[via] = re.findall(r"^\s*LAYER (\S+) ;", body, re.M)
    if not levels:
        raise Unreadable(f"{path}: no routing layers")
    return levels, vias


def via_layers(sections, lef_vias):
    layers = dict(lef_vias)
    for name, words in sections.get("VIAS", {}).items():
        text = " ".join(words)
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        layers[name] = list(rule.groups()) if rule else re.findall(r"\+ RECT (\S+)", text)
    return layers


def parse_net(words):
    """Pins, other properties and the shapes that the wiring draws, each with its wiring type."""
    pins = collections.Counter()
    properties = []
    shapes = collections.Counter()
    index = 0
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        pins[" ".join(words[index + 1:end])] += 1
        index = end + 1
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in WIRING:
            kind = words[index + 1]
            index += 2
            element = []
            while index < len(words) and not (words[index] == "+" and index + 1 < len(words)
                                                and words[index + 1] not in ("RECT", "MASK", "VIRTUAL")):
                if words[index] == "NEW":
                    shapes.update(element_shapes(kind, element))
                    element = []
                else:
                    element.append(words[index])
                index += 1
            shapes.update(element_shapes(kind, element))
        else:
            properties.append(words[index])
            index += 1
    return pins, " ".join(properties), shapes


def element_shapes(kind, words):
    """A wire element as segments between its points, vias at them and patches beside them."""
    if not words:
        return []
    layer = words[0]
    shapes = []
    point = None
    index = 1
    if index + 1 < len(words) and words[index] == "TAPER":
        index += 1
    if words[index:index + 2] == ["TAPERRULE"]:
        index += 2
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None:
                ends = sorted([(point[0], point[1], point[2]), (x, y, extension)], key=lambda item: item[:2])
                shapes.append((kind, "segment", layer, *ends[0], *ends[1]))
            point = (x, y, extension)
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 1:end + 1] if value not in "()")
            shapes.append((kind, "patch", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index = end + 1
        elif word == "MASK":
            index += 2
        elif word == "VIRTUAL":
            point = None
            index += 1
        else:
            shapes.append((kind, "via", word, point[0], point[1]))
            index += 1
    return shapes


def shape_layers(shape, vias):
    if shape[1] == "via":
        if shape[2] not in vias:
            raise Unreadable(f"the via {shape[2]} is defined neither in the LEF nor in the DEF")
        return vias[shape[2]]
    return [shape[2]]


def shape_layer_name(shape, vias, levels):
    """The layer that a shape is counted on: a via on its cut layer, others on their metal."""
    if shape[1] == "via":
        return next((layer for layer in vias[shape[2]] if layer not in levels), shape[2])
    return shape[2]


def layer_rank(layer, levels):
    """Metal layers by level, each cut layer just above the metal below it (V1 after M1)."""
    if layer in levels:
        return levels[layer]
    match = re.match(r"V(\d+)$", layer)
    return int(match.group(1)) + 0.5 if match else len(levels) + 1


def shape_length(shape):
    if shape[1] != "segment":
        return 0
    return abs(shape[3] - shape[6]) + abs(shape[4] - shape[7])


def read_names(paths):
    names = set()
    for path in paths:
        try:
            with open(path) as stream:
                names |= {line.strip() for line in stream if line.strip() and not line.startswith("#")}
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
    return names


def compare(arguments):
    levels, lef_vias = read_lef(arguments.lef)
    if arguments.top_layer not in levels:
        raise Unreadable(f"{arguments.top_layer} is not a routing layer of {arguments.lef}")
    top = levels[arguments.top_layer]
    faults = []
    lines = []
    changed = read_names(arguments.changed)
    rerouted = read_names(arguments.rerouted)
    for name in sorted(rerouted - changed):
        faults.append(f"net {name}: listed as routed again whole, but not as changed")
    base_header, base = read_def(arguments.base)
    new_header, new = read_def(arguments.new)
    vias = via_layers(base, lef_vias)

    # everything outside the nets
    for statement in sorted((base_header - new_header) + (new_header - base_header)):
        side = "base" if base_header[statement] > new_header[statement] else "new"
        faults.append(f"header: only in the {side} DEF: {statement[:120]}")
    for section in SECTIONS:
        if section == "NETS":
            continue
        old, now = base.get(section, {}), new.get(section, {})
        for name in sorted(set(old) | set(now)):
            if old.get(name) != now.get(name):
                what = "only in the base" if name not in now else "only in the new DEF" if name not in old else "differs"
                faults.append(f"{section} {name}: {what}")

    # the nets
    old_nets, new_nets = base["NETS"], new["NETS"]
    for name in sorted(changed - set(old_nets) - set(new_nets)):
        faults.append(f"net {name}: listed as changed, but in neither DEF")
    for name in sorted(set(old_nets) | set(new_nets)):
        old_words, new_words = old_nets.get(name), new_nets.get(name)
        if old_words == new_words:
            if name in changed:
                lines.append(f"{name}: listed as changed, and as in the base")
            continue
        old_pins, old_properties, old_shapes = parse_net(old_words or [])
        new_pins, new_properties, new_shapes = parse_net(new_words or [])
        if old_words is not None and new_words is not None and (old_pins, old_properties, old_shapes) == \
                (new_pins, new_properties, new_shapes):
            if name in changed:
                lines.append(f"{name}: listed as changed, and as in the base but for its layout in the file")
            continue
        if name not in changed:
            faults.append(f"net {name}: not a changed net, yet "
                          + ("only in the base" if new_words is None else "only in the new DEF" if old_words is None
                             else "its pins, properties or wire differ"))
            continue
        gained = new_pins - old_pins
        lost = old_pins - new_pins
        added = new_shapes - old_shapes
        removed = old_shapes - new_shapes
        kept = sum((old_shapes & new_shapes).values())
        lines.append(f"{name}: pins +{sum(gained.values())} -{sum(lost.values())}, shapes kept {kept}, "
                     f"added {sum(added.values())}, removed {sum(removed.values())}")
        for pin in sorted(gained):
            lines.append(f"  gains pin {pin}")
        for pin in sorted(lost):
            lines.append(f"  loses pin {pin}")
        if old_properties != new_properties and old_words is not None:
            lines.append(f"  properties {old_properties!r} become {new_properties!r}")
        by_layer = collections.defaultdict(lambda: [0, 0, 0, 0])
        for shapes, column in ((added, 0), (removed, 1)):
            for shape, count in shapes.items():
                layer = shape_layer_name(shape, vias, levels)
                by_layer[layer][column] += count
                by_layer[layer][column + 2] += count * shape_length(shape)
                high = [layer for layer in shape_layers(shape, vias) if levels.get(layer, 0) > top]
                if high:
                    faults.append(f"net {name}: {'adds' if column == 0 else 'removes'} a shape on {high[0]}, "
                                  f"above {arguments.top_layer}: {' '.join(map(str, shape[1:]))}")
        for layer in sorted(by_layer, key=lambda item: layer_rank(item, levels)):
            plus, minus, plus_length, minus_length = by_layer[layer]
            lines.append(f"  {layer:4} +{plus} -{minus} shapes, +{plus_length / 1000:.3f} -{minus_length / 1000:.3f} um")
        held_high = sum(count for shape, count in (old_shapes & new_shapes).items()
                        if any(levels.get(layer, 0) > top for layer in shape_layers(shape, vias)))
        if held_high:
            lines.append(f"  {held_high} shapes above {arguments.top_layer} held as in the base")
        if name in rerouted and old_words is not None:
            lines.append("  routed again whole")
        elif removed and not lost and old_words is not None:
            faults.append(f"net {name}: loses no pin, yet loses {sum(removed.values())} shapes of its wire")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="the base's routed DEF")
    parser.add_argument("--new", required=True, help="the routed DEF of the change")
    parser.add_argument("--changed", required=True, action="append", help="file of changed nets, one a line")
    parser.add_argument("--rerouted", action="append", default=[],
                        help="file of changed nets whose wire was routed again whole, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--top-layer", default="M6")
    arguments = parser.parse_args()
    try:
        lines, faults = compare(arguments)
    except Unreadable as error:
        print(f"HOLD COMPARE ERROR: {error}")
        return 2
    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"HOLD COMPARE FAIL: {len(faults)} faults")
        return 1
    print(f"HOLD COMPARE PASS: only the changed nets differ, none of them on a layer above {arguments.top_layer}, "
          "and every net that loses no pin keeps all of its wire or is routed again whole")
    return 0


if __name__ == "__main__":
    sys.exit(main())
