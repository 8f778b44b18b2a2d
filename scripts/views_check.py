#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "netlist"))
sys.path.insert(0, str(ROOT / "scripts"))
import scan_chains  # noqa: E402
from model_timing import read_liberty  # noqa: E402

SUPPLY_LAYERS = {"TopMetal1", "TopMetal2"}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, detail=""):
        if problems:
            self.failures += 1
            for problem in problems[:8]:
                print(f"FAIL {name}: {problem}")
            if len(problems) > 8:
                print(f"FAIL {name}: {len(problems) - 8} more")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")


def missing(path):
    return not os.path.isfile(path) or os.path.getsize(path) == 0


def differences(what, expected, found, limit=5):
    problems = []
    for label, names in (("missing", sorted(expected - found)), ("extra", sorted(found - expected))):
        if names:
            problems.append(f"{len(names)} {label} in the {what}, such as {', '.join(names[:limit])}")
    return problems


def read_lef(path, block):
    pins = {}
    size = None
    current = None
    layer = None
    in_macro = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == block
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = words[1]
                pins[current] = {"direction": None, "use": "SIGNAL", "layers": set()}
            elif current and words[0] == "DIRECTION":
                pins[current]["direction"] = words[1].lower()
            elif current and words[0] == "USE":
                pins[current]["use"] = words[1]
            elif current and words[0] == "LAYER":
                layer = words[1]
            elif current and words[0] in ("RECT", "POLYGON"):
                pins[current]["layers"].add(layer)
            elif current and words[:2] == ["END", current]:
                current = None
    return size, pins


def read_spef(path):
    # the design name and the ports, which stand near the top of the file
    design = None
    names = {}
    ports = set()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and not words[0][1:].isdigit() and section:
                break
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return design, ports


def liberty_pins(library, block):
    cells = [cell for cell in library.children("cell") if cell.args[0] == block]
    if len(cells) != 1:
        return None
    pins = {}
    for pin in cells[0].children("pin") + [p for bus in cells[0].children("bus") for p in bus.children("pin")]:
        pins[pin.args[0]] = pin
    return pins


def clock_to_output(pins):
    delays = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") in ("rising_edge", "falling_edge") and "sdf_cond" not in timing.attributes:
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        first = table.attributes["values"][0].replace('"', "").split(",")[0]
                        delays[(name, timing.attributes["related_pin"], table.kind)] = float(first)
    return delays


def sourced_files(path, folder, problems, seen):
    # every file an SDC sources must be there, beside it or at its absolute path
    if path in seen:
        return
    seen.add(path)
    with open(path) as handle:
        text = handle.read()
    for target in re.findall(r"^\s*source\s+(.+?)\s*$", text, re.M):
        local = re.fullmatch(r"\[file join \$\w+ (\S+)\]", target)
        found = os.path.join(folder, local.group(1)) if local else target
        if not os.path.isfile(found):
            problems.append(f"{os.path.basename(path)} sources {target}, which is not there")
        elif local:
            sourced_files(found, folder, problems, seen)


def port_patterns(path):
    with open(path) as handle:
        text = handle.read()
    found = []
    for body in re.findall(r"get_ports\s+(?:-filter\s+\"[^\"]*\"\s+)?(\{[^}]*\}|[^\s\]]+)", text):
        found.extend(word for word in body.strip("{}").split() if "$" not in word)
    return found


