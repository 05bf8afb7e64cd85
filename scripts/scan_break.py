#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with a scan fault, for the shift check to catch."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_trace import Netlist  # noqa: E402


def statement_span(text, name):
    """Start and end of the instance statement of a cell."""
    match = re.search(r"(?:\\" + re.escape(name) + r"\s|\s" + re.escape(name) + r"\s)\s*\(", text)
    if not match:
        raise SystemExit(f"scan_break: no instance {name}")
    return match.start(), text.index(";", match.end())


def set_scan_input(text, name, net):
    start, end = statement_span(text, name)
    body, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", f".SI({net})", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"scan_break: {name} has no SI pin")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--mode", choices=("swap", "cut"), default="swap")
    parser.add_argument("--chains", type=int, nargs="+", default=[1, 2],
                        help="chains to break: two for a swap, the first for a cut")
    args = parser.parse_args()

    netlist = Netlist(args.source)
    with open(args.source) as handle:
        text = handle.read()

    first, *rest = args.chains
    flops_a, _, problem = netlist.trace_chain(first)
    if problem or len(flops_a) < 3:
        raise SystemExit(f"scan_break: chain {first} is not intact to start with")

    if args.mode == "swap":
        if not rest:
            raise SystemExit("scan_break: a swap needs two chains")
        second = rest[0]
        flops_b, _, problem = netlist.trace_chain(second)
        if problem or len(flops_b) < 3:
            raise SystemExit(f"scan_break: chain {second} is not intact to start with")
        # unequal cut points, so that both chains change length as well as content
        flop_a = flops_a[len(flops_a) // 3]
        flop_b = flops_b[2 * len(flops_b) // 3]
        net_a = netlist.pins[flop_a]["SI"]
        net_b = netlist.pins[flop_b]["SI"]
        text = set_scan_input(text, flop_a, net_b)
        text = set_scan_input(text, flop_b, net_a)
        touched = [first, second]
        print(f"scan_break: swapped SI of {flop_a} (chain {first}) and {flop_b} (chain {second})")
    else:
        flop = flops_a[len(flops_a) // 2]
        text = set_scan_input(text, flop, "")
        touched = [first]
        print(f"scan_break: left SI of {flop} (chain {first}) open")

    with open(args.target, "w") as handle:
        handle.write(text)
    with open(args.target + ".touched", "w") as handle:
        handle.write(" ".join(str(chain) for chain in touched) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
