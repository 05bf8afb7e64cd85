#!/usr/bin/env python3
import argparse
import re
import sys

SITES = 3


def section_span(text, name):
    header = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"\nEND {name}", header.end()) if header else -1
    if not header or end < 0:
        raise SystemExit(f"spare_break: the DEF has no {name} section")
    return header, end


def component_spans(text, start, end):
    spans = {}
    for found in re.finditer(r"^[ \t]*-\s+(spare_\S+)\s+(\S+)[^;]*;", text[start:end], re.M):
        spans[found.group(1)] = (start + found.start(), start + found.end(), found.group(2))
    return spans


def main():
    parser = argparse.ArgumentParser(description="Writes a DEF with one spare cell moved and one spare tie removed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    site = re.search(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    if not site:
        raise SystemExit("spare_break: the DEF has no rows")
    step = SITES * int(site.group(1))

    header, end = section_span(text, "COMPONENTS")
    spans = component_spans(text, header.end(), end)
    ties = sorted(name for name in spans if re.match(r"spare_\d+_tie(lo|hi)_\d+$", name))
    gates = sorted(name for name in spans if name not in ties)
    if not ties or not gates:
        raise SystemExit("spare_break: the DEF holds no spare ties or no other spare cells")

    # move the first spare cell that is no tie
    moved = gates[0]
    start, stop, _ = spans[moved]
    statement = text[start:stop]
    place = re.search(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*\S+)", statement)
    if not place:
        raise SystemExit(f"spare_break: {moved} is not placed")
    x = int(place.group(2))
    statement = statement[:place.start()] + place.group(1) + str(x + step) + place.group(3) + statement[place.end():]
    text = text[:start] + statement + text[stop:]
    print(f"spare_break: moved {moved} by {SITES} sites, from x {x} to {x + step}")

    # remove the first spare tie, then its pins from the nets
    removed = ties[0]
    header, end = section_span(text, "COMPONENTS")
    start, stop, master = component_spans(text, header.end(), end)[removed]
    line_start = text.rfind("\n", 0, start) + 1
    line_stop = stop + 1 if text[stop:stop + 1] == "\n" else stop
    text = text[:line_start] + text[line_stop:]
    count = int(header.group(1))
    text = text[:header.start(1)] + str(count - 1) + text[header.end(1):]

    header, end = section_span(text, "NETS")
    body, pins = re.subn(rf"\(\s*{re.escape(removed)}\s+\S+\s*\)\s?", "", text[header.end():end])
    text = text[:header.end()] + body + text[end:]
    print(f"spare_break: removed {removed} ({master}) and {pins} connection{'s' if pins != 1 else ''} in NETS")

    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
