"""Power of the sign-off's instance table summed by the classes of the cell breakdown."""

import argparse
import collections
import csv
import math
import os
import sys

GROUPS = [
    ("clock", "clock tree and clock gates", ("clkbuf", "clkload", "clock_delay", "clock_gate")),
    ("registers", "registers", ()),
    ("logic", "combinational synthesis logic", ()),
    ("repair", "repair buffers", ("rebuffer", "load_slew", "max_length", "wire", "split", "clone")),
    ("hold", "hold buffers", ("hold", "eco_hold")),
    ("ports", "port buffers", ("port_io", "port_edge")),
    ("other", "other (remap, tie, fill, decap, tap)", ("remap", "tie", "filler", "decap", "tap")),
]
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def fail(message):
    sys.exit("cell power: " + message)


def read_tsv(path, columns):
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        missing = [c for c in columns if c not in (reader.fieldnames or [])]
        if missing:
            fail("%s has no column %s" % (path, ", ".join(missing)))
        rows = list(reader)
    if not rows:
        fail(path + " has no rows")
    for number, row in enumerate(rows, 2):
        if None in row or any(row[c] is None for c in columns):
            fail("%s line %d: wrong number of fields" % (path, number))
    return rows


def group_of(row):
    origin = row["origin"]
    if origin == "macro":
        return "macro"
    if origin == "synthesis":
        return "registers" if row["sequential"] == "1" else "logic"
    for key, _, origins in GROUPS:
        if origin in origins:
            return key
    fail("cell %s has class %s, which no power group takes" % (row["instance"], origin))


def level_power(name, cells_path, power_path):
    cells = {r["instance"]: r for r in read_tsv(cells_path, ("instance", "master", "origin", "sequential"))}
    power = read_tsv(power_path, ("instance", "cell") + COLUMNS)
    seen = set()
    sums = collections.defaultdict(lambda: [0.0] * len(COLUMNS))
    count = collections.Counter()
    for number, row in enumerate(power, 2):
        instance = row["instance"]
        if instance not in cells:
            fail("%s line %d: %s is not a cell of the %s breakdown" % (power_path, number, instance, name))
        if instance in seen:
            fail("%s line %d: %s appears twice" % (power_path, number, instance))
        seen.add(instance)
        if row["cell"] != cells[instance]["master"]:
            fail("%s line %d: %s is %s in the power table and %s in the layout" % (
                power_path, number, instance, row["cell"], cells[instance]["master"]))
        try:
            values = [float(row[c]) for c in COLUMNS]
        except ValueError:
            fail("%s line %d: a power value is not a number" % (power_path, number))
        # a cell's internal power may be a little under zero, since Liberty's internal energy tables
        # hold negative entries; the other parts and the total may not
        if not all(math.isfinite(v) for v in values) or min(values[1:]) < 0.0:
            fail("%s line %d: a power value is negative or not finite" % (power_path, number))
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-9):
            fail("%s line %d: internal, switching and leakage do not add up to the total" % (power_path, number))
        group = group_of(cells[instance])
        count[group] += 1
        for index, value in enumerate(values):
            sums[group][index] += value * 1e3
    absent = len(cells) - len(seen)
    if absent:
        example = sorted(set(cells) - seen)[0]
        fail("%d cells of the %s breakdown have no power row, such as %s" % (absent, name, example))
    return sums, count


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = ["", title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                               for i, (c, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def level_rows(sums, count):
    cells_total = [sum(sums[k][i] for k, _, _ in GROUPS) for i in range(len(COLUMNS))]
    rows = []
    for key, label, _ in GROUPS:
        values = sums[key]
        share = 100.0 * values[3] / cells_total[3] if cells_total[3] else 0.0
        rows.append([label, count[key]] + ["%.3f" % v for v in values] + ["%.1f" % share])
    rows.append(["cells without macros", sum(count[k] for k, _, _ in GROUPS)] +
                ["%.3f" % v for v in cells_total] + ["100.0"])
    rows.append(["macros (apart)", count["macro"]] + ["%.3f" % v for v in sums["macro"]] + ["-"])
    return rows, cells_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "CELLS", "POWER"),
                        help="level name, cells.tsv of its breakdown and instances.tsv of its power check")
    parser.add_argument("--out", help="file for the tables, beside the printout")
    args = parser.parse_args()

    header = ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of cells"]
    text = []
    results = {}
    for name, cells_path, power_path in args.level:
        sums, count = level_power(name, cells_path, power_path)
        rows, cells_total = level_rows(sums, count)
        results[name] = (sums, count, cells_total, cells_path)
        text.append(table("Power of %s by class, from %s" % (name, power_path), header, rows))

    if "l1d" in results and "l1d_slice" in results:
        with open(results["l1d"][3]) as handle:
            slices = sum(1 for r in csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
                         if r["master"] == "l1d_slice")
        if not slices:
            fail("the top's breakdown holds no l1d_slice")
        top_sums, top_count, _, _ = results["l1d"]
        slice_sums, slice_count, _, _ = results["l1d_slice"]
        whole = collections.defaultdict(lambda: [0.0] * len(COLUMNS))
        count = collections.Counter()
        for key in [k for k, _, _ in GROUPS]:
            whole[key] = [t + slices * s for t, s in zip(top_sums[key], slice_sums[key])]
            count[key] = top_count[key] + slices * slice_count[key]
        whole["macro"] = [slices * s for s in slice_sums["macro"]]
        count["macro"] = slices * slice_count["macro"]
        rows, cells_total = level_rows(whole, count)
        text.append(table("Power of the whole block by class, the top and %d slices" % slices, header, rows))
        text.append("\nCell power without macros: top %.2f mW, slice %.2f mW each, whole block %.2f mW" % (
            results["l1d"][2][3], results["l1d_slice"][2][3], cells_total[3]))

    report = "\n".join(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report + "\n")
    print(report)


if __name__ == "__main__":
    main()
