#!/usr/bin/env python3
"""Holds the routed clock to the plan: macro clock lead, register spread and insertion, and utilization."""
import argparse
import sys

LEAD_PS = (25.0, 80.0)
SPREAD_PS = 50.0
INSERTION_PS = 400.0
UTILIZATION_PCT = 70.0
# a metal-only change keeps the tree, so only extraction of the changed neighbours may move it
AGAINST_PS = 2.0


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and not fields[0].startswith("#"):
                figures[fields[0]] = [float(value) for value in fields[1:]]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="finish_summary.rpt of the routed design")
    parser.add_argument("--against", help="finish_summary.rpt of the release whose clock tree must be kept")
    args = parser.parse_args()

    figures = read_summary(args.summary)
    faults = []

    def need(key):
        if key not in figures:
            faults.append(f"{key} is missing from {args.summary}")
            return None
        return figures[key]

    for corner in ("ss", "ff"):
        lead = need(f"macro_lead_{corner}_ps")
        if lead:
            if not all(LEAD_PS[0] <= value <= LEAD_PS[1] for value in lead):
                faults.append(f"macro clock lead at {corner} is {lead} ps, outside {LEAD_PS}")
            print(f"macro clock lead {corner}: {lead[0]:.1f} to {lead[-1]:.1f} ps (plan about 50, {LEAD_PS[0]:.0f} to {LEAD_PS[1]:.0f} allowed)")
        spread = need(f"spread_core_{corner}_ps")
        if spread:
            if spread[0] > SPREAD_PS:
                faults.append(f"core_clk register spread at {corner} is {spread[0]} ps, over {SPREAD_PS}")
            print(f"core_clk register spread {corner}: {spread[0]:.1f} ps (at most {SPREAD_PS:.0f})")
        insertion = need(f"insertion_core_{corner}_ps")
        if insertion:
            if insertion[0] > INSERTION_PS:
                faults.append(f"core_clk insertion at {corner} is {insertion[0]} ps, over {INSERTION_PS}")
            print(f"core_clk insertion {corner}: {insertion[0]:.1f} ps (at most {INSERTION_PS:.0f})")
    if args.against:
        before = read_summary(args.against)
        for key in ("insertion_core_ss_ps", "spread_core_ss_ps", "insertion_fab_ss_ps"):
            now = need(key)
            if key not in before:
                faults.append(f"{key} is missing from {args.against}")
            elif now:
                change = now[0] - before[key][0]
                if abs(change) > AGAINST_PS:
                    faults.append(f"{key} is {now[0]} ps against {before[key][0]} ps before, more than {AGAINST_PS} ps apart")
                print(f"{key[:-3]}: {now[0]:.1f} ps against {before[key][0]:.1f} ps before ({change:+.1f}, at most {AGAINST_PS:.0f} apart)")
    utilization = need("utilization_pct")
    if utilization:
        if utilization[0] > UTILIZATION_PCT:
            faults.append(f"utilization is {utilization[0]}%, over {UTILIZATION_PCT}%")
        print(f"utilization: {utilization[0]:.1f}% (at most {UTILIZATION_PCT:.0f})")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_clock: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
