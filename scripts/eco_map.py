#!/usr/bin/env python3
"""Draws the cells that an ECO added (red) and removed (blue) over the cells and macros of the final DEF."""
import argparse
import re
import sys

from congestion_map import read_def, read_macro_sizes, write_png

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_cell_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif name and fields[:1] == ["SIZE"]:
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_components(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section, re.M):
        if not FILL.match(master):
            cells[name] = (master, int(x) / dbu, int(y) / dbu)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.final, read_macro_sizes(args.lef))
    sizes = read_cell_sizes(args.lef)
    start = read_components(args.start)
    final = read_components(args.final)
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    if not added and not removed:
        raise SystemExit("eco_map: the two DEFs hold the same cells")

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * args.scale))
        right = min(width, int((x1 - die[0]) * args.scale) + 1)
        top = max(0, int((die[3] - y1) * args.scale))
        bottom = min(height, int((die[3] - y0) * args.scale) + 1)
        for row in range(top, bottom):
            begin = (row * width + left) * 3
            pixels[begin:begin + (right - left) * 3] = bytes(colour) * (right - left)

    def cell_box(cell, grow=0.0):
        master, x, y = cell
        cell_width, cell_height = sizes.get(master, (0.216, 0.27))
        return (x - grow, y - grow, x + cell_width + grow, y + cell_height + grow)

    for macro in macros:
        fill(*macro, (170, 170, 170))
    for name, cell in final.items():
        if cell[0] in sizes and name not in added:
            fill(*cell_box(cell), (222, 222, 222))
    # marks are drawn a little larger than the cells so that single cells show at this scale
    for name in removed:
        fill(*cell_box(start[name], 0.4), (30, 60, 220))
    for name in added:
        fill(*cell_box(final[name], 0.4), (220, 20, 20))
    for x0, y0, x1, y1 in ((die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
                           (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])):
        fill(x0, y0, x1, y1, (0, 0, 0))
    write_png(args.out, width, height, pixels)
    print(f"eco_map: {len(added)} cells added, {len(removed)} removed, "
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
