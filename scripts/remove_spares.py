#!/usr/bin/env python3
"""Takes the spare cells out of a flat gate netlist and bridges each spare flop's link of its scan chain,
for an equivalence proof of the design's own cells; the spare report shows that nothing else touches them."""
import argparse
import re
import sys

SPARE = re.compile(r"spare_\d+_[a-z0-9]+_\d+")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    statements = text.split(";")

    # spare instances and the scan links through their flops
    spares = set()
    bridges = {}
    tie_nets = set()
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or not SPARE.fullmatch(match.group(2)):
            continue
        pins = dict(CONNECTION.findall(match.group(3)))
        spares.add(index)
        if "QN" in pins and "SI" in pins:
            bridges[pins["QN"]] = pins["SI"]
        for pin in ("L", "H"):
            if pins.get(pin):
                tie_nets.add(pins[pin])
    if not spares:
        print(f"remove_spares: no spare cell in {args.source}")
        return 1

    def source_of(net):
        seen = set()
        while net in bridges:
            if net in seen:
                raise SystemExit(f"remove_spares: the scan links through {net} form a loop")
            seen.add(net)
            net = bridges[net]
        return net

    # the other cells: a spare flop's output becomes the net on its scan input
    kept = []
    bridged = 0
    for index, statement in enumerate(statements):
        if index in spares:
            continue
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            connections = match.group(3)
            for pin, net in CONNECTION.findall(connections):
                if net in tie_nets:
                    print(f"remove_spares: the spare tie net {net} reaches {match.group(2)}/{pin}")
                    return 1
            if any(net in bridges for _, net in CONNECTION.findall(connections)):
                def bridge(found):
                    net = found.group(2)
                    return f".{found.group(1)}({source_of(net)})" if net in bridges else found.group(0)
                statement = statement[:match.start(3)] + CONNECTION.sub(bridge, connections) + statement[match.end(3):]
                bridged += 1
        kept.append(statement)

    with open(args.target, "w") as handle:
        handle.write(";".join(kept))
    print(f"remove_spares: {len(spares)} spare cells taken out, {len(bridges)} spare flops, {bridged} scan inputs bridged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
