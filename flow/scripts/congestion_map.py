"""Draws the global router's congestion report over the top's floorplan as a PNG.

Usage: $PYTHON_EXE flow/scripts/congestion_map.py DEF LEF CONGESTION_RPT IMAGE

DEF gives the die and the placed slices, LEF the slice's size, and the report the gcells whose use
is over their capacity (one 'violation type: ... congestion' entry each, with its bbox and
'capacity:C usage:U congestion:O'). Slices are drawn grey, and each such gcell in red, with the
overflow in tracks as its label.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_def(path):
    die = None
    slices = []
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[0:2] + numbers[2:4]
            elif " l1d_slice " in line and line.lstrip().startswith("-"):
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    slices.append((int(match.group(1)), int(match.group(2))))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None or not slices:
        raise SystemExit("congestion_map: no die area or no placed slice in " + path)
    return units, die, slices


def read_slice_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit("congestion_map: no SIZE in " + path)


def read_report(path):
    cells = []
    kind = None
    overflow = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                overflow = None
            elif "congestion:" in line:
                match = re.search(r"congestion:(\d+)", line)
                overflow = int(match.group(1)) if match else None
            elif "bbox" in line:
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                if len(numbers) != 4 or overflow is None:
                    raise SystemExit("congestion_map: unread entry in %s: %s" % (path, line.strip()))
                cells.append((kind, numbers, overflow))
    return cells


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    def_path, lef_path, report_path, image_path = sys.argv[1:]
    units, die, slices = read_def(def_path)
    width, height = read_slice_size(lef_path)
    cells = read_report(report_path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    slice_layer = layout.layer(2, 0)
    hot = layout.layer(3, 0)
    top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))
    for x, y in slices:
        top.shapes(slice_layer).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
    total = 0
    for kind, (x0, y0, x1, y1), overflow in cells:
        top.shapes(hot).insert(db.Box(int(x0 * units), int(y0 * units), int(x1 * units), int(y1 * units)))
        total += overflow

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for layer, fill, frame, pattern in ((outline, "#ffffff", "#000000", 1), (slice_layer, "#d0d0d0", "#808080", 0),
                                        (hot, "#ff0000", "#ff0000", 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layer).layer
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 3 if layer == hot else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 800, 920)
    print("congestion_map: %d gcells over capacity, %d tracks in all, %d slices, image %s"
          % (len(cells), total, len(slices), image_path))


if __name__ == "__main__":
    main()
