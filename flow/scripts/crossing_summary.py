"""Summary of the nets that cross a slice row: by interface, and by the layer of their longest run.

usage: crossing_summary.py CROSSINGS.tsv ROUTED.def SUMMARY.txt
"""
import collections
import re
import statistics
import sys


def interface(port):
    name = re.sub(r"\[.*", "", port)
    return name if name else "(no port)"


def vertical_lengths(def_path, wanted):
    """Length of each layer's vertical wire for the wanted nets, from the DEF's routed statements."""
    lengths = {name: collections.Counter() for name in wanted}
    current = None
    point = re.compile(r"NEW (\w+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)|ROUTED (\w+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in lengths else None
                continue
            if current is None:
                continue
            match = point.search(stripped)
            if not match:
                continue
            groups = [g for g in match.groups() if g is not None]
            layer, x1, y1, x2, y2 = groups
            if x2 == "*" and y2 != "*":
                lengths[current][layer] += abs(int(y2) - int(y1)) / 1000.0
    return lengths


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    rows = []
    with open(sys.argv[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["net", "port", "row"]:
            sys.exit(f"{sys.argv[1]}: not a crossing report")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(fields) != len(header):
                sys.exit(f"{sys.argv[1]}: unparsed line: {line!r}")
            rows.append(fields)
    if not rows:
        sys.exit(f"{sys.argv[1]}: no crossing nets")
    lengths = vertical_lengths(sys.argv[2], {row["net"] for row in rows})
    routed = sum(1 for row in rows if lengths[row["net"]])
    if routed != len(rows):
        sys.exit(f"{sys.argv[2]}: {len(rows) - routed} crossing nets have no vertical wire in the DEF")

    out = []
    out.append(f"{len(rows)} nets cross a slice row")
    out.append("")
    out.append(f"{'row':6} {'interface':16} {'nets':>5} {'mean ps':>8} {'worst ps':>9}")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["row"], interface(row["port"]))].append(float(row["worst_slew_ps"]))
    for (edge, name), slews in sorted(groups.items()):
        out.append(f"{edge:6} {name:16} {len(slews):5d} {statistics.mean(slews):8.1f} {max(slews):9.1f}")
    out.append("")
    out.append("layer of the longest vertical run")
    out.append(f"{'layer':6} {'nets':>5} {'mean ps':>8} {'worst ps':>9}")
    by_layer = collections.defaultdict(list)
    for row in rows:
        layer = lengths[row["net"]].most_common(1)[0][0]
        by_layer[layer].append(float(row["worst_slew_ps"]))
    for layer, slews in sorted(by_layer.items()):
        out.append(f"{layer:6} {len(slews):5d} {statistics.mean(slews):8.1f} {max(slews):9.1f}")
    out.append("")
    out.append("worst ten")
    for row in sorted(rows, key=lambda r: -float(r["worst_slew_ps"]))[:10]:
        layer = lengths[row["net"]].most_common(1)[0]
        out.append(f"{float(row['worst_slew_ps']):6.1f} ps {row['row']:5} {row['port']:18} {row['driver_cell']:22} "
                   f"x {float(row['driver_x']):7.2f}  {layer[0]} {layer[1]:.1f} um")
    text = "\n".join(out) + "\n"
    with open(sys.argv[3], "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
