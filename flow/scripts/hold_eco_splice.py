#!/usr/bin/env python3
"""Writes the routed DEF of a metal-only change: the base's DEF with the entries of the changed nets
edited, each held wire as the base wrote it and each new wire as the routing session wrote it, and a
report of the wire that the change adds."""
import argparse
import re
import sys

# the module beside this script is imported without leaving a bytecode cache in the source tree
sys.dont_write_bytecode = True
import hold_eco_def  # noqa: E402


def boxes_within(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def edit_entry(name, lines, lost, gained, cut, branch_elements, technology):
    """The base's entry with pins taken off and put on, cut shapes left out and branches added. Every
    line that keeps its content keeps its text."""
    first_wire = next((i for i, line in enumerate(lines) if line.lstrip().startswith("+ ROUTED")), len(lines))
    head = [line.rstrip("\n") for line in lines[:first_wire]]
    if first_wire == len(lines):
        head[-1] = re.sub(r"\s*;\s*$", "", head[-1])
    for instance, pin in lost:
        pattern = re.compile(r"\s*\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")
        hits = [i for i, line in enumerate(head) if pattern.search(line)]
        if len(hits) != 1:
            raise SystemExit(f"splice: the pin {instance} {pin} is not once in the entry of {name}")
        head[hits[0]] = pattern.sub("", head[hits[0]], count=1)
    if gained:
        text = "".join(f" ( {instance} {pin} )" for instance, pin in gained)
        where = next((i for i, line in enumerate(head) if re.search(r"\s\+ ", line + " ")), None)
        if where is None:
            head[-1] += text
        else:
            index = re.search(r"\s\+ ", head[where] + " ").start()
            head[where] = head[where][:index] + text + head[where][index:]

    wires = [[line, hold_eco_def.element_key(hold_eco_def.element_text(line), technology)] for line in lines[first_wire:]]
    for key in cut:
        index = next((i for i, (line, element) in enumerate(wires) if element == key), None)
        if index is None:
            raise SystemExit(f"splice: the cut shape {key} of {name} is not in the base's wire")
        del wires[index]
    wires += [[f"      NEW {element}\n", None] for element in branch_elements]

    output = [line + "\n" for line in head]
    if not wires:
        output[-1] = output[-1].rstrip("\n") + " ;\n"
        return output
    for index, (line, _) in enumerate(wires):
        prefix = "+ ROUTED" if index == 0 else "NEW"
        last = index == len(wires) - 1
        if line.lstrip().startswith(prefix + " ") and line.rstrip().endswith(";") == last:
            output.append(line)
        else:
            output.append(f"      {prefix} {hold_eco_def.element_text(line)}" + (" ;\n" if last else "\n"))
    return output


def read_table(path):
    with open(path) as stream:
        return [line.rstrip("\n").split("\t") for line in stream if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--whole", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--violations", type=int, required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.base) as stream:
        base = stream.readlines()
    with open(arguments.scratch) as stream:
        scratch = stream.readlines()
    technology = hold_eco_def.Technology(arguments.lef, base)
    base_start, base_end, base_entries = hold_eco_def.read_nets(base)
    _, _, scratch_entries = hold_eco_def.read_nets(scratch)
    base_nets = dict(base_entries)
    scratch_nets = dict(scratch_entries)

    gained, lost, created = {}, {}, []
    for row in read_table(arguments.changes):
        name, kind = row[0], row[1]
        if kind == "created":
            created.append(name)
        else:
            (gained if kind == "gained" else lost).setdefault(name, []).append((row[2], row[3]))
    removed = {}
    for row in read_table(arguments.removed):
        key = ("via", row[2], int(row[3]), int(row[4])) if row[1] == "via" else ("box", row[2], *map(int, row[3:7]))
        removed.setdefault(row[0], []).append(key)
    branches = {}
    for row in read_table(arguments.branches):
        branches.setdefault(row[1], []).append(row[0])
    with open(arguments.whole) as stream:
        whole = [line.strip() for line in stream if line.strip()]

    replaced, added, dropped = {}, {}, {}
    changed = set(gained) | set(lost) | set(whole)
    for name in sorted(changed):
        if name in whole:
            if name not in scratch_nets:
                raise SystemExit(f"splice: {name} is not in the routing session's DEF")
            replaced[name] = scratch_nets[name]
            added[name] = hold_eco_def.split_entry(name, scratch_nets[name])[2]
            continue
        if name not in base_nets:
            raise SystemExit(f"splice: {name} changed, but is neither in the base's DEF nor routed whole")

        # wire that a branch draws over the stretch of held segment that was its pin lies on its own
        # net's wire once the segment is whole again, and is left out
        held = [hold_eco_def.element_key(element, technology) for element in hold_eco_def.split_entry(name, base_nets[name])[2]]
        for key in removed.get(name, []):
            held.remove(key)
        held_boxes = [key for key in held if key[0] == "box"]
        wire = []
        for branch in branches.get(name, []):
            for element in hold_eco_def.split_entry(branch, scratch_nets[branch])[2]:
                key = hold_eco_def.element_key(element, technology)
                if key[0] == "box" and any(key[1] == box[1] and boxes_within(key[2:], box[2:]) for box in held_boxes):
                    dropped[name] = dropped.get(name, 0) + 1
                    continue
                wire.append(element)
        added[name] = wire
        replaced[name] = edit_entry(name, base_nets[name], lost.get(name, []), gained.get(name, []),
                                    removed.get(name, []), wire, technology)

    # the wire that the change adds, by layer, and none above the top layer
    levels = technology.levels
    top_level = levels[arguments.top_layer]
    layer_names = sorted(levels, key=levels.get)
    high = set()
    rows = []
    for name in sorted(changed):
        lengths = dict.fromkeys(layer_names, 0)
        vias = 0
        for element in added.get(name, []):
            shape = hold_eco_def.parse_element(element, technology)
            if shape["kind"] == "via":
                vias += 1
                if max(levels[layer] for layer in shape["layers"]) > top_level:
                    high.add(name)
                continue
            if levels[shape["layer"]] > top_level:
                high.add(name)
            if shape["kind"] == "segment":
                (x1, y1), (x2, y2) = shape["ends"]
                lengths[shape["layer"]] += abs(x2 - x1) + abs(y2 - y1)
        how = "whole" if name in whole else "branch" if name in branches else "cut"
        rows.append([name, how, str(len(gained.get(name, []))), str(len(lost.get(name, []))),
                     str(len(removed.get(name, []))), str(len(branches.get(name, []))), str(vias)]
                    + [f"{lengths[layer] / technology.scale:.3f}" for layer in layer_names]
                    + [f"{sum(lengths.values()) / technology.scale:.3f}"])
    with open(arguments.report, "w") as stream:
        stream.write("\t".join(["net", "routed", "pins_gained", "pins_lost", "shapes_cut", "branches", "vias_added"]
                               + [f"{layer}_um" for layer in layer_names] + ["total_um"]) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
        stream.write(f"router violations\t{arguments.violations}\n")
        stream.write(f"nets with new wire above {arguments.top_layer}\t{len(high)}\n")
    if high:
        raise SystemExit(f"splice: new wire above {arguments.top_layer} on {' '.join(sorted(high))}")

    # the base's text, with the changed entries in their places and the new nets at the end
    new_nets = [name for name in created if name not in base_nets]
    output = base[:base_start]
    output.append(f"NETS {len(base_entries) + len(new_nets)} ;\n")
    for name, lines in base_entries:
        output += replaced.get(name, lines)
    for name in new_nets:
        if name not in replaced:
            raise SystemExit(f"splice: the new net {name} was not routed")
        output += replaced[name]
    output += base[base_end:]
    with open(arguments.output, "w") as stream:
        stream.writelines(output)
    print(f"splice: {len(replaced)} net entries edited, {len(new_nets)} added, {sum(map(len, removed.values()))} "
          f"shapes cut, {sum(map(len, branches.values()))} branches spliced, {sum(dropped.values())} branch shapes "
          f"left out under held wire; {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
