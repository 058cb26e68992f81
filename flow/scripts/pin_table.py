#!/usr/bin/env python3
"""Writes the signal pins of a routed DEF as a table, one pin a line: name, layer and the pin's box in
database units. The 1.1 GHz grade's top places its pins from the table of release 1.2's top."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py DEF TABLE")
    text = open(sys.argv[1]).read()
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit("pin_table: no PINS section in " + sys.argv[1])
    count = int(section.group(1))
    pattern = re.compile(r"- (\S+) \+ NET .*?\+ USE (\S+).*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                         r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.S)
    rows = []
    read = 0
    for entry in section.group(2).split("\n    - ")[1:]:
        match = pattern.search("- " + entry)
        if not match:
            sys.exit("pin_table: cannot read the pin entry " + entry.split()[0])
        name, use, layer, x0, y0, x1, y1, x, y, orient = match.groups()
        read += 1
        if use != "SIGNAL" and use != "CLOCK":
            continue
        if orient != "N":
            sys.exit(f"pin_table: {name} has orientation {orient}")
        rows.append(f"{name} {layer} {int(x) + int(x0)} {int(y) + int(y0)} {int(x) + int(x1)} {int(y) + int(y1)}")
    if read != count:
        sys.exit(f"pin_table: read {read} pins of {count}")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
