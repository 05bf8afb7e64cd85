#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or DEF; fails above the leakage limit."""
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_from_def(path):
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                return
            elif in_components:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    yield fields[1], fields[2]


def masters_from_verilog(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                yield found.group(2), found.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    reader = masters_from_def if args.design.endswith(".def") else masters_from_verilog
    flavours = Counter()
    spares = 0
    for name, master in reader(args.design):
        match = CELL.match(master)
        if not match or master.startswith(PHYSICAL):
            continue
        flavours[match.group(2)] += 1
        spares += name.startswith("spare_")

    total = sum(flavours.values())
    if total == 0:
        print(f"slvt_share: no standard cells found in {args.design}")
        return 1
    share = 100.0 * flavours["SL"] / total
    counted = f"cells {total - spares} and {spares} spare" if spares else f"cells {total}"
    print(f"{counted}  SLVT {flavours['SL']}  LVT {flavours['L']}  RVT {flavours['R']}  "
          f"SLVT share {share:.1f}% (limit {args.limit:.0f}%)")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
