#!/usr/bin/env python3
"""Draws a metal-only ECO over the final DEF: the changed nets' wires by layer, the taken spares, free spares faint."""
import argparse
import re
import sys

from congestion_map import read_def, read_macro_sizes, write_png
from eco_map import read_cell_sizes, read_components

LAYER_COLOURS = {"M1": (120, 120, 120), "M2": (0, 150, 60), "M3": (200, 120, 0), "M4": (150, 0, 170)}


def read_wires(path, names):
    """Segments of the named nets' routed wires, in microns, by layer."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wires = []
    for entry in re.split(r"\n\s*- ", body)[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in names:
            continue
        routing = entry.partition("+ ROUTED")[2]
        for statement in re.split(r"\bNEW\b", routing):
            words = statement.split()
            if not words or "RECT" in words:
                continue
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)", statement):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x / dbu, y / dbu))
            if len(points) == 2:
                wires.append((words[0], points[0], points[1]))
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True, help="spare cells as placed (spares.txt)")
    parser.add_argument("--taken", required=True, help="spares taken by the ECO")
    parser.add_argument("--nets", required=True, help="nets the ECO changed, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_macro_sizes(args.lef))
    sizes = read_cell_sizes(args.lef)
    cells = read_components(args.def_path)
    spares = {line.split()[0] for line in open(args.record) if line.strip() and not line.startswith("#")}
    taken = {line.split()[0]: line.split()[3] for line in open(args.taken) if line.strip() and not line.startswith("#")}
    nets = set(open(args.nets).read().split())
    wires = read_wires(args.def_path, nets)
    missing = [name for name in taken if name not in cells]
    if not taken or missing or not wires:
        raise SystemExit(f"eco2_picture: {len(missing)} of {len(taken)} taken spares not in the DEF, {len(wires)} wires")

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
        if cell[0] in sizes:
            fill(*cell_box(cell), (255, 205, 150) if name in spares else (228, 228, 228))
    # wires are drawn a pixel wide and marks larger than the cells, so that both show at this scale
    half = 0.6 / args.scale
    for layer, (x0, y0), (x1, y1) in wires:
        fill(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half,
             LAYER_COLOURS.get(layer, (0, 0, 0)))
    colours = {"core_clk": (220, 20, 20), "fab_clk": (30, 60, 220), "-": (0, 0, 0)}
    for name, clock in taken.items():
        fill(*cell_box(cells[name], 0.8), colours[clock])
    for x0, y0, x1, y1 in ((die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
                           (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])):
        fill(x0, y0, x1, y1, (0, 0, 0))
    write_png(args.out, width, height, pixels)
    print(f"eco2_picture: {len(taken)} taken spares, {len(wires)} wire segments of {len(nets)} nets -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
