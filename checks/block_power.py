#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("slice_report")
parser.add_argument("top_report")
parser.add_argument("--bar", type=float, default=40.33)
parser.add_argument("--slices", type=int, default=8)
arguments = parser.parse_args()


def cell_power(path):
    try:
        with open(path) as stream:
            figures = json.load(stream).get("figures", {})
    except (OSError, ValueError) as error:
        sys.exit(f"BLOCK POWER FAIL: cannot read {path}: {error}")
    values = [figures.get(name) for name in ("power_mw", "macro_power_mw")]
    if not all(isinstance(value, (int, float)) for value in values):
        sys.exit(f"BLOCK POWER FAIL: {path} has no power_mw or macro_power_mw")
    return values[0] - values[1]


slice_power = cell_power(arguments.slice_report)
top_power = cell_power(arguments.top_report)
block = arguments.slices * slice_power + top_power
verdict = "PASS" if block <= arguments.bar else "FAIL"
print(f"BLOCK POWER {verdict}: {arguments.slices} x {slice_power:.3f} + {top_power:.3f} = {block:.3f} mW "
      f"of cells at TT (at most {arguments.bar:g}, {block - arguments.bar:+.3f})")
sys.exit(0 if verdict == "PASS" else 1)
