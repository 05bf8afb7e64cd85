#!/usr/bin/env python3
"""Turns ports of a flat gate netlist into inner wires, for a comparison without them."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", dest="ports", action="append", required=True, help="a port name, without bit indexes")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"remove_ports: no module header in {args.source}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.ports]
    if len(kept) + len(args.ports) != len(names):
        print(f"remove_ports: {args.source} lacks some of {args.ports}")
        return 1
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in args.ports:
        # a netlist that also declares the port as a wire keeps that line alone
        declared = re.search(rf"^\s*wire(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", text, re.M)
        replacement = "" if declared else rf"\1wire\2{port};"
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;\n?",
                              replacement + ("" if declared else "\n"), text, count=1, flags=re.M)
        if count != 1:
            print(f"remove_ports: no output declaration of {port}")
            return 1
    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
