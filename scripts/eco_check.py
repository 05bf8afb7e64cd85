#!/usr/bin/env python3
"""Holds the report of a forced post-route ECO (make eco-forced) to what the stage must do: find faults,
change cells and reroute their nets, improve every figure that failed, and leave a legal, clean design."""
import argparse
import re
import sys


def read_eco(path):
    sections = {"before": {}, "after": {}}
    report = {"faults": [], "changes": None, "result": None, "left": []}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            if text in ("before:", "after:"):
                current = sections[text[:-1]]
                continue
            if text == "faults:":
                current = report["faults"]
                continue
            found = re.match(r"changes: (\d+) cells added or resized, (\d+) removed, (\d+) nets rerouted$", text)
            if found:
                report["changes"] = tuple(int(value) for value in found.groups())
                current = None
                continue
            found = re.match(r"faults: (.*)$", text)
            if found:
                report["faults"] = [found.group(1)]
                current = None
                continue
            found = re.match(r"result: (.*)$", text)
            if found:
                report["result"] = found.group(1)
                current = report["left"]
                continue
            found = re.match(r"(\w+)\s+(-?\d+(?:\.\d+)?)$", text)
            if isinstance(current, dict) and found:
                current[found.group(1)] = float(found.group(2))
                continue
            if isinstance(current, list) and text.startswith("  "):
                current.append(text.strip())
                continue
            raise SystemExit(f"eco_check: {path}:{number}: cannot read '{text}'")
    return sections, report


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                figures[fields[0]] = fields[1:]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="eco.rpt of the forced ECO")
    parser.add_argument("--finish", required=True, help="finish_summary.rpt of the database that it wrote")
    args = parser.parse_args()

    sections, report = read_eco(args.eco)
    before, after = sections["before"], sections["after"]
    faults = []
    if not report["faults"] or report["faults"] == ["none"]:
        faults.append("the ECO found nothing to repair, so its repair was not exercised")
    if report["changes"] is None:
        faults.append("the report has no line of changes")
    else:
        cells, _, nets = report["changes"]
        if cells == 0 or nets == 0:
            faults.append(f"the ECO changed {cells} cells and rerouted {nets} nets")
    if report["result"] not in ("repaired", "faults left"):
        faults.append(f"the report ends with result '{report['result']}'")
    names = [name for name in before if name.startswith(("setup_wns", "hold_wns")) or name.endswith("_violations")]
    if not names or set(names) - set(after):
        faults.append("the report lacks figures before or after the repair")
    for fault in report["faults"]:
        name = fault.split()[0]
        if name not in before or name not in after:
            continue
        better = after[name] < before[name] if name.endswith("_violations") else after[name] > before[name]
        if not better:
            faults.append(f"{name} went from {before[name]:g} to {after[name]:g}")
    for name in names:
        if name.startswith(("setup_wns", "hold_wns")) and name in after and after[name] < 0 <= before[name]:
            faults.append(f"{name} failed after the ECO ({after[name]:g} ps) and met before")

    summary = read_summary(args.finish)
    markers = summary.get("router_markers")
    if markers is None:
        faults.append("the finish summary has no router_markers line")
    elif markers[0] != "0":
        faults.append(f"the router's checker marks {markers[0]} faults after the ECO")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"eco_check: {args.eco}: {len(report['faults'])} faults before, changes {report['changes']}, "
          f"result '{report['result']}', {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
