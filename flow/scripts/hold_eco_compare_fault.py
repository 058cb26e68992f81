#!/usr/bin/env python3
"""Plants faults into copies of a metal-only change's routed DEF and sees the comparison refuse each."""
import argparse
import os
import re
import subprocess
import sys


def net_spans(lines):
    """First and last line of each net entry in the NETS section."""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    spans = {}
    index = start + 1
    while not lines[index].startswith("END NETS"):
        name = lines[index].split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        spans[name] = (first, index)
        index += 1
    return spans


def pins(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1]).split("+ ROUTED")[0]
    return set(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--changed", required=True, action="append")
    parser.add_argument("--rerouted", action="append", default=[])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--folder", required=True, help="folder for the planted copies, each removed after use")
    arguments = parser.parse_args()
    compare = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_eco_compare.py"),
               "--base", arguments.base, "--lef", arguments.lef]
    for path in arguments.changed:
        compare += ["--changed", path]
    for path in arguments.rerouted:
        compare += ["--rerouted", path]
    changed = set()
    for path in arguments.changed:
        with open(path) as stream:
            changed |= {line.strip() for line in stream if line.strip()}
    rerouted = set()
    for path in arguments.rerouted:
        with open(path) as stream:
            rerouted |= {line.strip() for line in stream if line.strip()}
    with open(arguments.base) as stream:
        base = stream.readlines()
    with open(arguments.new) as stream:
        new = stream.readlines()
    base_spans = net_spans(base)
    new_spans = net_spans(new)
    os.makedirs(arguments.folder, exist_ok=True)

    result = subprocess.run(compare + ["--new", arguments.new], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"HOLD COMPARE FAULT FAIL: the unplanted DEF does not pass (exit {result.returncode})")
        print(result.stdout[-2000:])
        return 1

    plants = []

    # a held net's wire moved by one track
    lines = list(new)
    for name, (first, last) in new_spans.items():
        if name in changed:
            continue
        hit = next((i for i in range(first, last + 1) if re.search(r"NEW M3 \( \d+ \d+ \) \( \* \d+ \)", lines[i])), None)
        if hit is not None:
            lines[hit] = re.sub(r"M3 \( (\d+) ", lambda match: f"M3 ( {int(match.group(1)) + 36} ", lines[hit], count=1)
            plants.append(("held net's wire moved by one M3 track", lines, f"FAULT net {name}: not a changed net"))
            break

    # a fill cell moved by one site
    lines = list(new)
    hit = next(i for i, line in enumerate(lines) if re.match(r"\s*- FILLER\S* \S+ .*PLACED \( \d+ ", line))
    name = lines[hit].split()[1]
    lines[hit] = re.sub(r"PLACED \( (\d+) ", lambda match: f"PLACED ( {int(match.group(1)) + 54} ", lines[hit], count=1)
    plants.append(("fill cell moved by one site", lines, f"FAULT COMPONENTS {name}: differs"))

    # a changed net with a wire on M7
    lines = list(new)
    for name in sorted(changed):
        if name not in new_spans:
            continue
        first, last = new_spans[name]
        point = re.search(r"\( (\d+) (\d+) \)", "".join(lines[first + 1:last + 1]))
        if "+ ROUTED" in "".join(lines[first:last + 1]) and point:
            x, y = int(point.group(1)), int(point.group(2))
            lines[last] = lines[last].rstrip().rstrip(";").rstrip() + f"\n      NEW M7 ( {x} {y} ) ( {x + 640} * ) ;\n"
            plants.append(("changed net given a wire on M7", lines, f"FAULT net {name}: adds a shape on M7"))
            break

    # a tapped net that loses a shape of its held wire
    lines = list(new)
    for name in sorted(changed - rerouted):
        if name not in base_spans or name not in new_spans:
            continue
        base_first, base_last = base_spans[name]
        first, last = new_spans[name]
        if not pins(base, base_spans[name]) <= pins(new, new_spans[name]) or "+ ROUTED" not in "".join(base[base_first:base_last + 1]):
            continue
        held = [line for line in base[base_first:base_last + 1] if line.lstrip().startswith("NEW ")]
        hit = next((i for i in range(first, last) if lines[i] in held), None)
        if hit is not None:
            del lines[hit]
            plants.append(("tapped net loses a shape of its held wire", lines, f"FAULT net {name}: loses no pin, yet loses"))
            break

    failed = 0
    if len(plants) != 4:
        print(f"HOLD COMPARE FAULT FAIL: only {len(plants)} of the 4 faults could be planted")
        failed += 1
    for title, lines, expected in plants:
        path = os.path.join(arguments.folder, "planted.def")
        with open(path, "w") as stream:
            stream.writelines(lines)
        result = subprocess.run(compare + ["--new", path], capture_output=True, text=True)
        os.remove(path)
        if result.returncode == 1 and expected in result.stdout:
            line = next(line for line in result.stdout.splitlines() if line.startswith(expected))
            print(f"refused: {title}: {line}")
        else:
            print(f"HOLD COMPARE FAULT FAIL: {title} was not refused as expected (exit {result.returncode})")
            print(result.stdout[-2000:])
            failed += 1
    if failed:
        return 1
    print(f"HOLD COMPARE FAULT PASS: the comparison refused all {len(plants)} planted faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