def main():
    parser = argparse.ArgumentParser(description="check that the hand-off views exist and agree with each other")
    parser.add_argument("views")
    parser.add_argument("--block", default="sru")
    parser.add_argument("--corners", default="slow typical fast", help="slowest first")
    parser.add_argument("--modes", default="func shift capture bist tap")
    parser.add_argument("--scan-cell", default="sg13g2_sdf", help="name prefix of the scan flops")
    arguments = parser.parse_args()
    folder = arguments.views
    block = arguments.block
    corners = arguments.corners.split()
    report = Report()

    files = {
        "gds": f"{block}.gds", "lef": f"{block}.lef", "netlist": f"{block}.v", "supply netlist": f"{block}_pwr.v",
        "scan chains": "scan_chains.json", "tap": "tap.json",
    }
    for corner in corners:
        files[f"liberty {corner}"] = f"lib/{block}_{corner}.lib"
        files[f"spef {corner}"] = f"spef/{block}_{corner}.spef"
    for mode in arguments.modes.split():
        files[f"mode {mode}"] = f"sdc/{mode}.sdc"
    absent = [f"{name} ({relative})" for name, relative in files.items() if missing(os.path.join(folder, relative))]
    report.result("views present", absent, f"{len(files)} files")
    there = {name for name, relative in files.items() if not missing(os.path.join(folder, relative))}

    # netlist ports are the reference for the other views
    if "netlist" not in there:
        print("FAIL netlist: without it no view can be compared")
        return 1
    netlist = scan_chains.Netlist(os.path.join(folder, files["netlist"]))
    ports = set(netlist.ports)
    report.result("netlist", [] if ports else ["no ports"], f"{len(ports)} ports, {len(netlist.cells)} instances")

    if "supply netlist" in there:
        supplied = scan_chains.Netlist(os.path.join(folder, files["supply netlist"]))
        problems = differences("supply netlist ports", ports | {"VDD", "VSS"}, set(supplied.ports))
        problems += differences("supply netlist instances", set(netlist.cells), set(supplied.cells))
        report.result("supply netlist", problems, "ports with VDD and VSS, same instances")

    size = None
    if "lef" in there:
        size, pins = read_lef(os.path.join(folder, files["lef"]), block)
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        problems = differences("LEF pins", ports, set(signals))
        for name, pin in signals.items():
            if name in ports and pin["direction"] != netlist.ports[name]:
                problems.append(f"{name} is {pin['direction']} in the LEF and {netlist.ports[name]} in the netlist")
        report.result("LEF pins", problems, f"{len(signals)} pins, as the netlist's ports")
        problems = []
        for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            if name not in pins or pins[name]["use"] != use:
                problems.append(f"no {name} pin of use {use}")
            elif not pins[name]["layers"] or not pins[name]["layers"] <= SUPPLY_LAYERS:
                problems.append(f"{name} has shapes on {', '.join(sorted(map(str, pins[name]['layers']))) or 'no layer'}")
        layers = sorted({layer for name in ("VDD", "VSS") if name in pins for layer in pins[name]["layers"]})
        report.result("LEF supply pins", problems, f"VDD and VSS on {' and '.join(layers)}")

    if "gds" in there:
        problems = []
        try:
            import klayout.db
            layout = klayout.db.Layout()
            layout.read(os.path.join(folder, files["gds"]))
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [block]:
                problems.append(f"top cells {tops}")
            elif size:
                box = layout.top_cell().dbbox()
                if abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
                    problems.append(f"{box.width():.2f} x {box.height():.2f} um against the LEF's {size[0]} x {size[1]}")
        except Exception as error:
            problems.append(f"cannot read it: {error}")
        report.result("gds", problems, f"top cell {block}" + (f", {size[0]} x {size[1]} um as the LEF" if size else ""))

    # each corner's model
    output_delays = {}
    for corner in corners:
        if f"liberty {corner}" not in there:
            continue
        problems = []
        try:
            library = read_liberty(os.path.join(folder, files[f"liberty {corner}"]))
        except SystemExit as error:
            report.result(f"liberty {corner}", [str(error)])
            continue
        pins = liberty_pins(library, block)
        if pins is None:
            report.result(f"liberty {corner}", [f"no cell {block}"])
            continue
        problems += differences("Liberty pins", ports, set(pins))
        for name, pin in pins.items():
            if name in ports and pin.attributes.get("direction") != netlist.ports[name]:
                problems.append(f"{name} is {pin.attributes.get('direction')} in the Liberty")
        output_delays[corner] = clock_to_output(pins)
        if not output_delays[corner]:
            problems.append("no clock-to-output arc")
        report.result(f"liberty {corner}", problems,
                      f"{len(pins)} pins, {len(output_delays[corner])} clock-to-output tables, "
                      f"{library.attributes.get('nom_voltage')} V, {library.attributes.get('nom_temperature')} C")
    present = [corner for corner in corners if corner in output_delays]
    problems = []
    for slower, faster in zip(present, present[1:]):
        shared = set(output_delays[slower]) & set(output_delays[faster])
        wrong = sorted(key for key in shared if output_delays[slower][key] <= output_delays[faster][key])
        if wrong:
            problems.append(f"{len(wrong)} of {len(shared)} clock-to-output delays are not longer at {slower} "
                            f"than at {faster}, such as {wrong[0][0]} ({output_delays[slower][wrong[0]]:.3f} "
                            f"against {output_delays[faster][wrong[0]]:.3f} ns)")
    if len(present) < 2:
        problems.append("fewer than two corners to compare")
    report.result("liberty corners", problems, "every clock-to-output delay falls from " + " to ".join(present))

    for corner in corners:
        if f"spef {corner}" not in there:
            continue
        design, spef_ports = read_spef(os.path.join(folder, files[f"spef {corner}"]))
        problems = [] if design == block else [f"design {design}"]
        problems += differences("SPEF ports", ports, spef_ports)
        report.result(f"spef {corner}", problems, f"{len(spef_ports)} ports")

    # constraints of each mode
    problems = []
    checked = set()
    for mode in arguments.modes.split():
        if f"mode {mode}" in there:
            sourced_files(os.path.join(folder, files[f"mode {mode}"]), os.path.join(folder, "sdc"), problems, checked)
    bus_names = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    for path in sorted(checked):
        for pattern in port_patterns(path):
            if not any(fnmatch.fnmatchcase(name, pattern) for name in ports | bus_names):
                problems.append(f"get_ports {pattern} in {os.path.basename(path)} matches no port")
    model_sdc = os.path.join(folder, "model_sdc")
    if os.path.isdir(model_sdc):
        for name in sorted(os.listdir(model_sdc)):
            with open(os.path.join(model_sdc, name)) as handle:
                if "set_driving_cell" in handle.read():
                    problems.append(f"the models' constraints model_sdc/{name} set a driving cell")
    else:
        problems.append("no model_sdc folder, the constraints that the models were written with")
    report.result("constraints", problems, f"{len(checked)} files, every sourced file and port pattern found")

    # scan chains against the netlist
    if "scan chains" in there:
        problems = []
        with open(os.path.join(folder, files["scan chains"])) as handle:
            definition = json.load(handle)
        chains = definition.get("chains", [])
        owner = {}
        for chain in chains:
            index = chain["chain"]
            for key, direction in (("scan_in", "input"), ("scan_out", "output")):
                if netlist.ports.get(chain[key]) != direction:
                    problems.append(f"chain {index}: {chain[key]} is no {direction} port of the netlist")
            if chain["length"] != len(chain["cells"]):
                problems.append(f"chain {index}: length {chain['length']} with {len(chain['cells'])} cells")
            for name in chain["cells"]:
                if name in owner:
                    problems.append(f"{name} is on chains {owner[name]} and {index}")
                owner[name] = index
                if not netlist.cells.get(name, "").startswith(arguments.scan_cell):
                    problems.append(f"chain {index}: {name} is no scan flop of the netlist")
            order = {name: k for k, name in enumerate(chain["cells"])}
            for latch in chain["lockup_latches"]:
                if latch["cell"] not in netlist.cells:
                    problems.append(f"chain {index}: lockup latch {latch['cell']} is not in the netlist")
                if order.get(latch["after"], -2) + 1 != order.get(latch["before"], -1):
                    problems.append(f"chain {index}: lockup latch {latch['cell']} lies between cells that do not follow each other")
            traced = scan_chains.trace(netlist, index, [])
            if traced is None:
                problems.append(f"chain {index} cannot be traced from {chain['scan_out']} in the netlist")
            elif traced[0] != chain["cells"] or traced[1] != [latch["cell"] for latch in chain["lockup_latches"]]:
                problems.append(f"chain {index}: the netlist holds another order or other lockup latches")
        flops = {name for name, cell in netlist.cells.items() if cell.startswith(arguments.scan_cell)}
        problems += differences("chain definition's cells", flops, set(owner))
        report.result("scan chains", problems, f"{len(chains)} chains, {len(owner)} scan flops in the netlist's order")

    # TAP definition against the netlist
    if "tap" in there:
        problems = []
        with open(os.path.join(folder, files["tap"])) as handle:
            tap = json.load(handle)
        for port in tap["ports"].values():
            if port not in ports:
                problems.append(f"TAP port {port} is not in the netlist")
        length = tap["instruction_length"]
        codes = [entry["code"] for entry in tap["instructions"]]
        if len(set(codes)) != len(codes) or any(not re.fullmatch(f"[01]{{{length}}}", code) for code in codes):
            problems.append(f"instruction codes {codes} are not distinct codes of {length} bits")
        bypass = [entry for entry in tap["instructions"] if entry["name"] == "BYPASS"]
        if not bypass or bypass[0]["code"] != "1" * length or bypass[0]["length"] != 1:
            problems.append("no one-bit BYPASS at the all-ones code")
        if not int(tap["idcode"], 16) & 1:
            problems.append(f"IDCODE {tap['idcode']} does not end in 1")
        for register in ("instruction_register", "shift_register"):
            name = f"{tap['instance']}.{tap[register]['name']}"
            count = sum(1 for cell in netlist.cells if re.match(rf"{re.escape(name)}\[\d+\]", cell))
            if count != tap[register]["length"]:
                problems.append(f"{name} has {count} flops in the netlist, the definition {tap[register]['length']}")
        if max(entry["length"] for entry in tap["instructions"]) > tap["shift_register"]["length"]:
            problems.append("a data register is longer than the shift register")
        report.result("tap", problems, f"{len(codes)} instructions, IDCODE {tap['idcode']}, registers as in the netlist")

    if report.failures:
        print(f"FAIL views: {report.failures} checks failed")
        return 1
    print(f"PASS views: every view is present and agrees with the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
