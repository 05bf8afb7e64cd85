#!/usr/bin/env python3
"""Counts the slice registers that lie within two rows of their scripted sites in a later DEF."""
import argparse
import re
import sys
from collections import defaultdict


def read_sites(path):
    sites = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, x, y, lane, unit = line.split()
        sites[name] = (int(x), int(y), lane, unit)
    return sites


def read_placement(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = sorted({int(y) for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)})
    row_height = min(b - a for a, b in zip(rows, rows[1:]) if b > a) if len(rows) > 1 else 270
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for statement in section.split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        found = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if found:
            places[fields[1]] = (int(found.group(1)), int(found.group(2)))
    return dbu, row_height, places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sites", required=True, help="sites written by the slice placement script")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--rows", type=float, default=2.0, help="largest distance from the site, in rows")
    parser.add_argument("--target", type=float, default=95.0, help="least share within reach, in percent")
    parser.add_argument("--report-only", action="store_true", help="print the figures without judging them")
    args = parser.parse_args()

    sites = read_sites(args.sites)
    dbu, row_height, places = read_placement(args.def_file)
    reach = args.rows * row_height
    near = defaultdict(int)
    count = defaultdict(int)
    missing = 0
    shifts = []
    for name, (x, y, lane, unit) in sites.items():
        key = (lane, unit)
        count[key] += 1
        if name not in places:
            missing += 1
            continue
        px, py = places[name]
        distance = max(abs(px - x), abs(py - y))
        shifts.append(distance)
        if distance <= reach:
            near[key] += 1

    print(f"{'lane':>4}  {'unit':<14}{'registers':>10}{'within reach':>14}{'share':>8}")
    for key in sorted(count):
        print(f"{key[0]:>4}  {key[1]:<14}{count[key]:>10}{near[key]:>14}{100.0 * near[key] / count[key]:>7.1f}%")
    for lane in sorted({key[0] for key in count}):
        lane_count = sum(value for key, value in count.items() if key[0] == lane)
        lane_near = sum(value for key, value in near.items() if key[0] == lane)
        print(f"{lane:>4}  {'all':<14}{lane_count:>10}{lane_near:>14}{100.0 * lane_near / lane_count:>7.1f}%")
    total = sum(count.values())
    within = sum(near.values())
    share = 100.0 * within / total if total else 0.0
    shifts.sort()
    median = shifts[len(shifts) // 2] / dbu if shifts else 0.0
    print(f"slice registers {total}, within {args.rows:g} rows ({reach / dbu:.2f} um) of their sites {within} "
          f"({share:.1f}%, target {args.target:g}%), missing {missing}, median shift {median:.3f} um")
    if args.report_only:
        return 0
    return 0 if total and share >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
