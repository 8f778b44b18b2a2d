#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tkinter
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import lef_paths  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TURNED = {"E", "W", "FE", "FW"}
# edge that a macro's bottom edge lands on, by DEF orientation
BOTTOM_EDGE_TO = {"N": "bottom", "FN": "bottom", "S": "top", "FS": "top"}
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
# cells without logic, by master name
PHYSICAL = [("fill", re.compile(r"fill", re.I)), ("decap", re.compile(r"decap", re.I)),
            ("antenna", re.compile(r"antenna", re.I)), ("tap", re.compile(r"tap", re.I))]


def physical_class(master):
    """The kind of a cell without logic (fill, decap, antenna or tap), or None for a logic cell."""
    for kind, pattern in PHYSICAL:
        if pattern.search(master):
            return kind
    return None


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.evalfile(path)

    def value(name):
        return tcl.getvar(name)

    settings = {}
    for name in ("utilization", "aspect_ratio", "max_die_area", "core_margin_x", "core_margin_y",
                 "macro_halo", "max_region_density", "region_size"):
        settings[name] = float(value(name))
    settings["lowest_layer"] = value("lowest_layer")
    settings["highest_layer"] = value("highest_layer")
    settings["signal_layers"] = value("signal_layers")
    settings["macro_orientations"] = tcl.splitlist(value("macro_orientations"))
    settings["pin_layers"] = [value("pin_layer_horizontal"), value("pin_layer_vertical")]
    edges = tcl.splitlist(value("pin_edges"))
    settings["pin_edges"] = {edges[i]: tcl.splitlist(edges[i + 1]) for i in range(0, len(edges), 2)}
    return settings


def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False, "pin_y": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin and masters[name]["block"]:
                    masters[name]["pin_y"].append((float(words[2]), float(words[4])))
    return masters


def pin_edge(master):
    """The macro edge that carries all its signal pins, as drawn in the LEF."""
    height = master["size"][1]
    if all(y1 <= 0.5 for y1, _ in master["pin_y"]):
        return "bottom"
    if all(y2 >= height - 0.5 for _, y2 in master["pin_y"]):
        return "top"
    return "mixed"


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "wire_layers": set()}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if statement[-1] == ";":
                    take(design, section, statement)
                    statement = []
    return design


def take(design, section, words):
    if section == "COMPONENTS":
        if "(" not in words:
            design["components"].append({"name": words[1], "master": words[2], "at": None})
            return
        at = words.index("(")
        design["components"].append({
            "name": words[1], "master": words[2], "status": words[at - 1],
            "at": (float(words[at + 1]), float(words[at + 2])), "orient": words[at + 4],
        })
    elif section == "PINS":
        if "SPECIAL" in words or "PLACED" not in words and "FIXED" not in words:
            return
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        status = "PLACED" if "PLACED" in words else "FIXED"
        at = words.index(status)
        design["pins"].append({"name": words[1], "layer": layer,
                               "at": (float(words[at + 2]), float(words[at + 3]))})
    elif section == "NETS":
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW") and i + 1 < len(words):
                design["wire_layers"].add(words[i + 1])


