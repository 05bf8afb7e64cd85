#!/usr/bin/env python3
"""Holds every unchanged net of a DEF as special wiring for the router, and splices the routed nets back."""

import argparse
import re
import sys


def read_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def split_sections(text, names):
    """Text before, and each named section with its header and end line."""
    parts = {}
    for name in names:
        match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
        end = text.index(f"\nEND {name}\n", match.end())
        parts[name] = (match.start(), end + len(f"\nEND {name}\n"), text[match.end():end + 1])
    return parts


def net_entries(body):
    """Each net's full text, from its dash to its semicolon."""
    entries = []
    current = []
    for line in body.splitlines(keepends=True):
        if line.lstrip().startswith("- ") and not current:
            current = [line]
        elif current:
            current.append(line)
        if current and line.rstrip().endswith(";"):
            entries.append("".join(current))
            current = []
    if current:
        sys.exit("a net entry of the DEF has no end")
    return entries


def net_name(entry):
    return entry.split()[1]


def wire_shapes(entry, widths, ndr_widths, dbu):
    """Rectangles and vias of a net's regular wiring, in DEF units."""
    head, _, routing = entry.partition("+ ROUTED")
    ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule = ndr_widths.get(ndr.group(1), {}) if ndr else {}
    rects = []
    vias = []
    if not routing:
        return rects, vias
    statements = re.split(r"\bNEW\b", routing.rstrip().rstrip(";"))
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)"
                       r"|(TAPER)|(\S+)")
    for statement in statements:
        words = statement.split()
        layer = words[0]
        width = widths[layer] * dbu
        tapered = False
        x = y = None
        previous = None
        for match in token.finditer(statement[statement.index(layer) + len(layer):]):
            if match.group(8):
                tapered = True
                continue
            if match.group(4) is not None:
                dx1, dy1, dx2, dy2 = (int(match.group(index)) for index in range(4, 8))
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                continue
            if match.group(1) is not None:
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
                if not tapered and layer in rule:
                    width = rule[layer]
                extension = int(match.group(3)) if match.group(3) is not None else width / 2
                point = (x, y, extension)
                if previous:
                    (x1, y1, e1), (x2, y2, e2) = sorted([previous, point])
                    half = width / 2
                    if y1 == y2:
                        rects.append((layer, x1 - e1, y1 - half, x2 + e2, y2 + half))
                    elif x1 == x2:
                        rects.append((layer, x1 - half, y1 - e1, x2 + half, y2 + e2))
                    else:
                        sys.exit(f"{net_name(entry)}: a diagonal wire on {layer}")
                previous = point
                continue
            word = match.group(9)
            if word in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                sys.exit(f"{net_name(entry)}: {word} in a wire, which this script does not hold")
            vias.append((layer, word, x, y))
            previous = None
    return rects, vias


def hold(args):
    with open(args.def_path) as handle:
        text = handle.read()
    changed = set(open(args.nets).read().split())
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = read_widths(args.tech_lef)
    ndr_widths = {}
    for rule, body in re.findall(r"^\s*- (\S+)\n((?:\s+\+ LAYER .*\n)+)", text, re.M):
        ndr_widths[rule] = {layer: int(width) for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", body)}
    parts = split_sections(text, ["SPECIALNETS", "NETS"])
    routed = []
    held = []
    found = set()
    for entry in net_entries(parts["NETS"][2]):
        name = net_name(entry).replace("\\", "")
        if name in changed:
            found.add(name)
            head = entry.split("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
            routed.append(head + " ;\n")
            continue
        rects, vias = wire_shapes(entry, widths, ndr_widths, dbu)
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", entry.split("+ ROUTED")[0]).rstrip().rstrip(";").rstrip()
        lines = [head]
        for layer, x1, y1, x2, y2 in rects:
            lines.append(f"      + RECT {layer} ( {round(x1)} {round(y1)} ) ( {round(x2)} {round(y2)} )")
        first = True
        for layer, via, x, y in vias:
            keyword = "+ ROUTED" if first else "NEW"
            lines.append(f"      {keyword} {layer} {round(widths[layer] * dbu)} ( {x} {y} ) {via}")
            first = False
        held.append("\n".join(lines) + " ;\n")
    missing = changed - found
    if missing:
        sys.exit(f"changed nets not in the DEF: {sorted(missing)[:5]}")
    special = parts["SPECIALNETS"][2] + "".join(held)
    count = len(re.findall(r"^\s*- ", parts["SPECIALNETS"][2], re.M)) + len(held)
    out = (text[:parts["SPECIALNETS"][0]] + f"SPECIALNETS {count} ;\n" + special + "END SPECIALNETS\n"
           + f"NETS {len(routed)} ;\n" + "".join(routed) + "END NETS\n" + text[parts["NETS"][1]:])
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"{len(held)} nets held as special wiring, {len(routed)} left to route")


def splice(args):
    with open(args.def_path) as handle:
        text = handle.read()
    with open(args.routed) as handle:
        routed_text = handle.read()
    changed = set(open(args.nets).read().split())
    routed = {}
    for entry in net_entries(split_sections(routed_text, ["NETS"])["NETS"][2]):
        name = net_name(entry).replace("\\", "")
        if name in changed:
            routed[name] = entry
    parts = split_sections(text, ["NETS"])
    entries = []
    spliced = 0
    for entry in net_entries(parts["NETS"][2]):
        name = net_name(entry).replace("\\", "")
        if name in changed:
            if name not in routed or "+ ROUTED" not in routed[name]:
                sys.exit(f"{name} has no wires in {args.routed}")
            head = entry.split("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
            wires = routed[name][routed[name].index("+ ROUTED"):]
            entries.append(f"{head}\n      {wires}")
            spliced += 1
        else:
            entries.append(entry)
    if spliced != len(changed):
        sys.exit(f"{spliced} of {len(changed)} changed nets spliced")
    out = text[:parts["NETS"][0] + len(text[parts["NETS"][0]:].split("\n", 1)[0]) + 1] + "".join(entries) \
        + text[parts["NETS"][1] - len("END NETS\n"):]
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"{spliced} routed nets spliced into {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold", help="the router's input: changed nets bare, the rest special")
    held.add_argument("--def", dest="def_path", required=True)
    held.add_argument("--nets", required=True, help="changed nets, one a line")
    held.add_argument("--tech-lef", required=True)
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice", help="the changed nets' new wires into the full DEF")
    spliced.add_argument("--def", dest="def_path", required=True)
    spliced.add_argument("--routed", required=True, help="the router's output")
    spliced.add_argument("--nets", required=True)
    spliced.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
