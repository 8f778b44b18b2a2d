#!/usr/bin/env python3
"""Fail on router DRC violations and negative slack of the routed design that the pending list does not name."""

import argparse
import re
import sys

from pending_list import read_pending


def read_figures(path):
    figures = {}
    with open(path) as text:
        for line in text:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    for name in ("setup_wns_ns", "hold_wns_ns"):
        if name not in figures:
            sys.exit(f"route_check: {path} has no {name}")
    return figures


def count_violations(path):
    """Violations in a DRC report of the router: one 'violation type' line each."""
    with open(path) as report:
        text = report.read()
    count = len(re.findall(r"^\s*violation type:", text, re.M))
    if count == 0 and text.strip():
        sys.exit(f"route_check: {path} is not empty but holds no violation the check can read")
    return count


parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True, help="figures.txt of the final stage")
parser.add_argument("--drc", required=True, help="the router's DRC report of the final stage")
parser.add_argument("--pending", required=True)
args = parser.parse_args()

pending = read_pending(args.pending)
figures = read_figures(args.figures)
violations = count_violations(args.drc)
misses = [
    ("route_drc", violations > 0, f"{violations} router DRC violations"),
    ("route_setup", float(figures["setup_wns_ns"]) < 0, f"setup WNS {figures['setup_wns_ns']} ns"),
    ("route_hold", float(figures["hold_wns_ns"]) < 0, f"hold WNS {figures['hold_wns_ns']} ns"),
]
failed = 0
for key, missed, detail in misses:
    if not missed:
        print(f"PASS {key}: {detail}")
    elif key in pending:
        print(f"OPEN {key}: {detail} (listed: {pending[key]})")
    else:
        print(f"FAIL {key}: {detail}, not listed in {args.pending}")
        failed += 1
sys.exit(1 if failed else 0)
