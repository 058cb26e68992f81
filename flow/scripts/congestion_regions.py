"""Counts the global router's over-capacity gcells of the top by the floorplan's regions.

Usage: $PYTHON_EXE flow/scripts/congestion_regions.py DEF LEF CONGESTION_RPT

DEF gives the die and the placed slices, LEF the slice's size, and the report the gcells whose use is
over their adjusted capacity, as read by congestion_map.py. Each gcell goes to the region that holds
its centre: over a slice of the north or south row, the spine between the rows, a channel between
two slices of a row, or the band between the slices and the die's edge. The script prints, for each
region, the gcells with horizontal and with vertical overflow and the tracks over, and stops with an
error on a report it cannot read or a gcell that lies in no region.
"""
import sys

from congestion_map import read_def, read_report, read_slice_size


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, lef_path, report_path = sys.argv[1:]
    units, die, slices = read_def(def_path)
    width, height = read_slice_size(lef_path)
    cells = read_report(report_path)
    if not cells:
        raise SystemExit("congestion_regions: no over-capacity gcell in " + report_path)

    rects = [(x / units, y / units, x / units + width, y / units + height) for x, y in slices]
    middle = (die[1] + die[3]) / 2.0 / units
    south = [rect for rect in rects if rect[3] <= middle]
    north = [rect for rect in rects if rect[1] >= middle]
    if len(south) + len(north) != len(rects) or not south or not north:
        raise SystemExit("congestion_regions: the slices do not form a south and a north row")
    spine = (max(rect[3] for rect in south), min(rect[1] for rect in north))
    rows = (min(rect[1] for rect in south), max(rect[3] for rect in north))
    columns = (min(rect[0] for rect in rects), max(rect[2] for rect in rects))

    def region(cx, cy):
        for name, row in (("over a north slice", north), ("over a south slice", south)):
            for x0, y0, x1, y1 in row:
                if x0 <= cx <= x1 and y0 <= cy <= y1:
                    return name
        if spine[0] < cy < spine[1] and columns[0] <= cx <= columns[1]:
            return "spine between the rows"
        if rows[0] <= cy <= rows[1] and columns[0] <= cx <= columns[1]:
            return "channel between two slices"
        return "band at the die's edge"

    order = ["over a north slice", "over a south slice", "spine between the rows",
             "channel between two slices", "band at the die's edge"]
    counts = {name: {"Horizontal congestion": 0, "Vertical congestion": 0, "tracks": 0} for name in order}
    for kind, (x0, y0, x1, y1), overflow in cells:
        if kind not in ("Horizontal congestion", "Vertical congestion"):
            raise SystemExit("congestion_regions: unknown entry kind " + kind)
        name = region((x0 + x1) / 2.0, (y0 + y1) / 2.0)
        counts[name][kind] += 1
        counts[name]["tracks"] += overflow

    print("spine y %.3f to %.3f um, slice rows y %.3f to %.3f um" % (spine + rows))
    print("%-28s %10s %10s %8s" % ("region", "horizontal", "vertical", "tracks"))
    for name in order:
        entry = counts[name]
        print("%-28s %10d %10d %8d" % (name, entry["Horizontal congestion"], entry["Vertical congestion"],
                                      entry["tracks"]))
    total = sum(counts[name]["tracks"] for name in order)
    print("%-28s %10d %10d %8d" % ("all", sum(counts[n]["Horizontal congestion"] for n in order),
                                  sum(counts[n]["Vertical congestion"] for n in order), total))


if __name__ == "__main__":
    main()
