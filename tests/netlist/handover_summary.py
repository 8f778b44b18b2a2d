#!/usr/bin/env python3
"""Write the summary of the hand-over simulations of a final netlist, with the lines that each run printed."""

import argparse
import hashlib
import os
import re
import sys

WHAT = {
    "chains": "scan chains traced in the netlist",
    "scan": "scan shift through all 8 chains in test mode set through the TAP, then the reset and initialization",
    "scan-exit": "loads of zeros and of a working block's state, clk_core stopped while test mode is left, then 8 reset cycles and the initialization",
    "tap": "every TAP instruction, IDCODE after reset, BYPASS, tdo and tdo_en on the falling edge of tck, trst_n and por_n",
    "bist-clean": "BIST from AXI4-Lite and from the TAP with every macro sound",
    "bist-data": "BIST from AXI4-Lite and from the TAP with a stuck bit in data macro 14",
    "bist-log": "BIST from AXI4-Lite and from the TAP with a stuck bit in log macro 21",
}
# the lines kept from a simulation log and from the chain tracer
SIMULATION_LINES = re.compile(r"^(\[|stuck |NETLIST )")
TRACER_LINES = re.compile(r"^(chain \d|flops:|lengths |scan enable:|PASS |FAIL )")
BIST_CYCLES = re.compile(r"BIST from (AXI4-Lite|the TAP): done after (\d+) cycles")
# lines of the make output that tell why a run stopped
CAUSES = re.compile(r"^(no netlist at |SIM4 is not set|.*: the simulation ended with errors or timed out|.*: no pass line|make: \*\*\*)")


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def read_lines(path):
    return open(path, errors="replace").read().splitlines() if os.path.exists(path) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder with RUN.status, RUN.out and the simulation logs")
    parser.add_argument("--runs", required=True, help="names of the runs, separated by spaces")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flags", required=True, help="the simulator flags of the runs")
    parser.add_argument("--summary", required=True, help="file for the summary, which is also printed")
    args = parser.parse_args()

    out = []
    failed = 0
    netlist_found = os.path.exists(args.netlist)
    if netlist_found:
        size = os.path.getsize(args.netlist)
        out.append(f"netlist: {os.path.realpath(args.netlist)}, {size} bytes, sha256 {digest(args.netlist)}")
    else:
        out.append(f"FAIL netlist: {args.netlist} does not exist")
    out.append(f"simulator flags: {args.flags}")
    out.append("timing: none annotated; every cell and SRAM model switches in zero time, so the runs show function and "
               "the clock edge on which each output moves, not delays")
    cycles = []

    runs = args.runs.split()
    for run in runs:
        status = read_lines(os.path.join(args.build, f"{run}.status"))
        output = read_lines(os.path.join(args.build, f"{run}.out"))
        if run == "chains":
            log = output
            needed = "PASS every chain runs from scan_in to scan_out"
            pattern = TRACER_LINES
        else:
            log = read_lines(os.path.join(args.build, f"{run.replace('-', '_')}.log"))
            needed = "NETLIST PASS"
            pattern = SIMULATION_LINES
        kept = [line for line in log or [] if pattern.match(line)]
        problems = []
        if not status:
            problems.append("no result")
        elif status[0].split()[0] != "pass":
            problems.append("the run failed")
        if log is None:
            problems.append("no log")
        elif not any(line.startswith(needed) for line in log):
            problems.append(f"no line '{needed}'")
        measured = [BIST_CYCLES.search(line) for line in kept]
        measured = [found for found in measured if found]
        for found in measured:
            cycles.append(f"{run} from {found.group(1)} {found.group(2)}")
            if int(found.group(2)) >= 6000:
                problems.append(f"BIST from {found.group(1)} took {found.group(2)} cycles")
        if run.startswith("bist") and len(measured) != 2:
            problems.append(f"{len(measured)} BIST cycle counts, 2 expected")
        seconds = f", {status[0].split()[1]} s" if status and len(status[0].split()) > 1 else ""
        out.append("")
        if problems:
            failed += 1
            out.append(f"FAIL {run}: {WHAT.get(run, run)}: {'; '.join(problems)}{seconds}")
            out.extend(f"  {line}" for line in output or [] if CAUSES.match(line) and line not in kept)
        else:
            out.append(f"PASS {run}: {WHAT.get(run, run)}{seconds}")
        out.extend(f"  {line}" for line in kept)

    out.append("")
    out.append(f"BIST cycles from the start to done (limit 6,000): {', '.join(cycles) if cycles else 'none measured'}")
    out.append(f"{len(runs) - failed} passed, {failed} failed")
    text = "\n".join(out) + "\n"
    with open(args.summary, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed or not netlist_found else 0


if __name__ == "__main__":
    sys.exit(main())
