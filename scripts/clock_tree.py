#!/usr/bin/env python3
"""Report insertion delay, skew, the early macro clock and the port registers' spread from the clock arrivals."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from statistics import mean

FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[hl]")
MACRO = re.compile(r"RM_")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO"}
HEADER = ["pin", "clock", "arrival_ns"]

# sentences of the plan that set a target, with the number in the group
TARGETS = {
    "lead": r"about (\d+(?:\.\d+)?) ns before the capture registers",
    "skew": r"skew (?:of at most|at most|within|under|below) (\d+(?:\.\d+)?) ns",
    "insertion": r"insertion delay (?:of at most|at most|within|under|below) (\d+(?:\.\d+)?) ns",
    "port spread": r"port registers (?:arrive )?within (\d+(?:\.\d+)?) ns",
}


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                statement = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS"):
                statement.extend(words)
                if statement[-1] == ";":
                    take(design, section, statement)
                    statement = []
            elif section == "NETS":
                # connections come before the first '+', routing after it
                if words[0] == "-":
                    statement = [words[1].replace("\\", ""), [], False]
                    words = words[2:]
                for i, word in enumerate(words):
                    if statement[2]:
                        break
                    if word == "+":
                        statement[2] = True
                    elif word == "(" and i + 2 < len(words):
                        statement[1].append((words[i + 1].replace("\\", ""), words[i + 2]))
                if words and words[-1] == ";":
                    design["nets"][statement[0]] = statement[1]
    return design


def take(design, section, words):
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        at = None
        if "(" in words:
            i = words.index("(")
            at = (float(words[i + 1]), float(words[i + 2]))
        design["components"][name] = {"master": words[2], "at": at}
    else:
        at = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                i = words.index(status)
                at = (float(words[i + 2]), float(words[i + 3]))
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        design["pins"][name] = {"at": at, "direction": direction}


class Connections:
    def __init__(self, design):
        self.components = design["components"]
        self.net_of = {}
        self.pins_of = defaultdict(dict)
        self.loads = defaultdict(list)
        self.driver = {}
        for net, ends in design["nets"].items():
            for instance, pin in ends:
                if instance == "PIN":
                    self.net_of[("PIN", pin)] = net
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[(instance, pin)] = net
                self.pins_of[instance][pin] = net
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components.get(instance, {}).get("master", "")

    def registers_fed(self, net, depth=8):
        """Registers whose D pin the net reaches through buffers and inverters."""
        found = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for instance, pin in self.loads.get(current, []):
                    master = self.master(instance)
                    if FLOP.match(master) and pin == "D":
                        found.add(instance)
                    elif BUFFER.match(master) and pin == "A":
                        output = self.net_of.get((instance, "X"), self.net_of.get((instance, "Y")))
                        if output:
                            following.append(output)
            frontier = following
        return found

    def register_driving(self, net, depth=8):
        """The register whose Q reaches the net through buffers and inverters, if any."""
        for _ in range(depth):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return None
            instance, pin = driver
            master = self.master(instance)
            if FLOP.match(master):
                return instance
            if not BUFFER.match(master):
                return None
            net = self.net_of.get((instance, "A"))
        return None


def read_arrivals(path, problems):
    arrivals = defaultdict(dict)
    with open(path, newline="") as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header is None or [word.strip() for word in header] != HEADER:
            problems.append(f"{path} does not begin with the header {','.join(HEADER)}")
            return arrivals
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            if len(row) != 3:
                problems.append(f"line {number} of {path} has {len(row)} fields")
                continue
            pin, clock, value = (field.strip() for field in row)
            try:
                arrival = float(value)
            except ValueError:
                problems.append(f"line {number} of {path}: arrival '{value}' is no number")
                continue
            pin = pin.replace("\\", "")
            if "/" not in pin:
                problems.append(f"line {number} of {path}: pin '{pin}' names no instance")
                continue
            # a pin may be listed twice, as long as the arrivals agree
            if pin in arrivals[clock] and abs(arrivals[clock][pin] - arrival) > 0.0005:
                problems.append(f"line {number} of {path}: {pin} is given twice for {clock}, "
                                f"at {arrivals[clock][pin]:.4f} and {arrival:.4f} ns")
            arrivals[clock][pin] = arrival
    return arrivals


def plan_targets(path):
    text = " ".join(open(path).read().split())
    targets = {}
    for name, pattern in TARGETS.items():
        found = re.search(pattern, text)
        if found:
            targets[name] = float(found.group(1))
    return targets


def spread(values):
    return max(values) - min(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True, help="clock arrivals, with the header pin,clock,arrival_ns")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF")
    parser.add_argument("--plan", required=True, help="the plan, whose clocking section gives the targets")
    parser.add_argument("--data-macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--lead-tolerance", type=float, default=0.1,
                        help="how far the lead of a data macro may lie from the plan's figure, in ns")
    args = parser.parse_args()

    problems = []
    for path in (args.csv, args.layout, args.plan):
        if not os.path.exists(path):
            problems.append(f"no file at {path}")
    if problems:
        for problem in problems:
            print(f"FAIL clock tree: {problem}")
        return 1

    targets = plan_targets(args.plan)
    design = read_def(args.layout)
    wiring = Connections(design)
    arrivals = read_arrivals(args.csv, problems)

    # every register and macro clock pin of the layout has an arrival
    wanted = set()
    for name, component in design["components"].items():
        master = component["master"]
        if FLOP.match(master):
            wanted.add(f"{name}/CLK")
        elif LATCH.match(master):
            wanted.add(f"{name}/GATE_N" if master.startswith("sg13g2_dll") else f"{name}/GATE")
        elif MACRO.match(master):
            wanted.add(f"{name}/A_CLK")
    given = {pin for pins in arrivals.values() for pin in pins}
    missing = sorted(wanted - given)
    if missing:
        problems.append(f"{len(missing)} of {len(wanted)} register and macro clock pins have no arrival, such as {missing[0]}")
    strangers = sorted(pin for pin in given if pin.rsplit("/", 1)[0] not in design["components"])
    if strangers:
        problems.append(f"{len(strangers)} pins of the arrivals are on no instance of the layout, such as {strangers[0]}")

    # per clock: insertion delay and register skew
    for clock in sorted(arrivals):
        pins = arrivals[clock]
        timed = [value for pin, value in pins.items() if not MACRO.match(wiring.master(pin.rsplit("/", 1)[0]))]
        macros = len(pins) - len(timed)
        values = list(pins.values())
        print(f"INFO {clock}: {len(timed)} register pins and {macros} macro pins, insertion delay "
              f"{min(values):.3f} to {max(values):.3f} ns, mean {mean(values):.3f} ns")
        if timed:
            skew = spread(timed)
            if "skew" in targets:
                verdict = "PASS" if skew <= targets["skew"] else "FAIL"
                print(f"{verdict} {clock} register skew: {skew:.3f} ns, at most {targets['skew']:.3f} ns")
                if verdict == "FAIL":
                    problems.append(f"{clock} register skew {skew:.3f} ns over {targets['skew']:.3f} ns")
            else:
                print(f"INFO {clock} register skew: {skew:.3f} ns; the plan states no target")
        if "insertion" in targets and max(values) > targets["insertion"]:
            problems.append(f"{clock} insertion delay {max(values):.3f} ns over {targets['insertion']:.3f} ns")
    if "insertion" not in targets:
        print("INFO insertion delay: the plan states no target")

    # lead of each macro's clock pin over its capture registers
    leads = {}
    for name, component in sorted(design["components"].items()):
        if not MACRO.match(component["master"]):
            continue
        pin = f"{name}/A_CLK"
        clock = next((c for c in arrivals if pin in arrivals[c]), None)
        if clock is None:
            continue
        captures = set()
        for port, net in wiring.pins_of[name].items():
            if port.startswith("A_DOUT"):
                captures |= wiring.registers_fed(net)
        timed = [arrivals[clock][f"{c}/CLK"] for c in captures if f"{c}/CLK" in arrivals[clock]]
        if not timed:
            problems.append(f"no capture register of {name} has an arrival")
            continue
        leads[name] = (component["master"], mean(timed) - arrivals[clock][pin], min(timed) - arrivals[clock][pin])
    data = {name: lead for name, lead in leads.items() if lead[0] == args.data_macro}
    others = {name: lead for name, lead in leads.items() if lead[0] != args.data_macro}
    if "lead" not in targets:
        problems.append("the plan states no lead of the macro clock")
    elif not data:
        problems.append(f"no {args.data_macro} with an arrival and capture registers")
    else:
        target = targets["lead"]
        values = [lead[1] for lead in data.values()]
        off = sorted((abs(lead[1] - target), name) for name, lead in data.items()
                     if abs(lead[1] - target) > args.lead_tolerance + 1e-9)
        detail = (f"{len(data)} data macros lead their capture registers by {min(values):.3f} to {max(values):.3f} ns, "
                  f"mean {mean(values):.3f} ns, target {target:.2f} +- {args.lead_tolerance:.2f} ns")
        earliest = min(lead[2] for lead in data.values())
        print(f"{'FAIL' if off else 'PASS'} macro clock lead: {detail}; earliest capture register {earliest:.3f} ns after its macro")
        if off:
            name = off[-1][1]
            problems.append(f"macro clock lead of {name} is {data[name][1]:.3f} ns, target {target:.2f} +- "
                            f"{args.lead_tolerance:.2f} ns ({len(off)} of {len(data)} data macros outside)")
    if others:
        values = [lead[1] for lead in others.values()]
        print(f"INFO table and log macros lead their capture registers by {min(values):.3f} to {max(values):.3f} ns")

    # registers at the ports of the west edge
    die = design["die"]
    west = []
    if die:
        for name, port in design["pins"].items():
            if port["at"] is None:
                continue
            x, y = port["at"]
            distances = [x - die[0], die[2] - x, y - die[1], die[3] - y]
            if distances.index(min(distances)) == 0:
                west.append(name)
    registers = set()
    for name in west:
        net = wiring.net_of.get(("PIN", name))
        if net is None:
            continue
        if design["pins"][name]["direction"] == "INPUT":
            registers |= wiring.registers_fed(net, depth=3)
        else:
            found = wiring.register_driving(net)
            if found:
                registers.add(found)
    port_arrivals = defaultdict(list)
    for register in registers:
        for clock in arrivals:
            if f"{register}/CLK" in arrivals[clock]:
                port_arrivals[clock].append(arrivals[clock][f"{register}/CLK"])
    if not port_arrivals:
        problems.append(f"no register at the {len(west)} west-edge ports has an arrival")
    for clock, values in sorted(port_arrivals.items()):
        detail = (f"{len(values)} registers at {len(west)} west-edge ports, {min(values):.3f} to {max(values):.3f} ns, "
                  f"spread {spread(values):.3f} ns, mean {mean(values):.3f} ns")
        if "port spread" in targets:
            verdict = "PASS" if spread(values) <= targets["port spread"] else "FAIL"
            print(f"{verdict} {clock} port registers: {detail}, at most {targets['port spread']:.3f} ns")
            if verdict == "FAIL":
                problems.append(f"{clock} port registers spread {spread(values):.3f} ns")
        else:
            print(f"INFO {clock} port registers: {detail}; the plan states no target")

    for problem in problems:
        print(f"FAIL clock tree: {problem}")
    if problems:
        return 1
    print("PASS clock tree: every register and macro clock pin timed, the macro clock lead within its target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
