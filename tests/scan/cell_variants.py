#!/usr/bin/env python3
import argparse
import glob
import re
import sys

# the kit's simulation models cover the rvt cells only, so each lvt or slvt cell that a netlist uses
# gets a wrapper around its rvt twin, which has the same function and pins
parser = argparse.ArgumentParser()
parser.add_argument("--models", required=True, help="folder of the kit's cell models")
parser.add_argument("--defined", nargs="*", default=[], help="model files whose modules need no wrapper")
parser.add_argument("--out", required=True)
parser.add_argument("netlists", nargs="+")
options = parser.parse_args()

header = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
declaration = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)

kit = {}
for path in sorted(glob.glob(f"{options.models}/asap7sc7p5t_*.v")) + [f"{options.models}/empty.v"]:
    text = open(path).read()
    for match in header.finditer(text):
        body = text[match.end():text.find("endmodule", match.end())]
        directions = {}
        for group in declaration.finditer(body):
            for pin in group.group(2).split(","):
                directions[pin.strip()] = group.group(1)
        pins = [pin.strip() for pin in (match.group(2) or "").split(",") if pin.strip()]
        kit[match.group(1)] = [(pin, directions.get(pin)) for pin in pins]

defined = set()
for path in options.defined:
    defined.update(match.group(1) for match in header.finditer(open(path).read()))

used = set()
for path in options.netlists:
    try:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", open(path).read(), re.M))
    except OSError as error:
        print(f"FAIL cell_models cannot read {path}: {error.strerror}")
        sys.exit(1)

missing = []
with open(options.out, "w") as out:
    for cell in sorted(used - defined):
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in kit or any(direction is None for _, direction in kit[twin]):
            missing.append(cell)
            continue
        pins = kit[twin]
        out.write(f"module {cell} ({', '.join(pin for pin, _ in pins)});\n")
        for pin, direction in pins:
            out.write(f"  {direction} {pin};\n")
        connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        out.write(f"  {twin} base ({connections});\n")
        out.write("endmodule\n\n")

if missing:
    print(f"FAIL cell_models no model for {' '.join(missing)}")
    sys.exit(1)
print(f"cell models: {len(used - defined)} wrappers written to {options.out}")
