"""Prints the [power] source points of signoff/l1d.toml, or with --bumps the bump centres of each rail
as CSV for the hand-off.

Each rail has bumps at a 50 um pitch, VDD at (25 + 50 i, 25 + 50 j) um and VSS at (50 + 50 i,
50 + 50 j) um, each under a 16 um pad that lies wholly on the die. The sources are points on the
rail's M9 straps under each pad, four along each strap, 4 um apart. The M9 straps are 1.6 um wide at
a 10 um pitch, VDD from x = 2 um and VSS from x = 7 um (flow/scripts/top_pdn.tcl).
"""

import sys

DIE = (420.864, 483.3)
PAD = 16.0
PITCH = 50.0
STRAP_PITCH = 10.0
RAILS = {"VDD": (25.0, 2.0), "VSS": (50.0, 7.0)}


def points(first, strap_offset):
    half = PAD / 2
    result = []
    y = first
    while y + half <= DIE[1]:
        x = first
        while x + half <= DIE[0]:
            straps = []
            strap = strap_offset
            while strap <= x + half:
                if strap >= x - half:
                    straps.append(strap)
                strap += STRAP_PITCH
            for strap in straps:
                for step in (-6.0, -2.0, 2.0, 6.0):
                    result.append((strap, y + step))
            x += PITCH
        y += PITCH
    return result


def bumps(first):
    half = PAD / 2
    result = []
    y = first
    while y + half <= DIE[1]:
        x = first
        while x + half <= DIE[0]:
            result.append((x, y))
            x += PITCH
        y += PITCH
    return result


def main():
    if sys.argv[1:] == ["--bumps"]:
        print("rail,x_um,y_um,pad_um")
        for rail, (first, _) in RAILS.items():
            for x, y in bumps(first):
                print("%s,%.1f,%.1f,%.1f" % (rail, x, y, PAD))
        return
    if sys.argv[1:]:
        sys.exit("usage: bump_sources.py [--bumps]")
    for rail, (first, strap_offset) in RAILS.items():
        rows = ['["M9", %.1f, %.1f]' % point for point in points(first, strap_offset)]
        lines = []
        for start in range(0, len(rows), 8):
            lines.append("  " + ", ".join(rows[start:start + 8]))
        print("sources.%s = [\n%s]" % (rail, ",\n".join(lines)))


if __name__ == "__main__":
    main()
