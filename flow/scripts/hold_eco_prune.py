#!/usr/bin/env python3
"""Finds the wire that a net of a metal-only change leaves behind when it loses pins.

A piece goes when it lies on a lost pin, or when one of its ends was joined before and is joined no
longer, piece by piece outwards from the lost pins. Ends that were open in the base stay as they were,
and the pins kept must stay as joined as they were. Writes the shapes to cut, one a line, and the nets
whose pins the cut would part, which are then routed again whole."""
import argparse
import collections
import sys

# the module beside this script is imported without leaving a bytecode cache in the source tree
sys.dont_write_bytecode = True
import hold_eco_def  # noqa: E402


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def boxes_meet(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def ends_of(shape):
    """The places where a piece must meet the rest of its net: a segment's ends, a via on each layer."""
    if shape["kind"] == "segment":
        return [(shape["layer"], end) for end in shape["ends"]]
    if shape["kind"] == "via":
        return [(layer, shape["point"]) for layer in shape["layers"]]
    return []


def covers(shape, layer, point, technology):
    if shape["kind"] == "segment":
        return shape["layer"] == layer and inside(point, shape["box"])
    if shape["kind"] == "via":
        half = technology.widths[layer] // 2
        return layer in shape["layers"] and abs(point[0] - shape["point"][0]) <= half \
            and abs(point[1] - shape["point"][1]) <= half
    return False


def prune(shapes, kept_pins, lost_pins, technology):
    """Flags of the pieces that stay."""
    count = len(shapes)
    alive = [True] * count

    def joined(index, layer, point, pins):
        if any(layer == pin_layer and inside(point, box) for pin_layer, box in pins):
            return True
        return any(alive[other] and other != index and covers(shapes[other], layer, point, technology)
                   for other in range(count))

    before = [[joined(index, layer, point, kept_pins + lost_pins) for layer, point in ends_of(shape)]
              for index, shape in enumerate(shapes)]

    # a piece on a lost pin shorts its new net
    for index, shape in enumerate(shapes):
        boxes = [(layer, point + point) for layer, point in ends_of(shape)] if shape["kind"] == "via" \
            else [(shape["layer"], shape["box"])]
        if any(layer == pin_layer and boxes_meet(box, pin_box) for layer, box in boxes for pin_layer, pin_box in lost_pins):
            alive[index] = False

    def on_pin(shape, pins):
        if any(layer == pin_layer and inside(point, box) for layer, point in ends_of(shape) for pin_layer, box in pins):
            return True
        return shape["kind"] == "segment" and any(shape["layer"] == pin_layer and boxes_meet(shape["box"], box)
                                                  for pin_layer, box in pins)

    def touch(first, second):
        return any(covers(shapes[second], layer, point, technology) for layer, point in ends_of(shapes[first])) or \
            any(covers(shapes[first], layer, point, technology) for layer, point in ends_of(shapes[second]))

    wires = [index for index, shape in enumerate(shapes) if shape["kind"] != "patch"]
    neighbours = {index: [other for other in wires if other != index and touch(index, other)] for index in wires}
    degree = {index: len(neighbours[index]) + on_pin(shapes[index], kept_pins + lost_pins) for index in wires}
    kept_on_pin = {index: on_pin(shapes[index], kept_pins) for index in wires}

    changed = True
    while changed:
        changed = False
        for index, shape in enumerate(shapes):
            if not alive[index]:
                continue
            for (layer, point), was_joined in zip(ends_of(shape), before[index]):
                if was_joined and not joined(index, layer, point, kept_pins):
                    alive[index] = False
                    changed = True
                    break

        # a piece left hanging from the rest by one neighbour, with no kept pin, leads only to the cut.
        # two pieces that cover each other's ends, as a via and the stub beside it, hold each other up
        # by the rule above.
        for index in wires:
            if alive[index] and not kept_on_pin[index] and degree[index] >= 2 and \
                    sum(alive[other] for other in neighbours[index]) <= 1:
                alive[index] = False
                changed = True

    # patches go with the piece that they stand beside
    def attached(shape, flags):
        layer = shape["layer"]
        for other, candidate in enumerate(shapes):
            if not flags[other] or candidate["kind"] == "patch":
                continue
            if candidate["kind"] == "segment" and candidate["layer"] == layer:
                if boxes_meet(shape["box"], candidate["box"]):
                    return True
            elif covers(candidate, layer, shape["anchor"], technology):
                return True
        return False

    everything = [True] * count
    for index, shape in enumerate(shapes):
        if shape["kind"] == "patch" and attached(shape, everything) and not attached(shape, alive):
            alive[index] = False
    return alive


def shadowed(shapes, alive, pins, technology):
    """A lost pin that a live piece on the layer above still covers, so that the pin's new net may find
    no access to it."""
    above = {layer: next((other for other, level in technology.levels.items() if level == number + 1), None)
             for layer, number in technology.levels.items()}
    for pin_layer, box in pins:
        layer = above.get(pin_layer)
        for shape, keep in zip(shapes, alive):
            if not keep:
                continue
            if shape["kind"] in ("segment", "patch") and shape["layer"] == layer and boxes_meet(shape["box"], box):
                return pin_layer, box
            if shape["kind"] == "via" and layer in shape["layers"] and inside(shape["point"], box):
                return pin_layer, box
    return None


def pin_groups(shapes, alive, pins, technology):
    """The number of groups of kept pins that the live pieces join. The boxes of one pin are joined
    inside its cell."""
    parent = list(range(len(shapes) + len(pins)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for index, shape in enumerate(shapes):
        if not alive[index]:
            continue
        for layer, point in ends_of(shape):
            for other, candidate in enumerate(shapes):
                if other != index and alive[other] and covers(candidate, layer, point, technology):
                    parent[root(index)] = root(other)
            for number, boxes in enumerate(pins):
                if any(layer == pin_layer and inside(point, box) for pin_layer, box in boxes):
                    parent[root(index)] = root(len(shapes) + number)
    return len({root(len(shapes) + number) for number in range(len(pins))})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's routed DEF")
    parser.add_argument("--pins", required=True, help="net, kept or lost, pin, layer and box, one box a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--reroute", required=True, help="nets to route again whole, one a line")
    arguments = parser.parse_args()

    pins = collections.defaultdict(lambda: {"kept": collections.defaultdict(list), "lost": collections.defaultdict(list)})
    with open(arguments.pins) as stream:
        for line in stream:
            if not line.strip():
                continue
            net, state, pin, layer, *box = line.rstrip("\n").split("\t")
            pins[net][state][pin].append((layer, tuple(int(value) for value in box)))
    with open(arguments.base) as stream:
        base = stream.readlines()
    technology = hold_eco_def.Technology(arguments.lef, base)
    _, _, entries = hold_eco_def.read_nets(base)
    entries = {name: lines for name, lines in entries if name in pins}

    reroute = []
    with open(arguments.output, "w") as stream:
        for net in sorted(pins):
            if net not in entries:
                continue
            elements = hold_eco_def.split_entry(net, entries[net])[2]
            shapes = []
            for element in elements:
                shape = hold_eco_def.parse_element(element, technology)
                if shape["kind"] == "patch":
                    shape["anchor"] = tuple(int(value) for value in hold_eco_def.POINT.findall(element)[0][:2])
                shapes.append(shape)
            kept = [box for boxes in pins[net]["kept"].values() for box in boxes]
            lost = [box for boxes in pins[net]["lost"].values() for box in boxes]
            alive = prune(shapes, kept, lost, technology)
            kept_pins = list(pins[net]["kept"].values())
            groups_before = pin_groups(shapes, [True] * len(shapes), kept_pins, technology)
            groups_after = pin_groups(shapes, alive, kept_pins, technology)
            # a daisy chain through a lost pin, as a spare group's tie net runs, parts when that pin goes
            if kept and groups_after > groups_before:
                print(f"prune: cutting {net} off its lost pins leaves its other pins in {groups_after} groups, "
                      f"not {groups_before}, so it is routed again whole")
                reroute.append(net)
                continue
            over = shadowed(shapes, alive, lost, technology)
            if over:
                print(f"prune: the wire that {net} keeps runs over its lost pin on {over[0]} at {over[1][:2]}, "
                      f"so it is routed again whole")
                reroute.append(net)
                continue
            for element, keep in zip(elements, alive):
                if not keep:
                    stream.write("\t".join([net] + [str(value) for value in hold_eco_def.element_key(element, technology)]) + "\n")
            print(f"prune: {net} loses {len(pins[net]['lost'])} pins and {alive.count(False)} of its {len(shapes)} shapes")
    with open(arguments.reroute, "w") as stream:
        stream.write("".join(f"{net}\n" for net in reroute))


if __name__ == "__main__":
    sys.exit(main())
