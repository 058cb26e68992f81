#!/usr/bin/env python3
"""Draw a box round each spare group of a DEF on its layout picture."""
import re
import subprocess
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: spare_marks.py DEF PICTURE RESOLUTION_UM WIDTH_PX OUTPUT")
    def_path, picture, resolution, width, output = sys.argv[1:]
    resolution = float(resolution)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    groups = {}
    for match in re.finditer(r"^\s*- spare_([A-Za-z0-9]+)_\S+ \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M):
        group, x, y = match.group(1), int(match.group(2)) / units, int(match.group(3)) / units
        box = groups.setdefault(group, [x, y, x, y])
        box[0], box[1], box[2], box[3] = min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)
    if not groups:
        sys.exit(f"spare_marks: no spare cells in {def_path}")
    size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True).stdout.split()
    picture_width, picture_height = int(size[0]), int(size[1])
    margin_x = (picture_width - (die[2] - die[0]) / resolution) / 2
    margin_y = (picture_height - (die[3] - die[1]) / resolution) / 2
    stroke = max(2, round(picture_width / 400))
    pad = 4 / resolution
    draws = []
    for x0, y0, x1, y1 in groups.values():
        left = margin_x + (x0 - die[0]) / resolution - pad
        right = margin_x + (x1 - die[0] + 1.4) / resolution + pad
        top = picture_height - margin_y - (y1 - die[1] + 0.27) / resolution - pad
        bottom = picture_height - margin_y - (y0 - die[1]) / resolution + pad
        draws += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    subprocess.run(["convert", picture, "-fill", "none", "-stroke", "red", "-strokewidth", str(stroke), *draws,
                    "-resize", f"{width}x", output], check=True)
    print(f"spare_marks: {len(groups)} groups drawn on {output}")


if __name__ == "__main__":
    main()
