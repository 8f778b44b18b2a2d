#!/usr/bin/env python3
"""Inputs and verdict of eqcheck's proof of a netlist of the block against the RTL."""

import argparse
import json
import re
import sys

LOCKUP_LATCH = "sg13g2_dllrq_1"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
REGISTER = re.compile(r"sg13g2_s?dfrbpq_\d+$")
# cells without outputs, which eqcheck drops or lets off and names in its pass line
DROPPED_CELLS = re.compile(r"sg13g2_(fill|decap)_\d+$")
LOADING_CELLS = re.compile(r"sg13g2_antennanp$")
MACRO = re.compile(r"RM_IHPSG13_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}


def instances(text):
    return [(found.group(1), found.group(2), found.start()) for found in INSTANCE.finditer(text)
            if found.group(1) != "module"]


def statement_end(text, start):
    return text.index(";", start) + 1


def remove_output(text, port):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        raise SystemExit("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"the netlist has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the port stays as a wire, so the scan chain ends still have a load
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + port + r"\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return text


def add_cells(text, wires, cells):
    first = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first.start()] + "".join(f" wire {wire};\n" for wire in wires) + text[first.start():]
    last = text.rindex("endmodule")
    return text[:last] + "".join(cells) + text[last:]


def connections(text):
    cells = []
    for cell, name, start in instances(text):
        end = statement_end(text, start)
        pins = {pin: net.strip() for pin, net in PIN.findall(text[start:end])}
        cells.append((cell, name, start, end, pins))
    return cells


def drivers(cells):
    driven = {}
    for index, (_, _, _, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driven[net] = index
    return driven


def output_ports(text):
    ports = []
    for found in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if found.group(1) is None:
            ports.append(found.group(3))
        else:
            high, low = int(found.group(1)), int(found.group(2))
            ports += [f"{found.group(3)}[{bit}]" for bit in range(low, high + 1)]
    return ports


def cone(text, cells, ports):
    # cells behind the output ports, nearest first, through one register stage
    driven = drivers(cells)
    queue = [(port, 0) for port in ports or output_ports(text)]
    seen = set()
    for net, stages in queue:
        index = driven.get(net)
        if index is None or index in seen:
            continue
        seen.add(index)
        yield cells[index]
        cell, _, _, _, pins = cells[index]
        if REGISTER.match(cell):
            if stages == 0:
                queue.append((pins.get("D"), 1))
        elif not cell.startswith(("RM_", "sg13g2_dllrq", "sg13g2_tie")):
            queue += [(net, stages) for pin, net in pins.items() if pin not in OUTPUT_PINS]


def plant_gate(text, port):
    # a two-input nand near an output turns into a nor with the same pins
    cells = connections(text)
    for cell, name, start, end, _ in cone(text, cells, [port] if port else []):
        if cell == "sg13g2_nand2_1":
            statement = text[start:end].replace("sg13g2_nand2_1", "sg13g2_nor2_1", 1)
            return text[:start] + statement + text[end:], name
    raise SystemExit("no sg13g2_nand2_1 near an output")


def plant_scan_enable(text, port):
    # the scan flop behind a data output, whose functional input changes every cycle
    cells = connections(text)
    driven = drivers(cells)
    net = port
    while net in driven:
        cell, name, start, end, pins = cells[driven[net]]
        if SCAN_FLOP.match(cell):
            statement, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(equiv_fault_high)", text[start:end])
            if count != 1:
                raise SystemExit(f"{name} has no SCE pin")
            text = text[:start] + statement + text[end:]
            text = add_cells(text, ["equiv_fault_high"], [" sg13g2_tiehi equiv_fault_tie (.L_HI(equiv_fault_high));\n"])
            return text, name
        if not cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            break
        net = pins.get("A")
    raise SystemExit(f"no scan flop drives {port}")


def candidate(arguments):
    with open(arguments.netlist) as source:
        text = source.read()
    for port in arguments.remove_port:
        text = remove_output(text, port)
    planted = ""
    if arguments.fault == "gate":
        text, planted = plant_gate(text, arguments.fault_port)
    elif arguments.fault == "scan-enable":
        text, planted = plant_scan_enable(text, arguments.fault_port or "rsp_rdata[0]")
    planted = planted.lstrip("\\")
    with open(arguments.output, "w") as target:
        target.write(text)

    cells = instances(text)
    counts = {
        "instances": len(cells),
        "lockup_latches": sum(cell == LOCKUP_LATCH for cell, _, _ in cells),
        "dropped_cells": sum(bool(DROPPED_CELLS.match(cell)) for cell, _, _ in cells),
        "loading_cells": sum(bool(LOADING_CELLS.match(cell)) for cell, _, _ in cells),
        "macros": sum(bool(MACRO.match(cell)) for cell, _, _ in cells),
        "fault": arguments.fault,
        "fault_cell": planted,
    }
    with open(arguments.counts, "w") as target:
        json.dump(counts, target, indent=1)
    print("candidate: " + ", ".join(f"{key} {value}" for key, value in counts.items()))


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def job(arguments):
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, arguments.reference + '.boxes'])}",
        f"  - {quoted([arguments.candidate, arguments.reference + '.boxes'])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.liberty)}",
        "coarse_cells: true",
        "mode: replace",
        "golden_x: free",
        f"clock: {quoted(arguments.clock)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.constant)) + "}",
        "no_guess: true",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
    ]
    if arguments.hints:
        lines.append(f"hints: {quoted([arguments.hints])}")
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")


