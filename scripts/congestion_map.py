#!/usr/bin/env python3
"""Draws the global router's congestion report over the die and macros of a DEF as a PNG: each gcell
edge over capacity is a red box (darker for more tracks over), macros are grey, and the die is outlined."""
import argparse
import re
import struct
import sys
import zlib


def read_macro_sizes(paths):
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
                elif name and fields[:1] == ["CLASS"] and fields[1:2] != ["BLOCK"]:
                    sizes.pop(name, None)
                    name = None
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    macros = []
    for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                           text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height))
    return die, macros


def read_congestion(path):
    boxes = []
    text = open(path).read()
    for capacity, usage, x0, y0, x1, y1 in re.findall(
            r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
        boxes.append((int(usage) - int(capacity), float(x0), float(y0), float(x1), float(y1)))
    count = len(re.findall(r"violation type:", text))
    if count != len(boxes):
        raise SystemExit(f"congestion_map: read {len(boxes)} of the {count} entries of {path}")
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_macro_sizes(args.lef))
    boxes = read_congestion(args.congestion)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * args.scale))
        right = min(width, int((x1 - die[0]) * args.scale) + 1)
        top = max(0, int((die[3] - y1) * args.scale))
        bottom = min(height, int((die[3] - y0) * args.scale) + 1)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    for macro in macros:
        fill(*macro, (170, 170, 170))
    for over, *box in boxes:
        shade = min(200, max(0, 200 - 60 * over))
        fill(*box, (220, shade, shade))
    for x0, y0, x1, y1 in ((die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
                           (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])):
        fill(x0, y0, x1, y1, (0, 0, 0))
    write_png(args.out, width, height, pixels)
    print(f"congestion_map: {len(boxes)} gcell edges over capacity, {len(macros)} macros, "
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
