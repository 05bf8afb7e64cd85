#!/usr/bin/env python3
"""Draws the spare cells of a DEF over its cells and macros: core_clk flops red, fab_clk flops blue, gates and ties orange."""
import argparse
import sys

from congestion_map import read_def, read_macro_sizes, write_png
from eco_map import read_cell_sizes, read_components


def read_record(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            clocks[fields[0]] = fields[8]
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True, help="spare cells as placed (spares.txt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_macro_sizes(args.lef))
    sizes = read_cell_sizes(args.lef)
    cells = read_components(args.def_path)
    clocks = read_record(args.record)
    missing = [name for name in clocks if name not in cells]
    if not clocks or missing:
        raise SystemExit(f"spare_map: {len(missing)} of {len(clocks)} spare cells of the record are not in the DEF")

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
    for name, cell in cells.items():
        if cell[0] in sizes and name not in clocks:
            fill(*cell_box(cell), (222, 222, 222))
    # marks are drawn larger than the cells so that a group shows at this scale
    colours = {"core_clk": (220, 20, 20), "fab_clk": (30, 60, 220), "-": (240, 150, 0)}
    for name, clock in sorted(clocks.items(), key=lambda item: item[1] != "-"):
        fill(*cell_box(cells[name], 0.3), colours[clock])
    for x0, y0, x1, y1 in ((die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
                           (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])):
        fill(x0, y0, x1, y1, (0, 0, 0))
    write_png(args.out, width, height, pixels)
    print(f"spare_map: {len(clocks)} spare cells, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