def read_pending(path):
    rows = {}
    if path and os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Checks:
    def __init__(self, pending, prefix):
        self.failed = 0
        self.passed = 0
        self.open = 0
        self.pending = pending
        self.prefix = prefix

    def report(self, name, ok, detail):
        # a miss listed in the pending file under <prefix><name> stays open, not failed
        key = self.prefix + name.replace(" ", "_")
        if ok:
            print(f"PASS {name}: {detail}")
            self.passed += 1
        elif key in self.pending:
            print(f"OPEN {name}: {detail} (listed as {key}: {self.pending[key]})")
            self.open += 1
        else:
            print(f"FAIL {name}: {detail}")
            self.failed += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for the utilization rule")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--pending", help="the pending list, whose rows under the key prefix are open misses")
    parser.add_argument("--prefix", default="floorplan_", help="key prefix of this check's rows in the pending list")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(lef_paths())
    design = read_def(args.layout)
    dbu = design["dbu"]
    checks = Checks(read_pending(args.pending), args.prefix)

    die = [v / dbu for v in design["die"]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    core = [die[0] + settings["core_margin_x"], die[1] + settings["core_margin_y"],
            die[2] - settings["core_margin_x"], die[3] - settings["core_margin_y"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = settings["macro_halo"]

    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    if unknown:
        checks.report("masters", False, f"no LEF for {', '.join(unknown[:5])}")
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1

    # outline
    area = die_width * die_height
    checks.report("die area", area <= settings["max_die_area"],
                  f"{die_width:.2f} x {die_height:.2f} um = {area / 1e6:.3f} mm2, limit {settings['max_die_area'] / 1e6:.3f} mm2")
    aspect = die_height / die_width
    checks.report("die aspect", abs(aspect - settings["aspect_ratio"]) <= 0.01,
                  f"height / width = {aspect:.4f}, target {settings['aspect_ratio']:.2f} +- 0.01")

    # macros and cells
    macros = []
    cells = []
    physical = defaultdict(list)
    unplaced = [c["name"] for c in design["components"] if c["at"] is None]
    checks.report("every instance placed", not unplaced,
                  f"{len(design['components'])} instances" if not unplaced
                  else f"{len(unplaced)} without a place, such as {unplaced[0]}")
    for component in design["components"]:
        master = masters[component["master"]]
        if component["at"] is None:
            continue
        x, y = (v / dbu for v in component["at"])
        width, height = master["size"]
        if component["orient"] in TURNED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        kind = None if master["block"] else physical_class(component["master"])
        if master["block"]:
            macros.append((component, box))
        elif kind:
            physical[kind].append((component, box))
        else:
            cells.append((component, box))
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in macros)
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in cells)
    print("INFO cells without logic, left out of utilization and density: " +
          ", ".join(f"{len(physical[kind])} {kind}" for kind, _ in PHYSICAL) +
          f", {sum((b[2] - b[0]) * (b[3] - b[1]) for found in physical.values() for _, b in found):.0f} um2")

    # utilization: the scan-inserted netlist of the floorplan over the core outside the macros
    if args.floorplan_def:
        netlist = read_def(args.floorplan_def)
        netlist_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                           for c in netlist["components"]
                           if not masters[c["master"]]["block"] and not physical_class(c["master"]))
        rule = netlist_area / (core_area - macro_area)
        checks.report("utilization rule", abs(rule - settings["utilization"]) <= 0.005,
                      f"netlist cells {netlist_area:.0f} um2 over {core_area - macro_area:.0f} um2 = {rule:.4f}, "
                      f"target {settings['utilization']:.2f} +- 0.005")
    print(f"INFO placed utilization: {cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2 = "
          f"{cell_area / (core_area - macro_area):.4f}")

    # macros: inside the core, apart by the halo, upright, pins facing the center line
    outside = [c["name"] for c, b in macros
               if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3 or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    checks.report("macros inside core", not outside, f"{len(macros)} macros" + (f", outside: {outside[:3]}" if outside else ""))
    close = []
    for i, (first, a) in enumerate(macros):
        grown = (a[0] - halo + 1e-3, a[1] - halo + 1e-3, a[2] + halo - 1e-3, a[3] + halo - 1e-3)
        for second, b in macros[i + 1:]:
            if overlaps(grown, b):
                close.append(f"{first['name']} / {second['name']}")
    checks.report("macro overlap and halo", not close, f"every pair at least {halo:g} um apart" if not close else "; ".join(close[:3]))

    allowed = {DEF_ORIENT.get(o, o) for o in settings["macro_orientations"]}
    turned = [f"{c['name']} {c['orient']}" for c, _ in macros if c["orient"] in TURNED]
    checks.report("no macro turned by 90 degrees", not turned, "; ".join(turned[:3]) or "all upright")
    wrong = [f"{c['name']} {c['orient']}" for c, _ in macros if c["orient"] not in allowed]
    checks.report("macro orientation", not wrong, "; ".join(wrong[:3]) or f"all in {sorted(allowed)}")

    center_y = (die[1] + die[3]) / 2
    away = []
    for component, box in macros:
        edge = pin_edge(masters[component["master"]])
        if edge == "mixed" or component["orient"] not in BOTTOM_EDGE_TO:
            away.append(f"{component['name']} (pins on several edges or orientation {component['orient']})")
            continue
        facing = BOTTOM_EDGE_TO[component["orient"]] if edge == "bottom" else \
            {"bottom": "top", "top": "bottom"}[BOTTOM_EDGE_TO[component["orient"]]]
        wanted = "bottom" if (box[1] + box[3]) / 2 > center_y else "top"
        if facing != wanted:
            away.append(f"{component['name']} pins {facing}, center line {'below' if wanted == 'bottom' else 'above'}")
    checks.report("macro pins face the center line", not away, "; ".join(away[:3]) or f"{len(macros)} macros")

    banks = []
    for component, box in macros:
        found = re.search(r"bank(\d+)", component["name"])
        if found:
            north = (box[1] + box[3]) / 2 > center_y
            if (found.group(1) == "0") != north:
                banks.append(component["name"])
    checks.report("bank 0 north, bank 1 south", not banks, "; ".join(banks[:3]) or "by name")

    # keep-outs: no cell and no row inside a macro's halo
    grown = [(c["name"], (b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3)) for c, b in macros]
    inside = []
    every_cell = cells + [found for kind in physical.values() for found in kind]
    for component, box in every_cell:
        for name, keep_out in grown:
            if overlaps(box, keep_out):
                inside.append(f"{component['name']} at {name}")
                break
    checks.report("keep-out around macros", not inside, f"{len(every_cell)} cells outside every {halo:g} um halo"
                  if not inside else f"{len(inside)} cells inside, such as {inside[0]}")
    row_height = min(masters[m]["size"][1] for m in masters if not masters[m]["block"] and masters[m]["size"])
    rows_in = 0
    row_boxes = []
    for x, y, count, step in design["rows"]:
        box = (x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + row_height)
        row_boxes.append(box)
        if any(overlaps(box, keep_out) for _, keep_out in grown):
            rows_in += 1
    checks.report("rows cut at the halos", rows_in == 0, f"{len(row_boxes)} rows, {rows_in} inside a halo")

    # pins on their edges and layers
    misplaced = []
    for pin in design["pins"]:
        x, y = (v / dbu for v in pin["at"])
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(distances, key=distances.get)
        edges = [edge for edge, patterns in settings["pin_edges"].items()
                 if any(fnmatch.fnmatchcase(pin["name"], p) for p in patterns)]
        if edges != [side]:
            misplaced.append(f"{pin['name']} on {side}, wanted {edges or 'no edge'}")
    checks.report("pin edges", not misplaced, f"{len(design['pins'])} pins" if not misplaced
                  else f"{len(misplaced)} misplaced, such as {misplaced[0]}")

    # routing layers
    low = LAYERS.index(settings["lowest_layer"])
    high = LAYERS.index(settings["highest_layer"])
    signal_low, signal_high = (LAYERS.index(name) for name in settings["signal_layers"].split("-"))
    layers_ok = high <= LAYERS.index("Metal5") and low <= signal_low <= signal_high <= high
    bad_pins = sorted({p["layer"] for p in design["pins"] if p["layer"] not in LAYERS[low:high + 1]})
    bad_wires = sorted(layer for layer in design["wire_layers"] if layer not in LAYERS[low:high + 1])
    checks.report("signal layers Metal1 to Metal5", layers_ok and not bad_pins and not bad_wires,
                  f"settings {settings['signal_layers']} of {settings['lowest_layer']}-{settings['highest_layer']}, "
                  f"pin layers {sorted({p['layer'] for p in design['pins']})}, wire layers {sorted(design['wire_layers']) or 'none yet'}")

    # region density over the rows that remain
    size = settings["region_size"]
    room = defaultdict(float)
    used = defaultdict(float)
    for box in row_boxes:
        bx0 = int((box[0] - core[0]) // size)
        bx1 = int((box[2] - core[0] - 1e-6) // size)
        by = int(((box[1] + box[3]) / 2 - core[1]) // size)
        for bx in range(bx0, bx1 + 1):
            left = max(box[0], core[0] + bx * size)
            right = min(box[2], core[0] + (bx + 1) * size)
            room[bx, by] += max(0.0, right - left) * (box[3] - box[1])
    for _, box in cells:
        by = int(((box[1] + box[3]) / 2 - core[1]) // size)
        for bx in range(int((box[0] - core[0]) // size), int((box[2] - core[0] - 1e-6) // size) + 1):
            left = max(box[0], core[0] + bx * size)
            right = min(box[2], core[0] + (bx + 1) * size)
            used[bx, by] += max(0.0, right - left) * (box[3] - box[1])
    judged = {key: used[key] / room[key] for key in room if room[key] >= 0.25 * size * size}
    over = sorted(((d, k) for k, d in judged.items() if d > settings["max_region_density"]), reverse=True)
    worst = max(judged.values()) if judged else 0.0
    detail = f"{len(judged)} regions of {size:g} um, worst {worst:.3f}, limit {settings['max_region_density']:.2f}"
    if over:
        density, (bx, by) = over[0]
        detail += f"; {len(over)} over, the worst at ({core[0] + bx * size:.0f}, {core[1] + by * size:.0f}) um"
    checks.report("region density", not over, detail)

    if checks.open:
        print(f"{checks.open} open, listed in {args.pending}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