def expected_assumptions(counts, constants):
    allowed = [
        "inputs held at constants: " + ", ".join(constants),
        "the golden powers up in whatever state serves",
        "control_rule: off (glitches on clocks and resets are not looked for)",
        f"boxes, compared at their pins alone: {counts['macros']}",
    ]
    if counts["dropped_cells"]:
        allowed.append(f"instances dropped: 0 in the golden, {counts['dropped_cells']} in the candidate")
    if counts["loading_cells"]:
        allowed.append(f"cells of the candidate that only load a net let off: {counts['loading_cells']}")
    return allowed


def verdict(arguments):
    try:
        with open(arguments.report) as source:
            report = json.load(source)
        with open(arguments.counts) as source:
            counts = json.load(source)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL equivalence: no readable report ({error})")

    print(f"verdict {report['verdict']}, exit {report['exit_code']}, {report['resources']['wall_s']:.0f} s")
    if arguments.exit != report["exit_code"]:
        raise SystemExit(f"FAIL equivalence: eqcheck ended with {arguments.exit}, its report says {report['exit_code']}")
    print(f"claim: {report['claim'] or report['why']}")
    problems = []

    if arguments.expect == "fail":
        # a planted fault has to be found as a difference, with the planted cell among the suspects
        suspects = [suspect["cell"] for suspect in report.get("diagnosis", {}).get("suspects", [])]
        if report["exit_code"] != 1:
            problems.append(f"the planted fault ({counts['fault']} at {counts['fault_cell']}) ended with exit {report['exit_code']}")
        elif counts["fault_cell"] not in suspects:
            problems.append(f"the planted cell {counts['fault_cell']} is not among the suspects {suspects}")
    else:
        if report["exit_code"] != 0 or report["verdict"] != "EQUIVALENT":
            problems.append(f"not proved: {report['why']}")
        allowed = expected_assumptions(counts, arguments.constant)
        for assumption in report["assumes"]:
            if assumption not in allowed and not assumption.startswith("no_guess: nothing was dropped"):
                problems.append(f"unexpected assumption: {assumption}")
        stores = report.get("counted", {}).get("stores", [0, 0])
        if stores[1] != stores[0] + counts["lockup_latches"]:
            problems.append(f"the candidate has {stores[1]} registers, the reference {stores[0]}, "
                            f"and lockup latches explain {counts['lockup_latches']} more")
        for design in report["designs"]:
            if design["compare_points"]["one_sided"] or design["free_variables"]["one_sided"]:
                problems.append(f"one-sided points in the {design['role']}")

    for problem in problems:
        print(f"FAIL equivalence: {problem}")
    if problems:
        sys.exit(1)
    print("PASS equivalence" if arguments.expect == "pass" else f"PASS planted fault found: {counts['fault']} at {counts['fault_cell']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("candidate", help="copy of the netlist that eqcheck compares")
    step.add_argument("netlist")
    step.add_argument("--output", required=True)
    step.add_argument("--counts", required=True)
    step.add_argument("--remove-port", action="append", default=[])
    step.add_argument("--fault", choices=["none", "gate", "scan-enable"], default="none")
    step.add_argument("--fault-port", help="output behind which the fault is planted")
    step.set_defaults(run=candidate)

    step = commands.add_parser("job", help="job file of eqcheck")
    step.add_argument("--output", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--reference", required=True)
    step.add_argument("--candidate", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--clock", nargs="+", required=True)
    step.add_argument("--constant", nargs="*", default=[])
    step.add_argument("--hints")
    step.add_argument("--threads", type=int, default=3)
    step.add_argument("--budget", type=int, default=3600)
    step.set_defaults(run=job)

    step = commands.add_parser("verdict", help="judge eqcheck's report")
    step.add_argument("report")
    step.add_argument("--counts", required=True)
    step.add_argument("--expect", choices=["pass", "fail"], default="pass")
    step.add_argument("--constant", nargs="*", default=[])
    step.add_argument("--exit", type=int, required=True, help="exit code of eqcheck")
    step.set_defaults(run=verdict)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
