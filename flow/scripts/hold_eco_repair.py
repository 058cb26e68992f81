#!/usr/bin/env python3
"""Hold repair of a metal-only change: a free spare buffer ahead of each endpoint under zero hold.

The endpoints come from the timing sessions' reports, the places and nets from the routed DEF. The
edits are written after the mapping's own, for the routing session to apply to the base in one pass."""
import argparse
import re
import sys

BUFFER = "BUFx2_ASAP7_75t_R"
REACH_UM = 60.0


def read_def(path):
    """Units, instances with master and place, and the net on each instance pin."""
    instances, pins = {}, {}
    units = None
    section = None
    entry = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if re.match(r"(COMPONENTS|NETS) \d+ ;", line):
                section = line.split()[0]
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            words = entry.split()
            entry = ""
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                instances[words[1]] = (words[2], (int(place.group(1)), int(place.group(2))) if place else None)
            else:
                head = " ".join(words).split(" + ")[0]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    pins[(instance, pin)] = words[1]
    if units is None:
        sys.exit("hold repair: the DEF gives no units")
    return units, instances, pins


def read_endpoints(paths):
    """Endpoints under zero hold, each with its worst slack in ps."""
    worst = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 3 and words[0] == "hold":
                    worst[words[2]] = min(float(words[1]), worst.get(words[2], float("inf")))
    return sorted(worst.items(), key=lambda item: item[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that was timed")
    parser.add_argument("--timing", nargs="+", required=True, help="the timing sessions' reports")
    parser.add_argument("--edits", required=True, help="the edits that gave the routed DEF")
    parser.add_argument("--nets", required=True, help="the nets that those edits route")
    parser.add_argument("--out-edits", required=True)
    parser.add_argument("--out-nets", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    arguments = parser.parse_args()

    units, instances, pins = read_def(arguments.def_file)
    endpoints = read_endpoints(arguments.timing)
    if not endpoints:
        sys.exit("hold repair: no endpoint under zero hold in the reports")

    # free spare buffers: input still on its group's tie net, output open
    free = {}
    for name, (master, place) in instances.items():
        if name.startswith(arguments.spare_prefix) and master == BUFFER and place is not None:
            tie = pins.get((name, "A"), "")
            if re.fullmatch(re.escape(arguments.spare_prefix) + r".*_tie_low", tie) and (name, "Y") not in pins:
                free[name] = (place, tie)
    plain = {name.replace("\\", ""): name for name in instances}

    edits = []
    nets = []
    for endpoint, slack in endpoints:
        instance, _, pin = endpoint.rpartition("/")
        name = plain.get(instance)
        if name is None or (name, pin) not in pins:
            sys.exit(f"hold repair: the endpoint {endpoint} is not an instance pin of the DEF")
        place = instances[name][1]
        if not free:
            sys.exit(f"hold repair: no spare buffer is left for {endpoint}")
        spare = min(free, key=lambda other: abs(free[other][0][0] - place[0]) + abs(free[other][0][1] - place[1]))
        (x, y), tie = free.pop(spare)
        distance = (abs(x - place[0]) + abs(y - place[1])) / units
        if distance > REACH_UM:
            sys.exit(f"hold repair: the nearest free spare buffer to {endpoint}, {spare}, is {distance:.1f} um away")
        net = pins[(name, pin)]
        output = f"{spare}_y"
        edits += [f"# {endpoint} at {slack:.1f} ps, through {spare} {distance:.1f} um away",
                  f"odb::dbNet_create $block {{{output}}}",
                  f"hold_eco_reconnect $block {{{spare}}} {{A}} {{{tie}}} {{{net}}}",
                  f"hold_eco_reconnect $block {{{spare}}} {{Y}} {{}} {{{output}}}",
                  f"hold_eco_reconnect $block {{{name}}} {{{pin}}} {{{net}}} {{{output}}}", ""]
        nets += [net, output]
        print(f"hold repair: {endpoint} at {slack:.1f} ps gets {spare}, {distance:.1f} um away, ahead of it on {net}")

    with open(arguments.edits) as stream:
        before = stream.read()
    with open(arguments.out_edits, "w") as stream:
        stream.write(before.rstrip("\n") + "\n\n# hold repair\n" + "\n".join(edits))
    with open(arguments.nets) as stream:
        routed = [line.strip() for line in stream if line.strip()]
    with open(arguments.out_nets, "w") as stream:
        stream.write("".join(f"{net}\n" for net in dict.fromkeys(routed + nets)))


if __name__ == "__main__":
    main()
