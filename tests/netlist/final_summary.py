#!/usr/bin/env python3
"""Print one line for each check of the final netlist and layout, and write each miss as a pending row."""

import argparse
import os
import re
import sys

WHAT = {
    "chains": "scan chains of the final netlist",
    "scan": "scan shift through the TAP and the reset after test mode, final netlist",
    "scan-exit": "reset after test mode left with clk_core stopped, final netlist",
    "x": "control outputs after reset, four-state run of the final netlist",
    "tap": "TAP instructions on the final netlist",
    "bist": "BIST from the TAP and AXI4-Lite, clean and with a faulty data macro and a faulty log macro, final netlist",
    "hold-buffers": "hold-buffer area of the final layout",
    "clock-tree": "clock arrivals of the final layout",
    "floorplan": "floorplan rule on the final layout",
}
# lines that carry the cause of a miss, best first
CAUSES = [r"^NETLIST ERROR (.*)", r"^FAIL (.*)", r"^(no netlist at .*)", r"^(.*ended with errors or timed out)"]


def read_pending(path):
    keys = set()
    if path and os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def cause(lines):
    for pattern in CAUSES:
        for line in lines:
            found = re.match(pattern, line)
            if found:
                return found.group(1).strip()
    meaningful = [line for line in lines if line.strip() and not line.startswith("make")]
    return meaningful[-1].strip() if meaningful else "the check printed nothing"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder with CHECK.status and CHECK.out of each check")
    parser.add_argument("--checks", required=True, help="names of the checks, separated by spaces")
    parser.add_argument("--rows", required=True, help="file for the pending rows of the misses")
    parser.add_argument("--pending", help="the pending list; a miss listed there is still printed as FAIL")
    args = parser.parse_args()

    listed = read_pending(args.pending)
    rows = []

    def miss(key, reason, line):
        rows.append((key, reason))
        print(line + (f" (listed in {args.pending})" if key in listed else ""))

    for check in args.checks.split():
        status_path = os.path.join(args.build, f"{check}.status")
        output_path = os.path.join(args.build, f"{check}.out")
        status = open(status_path).read().split() if os.path.exists(status_path) else ["fail", "0"]
        lines = open(output_path).read().splitlines() if os.path.exists(output_path) else []
        key = "final_" + check.replace("-", "_")
        seconds = f"{status[1]} s" if len(status) > 1 else ""
        if check == "floorplan":
            misses = [re.match(r"^FAIL ([^:]+): (.*)", line) for line in lines]
            misses = [found for found in misses if found]
            if status[0] == "pass":
                print(f"PASS floorplan: {sum(line.startswith('PASS') for line in lines)} rules ({seconds})")
            elif not misses:
                reason = cause(lines) if lines else "no result"
                miss(key, f"{WHAT[check]}: {reason}", f"FAIL floorplan: {reason} ({seconds})")
            for found in misses:
                name = found.group(1)
                miss(f"{key}_{name.replace(' ', '_')}", f"{WHAT[check]} '{name}': {found.group(2)}",
                     f"FAIL floorplan {name}: {found.group(2)}")
            continue
        if status[0] == "pass":
            passed = [line for line in lines if re.match(r"^(NETLIST )?PASS", line)]
            print(f"PASS {check}: {passed[-1] if passed else 'no failure'} ({seconds})")
        else:
            reason = cause(lines) if lines else "no result"
            miss(key, f"{WHAT.get(check, check)}: {reason}", f"FAIL {check}: {reason} ({seconds})")

    os.makedirs(os.path.dirname(os.path.abspath(args.rows)), exist_ok=True)
    with open(args.rows, "w") as handle:
        for key, reason in rows:
            handle.write(f"{key}  {reason}\n")
    unlisted = [key for key, _ in rows if key not in listed]
    print(f"{len(rows)} misses written to {args.rows}, {len(unlisted)} of them not in the pending list")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
