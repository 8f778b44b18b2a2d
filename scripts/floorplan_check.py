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
# row orientations from the north row down
ROW_ORIENTS = ["N", "FS"]
# cells without logic, by master name
PHYSICAL = [("fill", re.compile(r"fill", re.I)), ("decap", re.compile(r"decap", re.I)),
            ("antenna", re.compile(r"antenna", re.I)), ("tap", re.compile(r"tap", re.I))]
# a slice is one data strip of 64 bits; strip 8 holds the check bytes and has no slice
SLICE_BITS = 64
CHECK_STRIP = 8
DATA_BUSES = ("req_wdata", "rsp_rdata")
PLACE_REGISTER = re.compile(r"^u_rsp_queue\.(?:entry_data\[(\d+)\]|rsp_rdata)\[(\d+)\](?:\$\S*)?$")
TOLERANCE = 1e-3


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
                 "halo_pin", "halo_back", "column_gap", "entry_seam", "max_region_density", "region_size"):
        settings[name] = float(value(name))
    for name in ("lowest_layer", "highest_layer", "signal_layers", "data_macro", "entry_macro"):
        settings[name] = value(name)
    settings["slice_rows"] = list(tcl.splitlist(value("slice_rows")))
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
    if not master["pin_y"]:
        return "mixed"
    if all(y1 <= 0.5 for y1, _ in master["pin_y"]):
        return "bottom"
    if all(y2 >= height - 0.5 for _, y2 in master["pin_y"]):
        return "top"
    return "mixed"


def read_def(path):
    design = {"components": [], "pins": [], "unplaced_pins": [], "rows": [], "blockages": [], "wire_layers": set(),
              "sections": set(), "unread": []}
    declared = {}
    statements = defaultdict(int)
    section = None
    statement = []
    start = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if section is None and words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif section is None and words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                if len(numbers) == 4:
                    design["die"] = numbers
                else:
                    design["unread"].append(f"line {number}: {line.strip()[:80]}")
            elif section is None and words[0] == "ROW":
                if len(words) >= 12 and words[6] == "DO" and words[8] == "BY" and words[10] == "STEP":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                else:
                    design["unread"].append(f"line {number}: {line.strip()[:80]}")
            elif section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                section = words[0]
                design["sections"].add(section)
                declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            elif section and words[0] == "END" and len(words) > 1 and words[1] == section:
                if statements[section] != declared[section]:
                    design["unread"].append(f"{section} declares {declared[section]} statements, {statements[section]} found")
                section = None
            elif section:
                if not statement:
                    start = number
                statement.extend(words)
                if statement[-1] == ";":
                    statements[section] += 1
                    try:
                        take(design, section, statement)
                    except (ValueError, IndexError):
                        design["unread"].append(f"line {start}: {' '.join(statement)[:80]}")
                    statement = []
    if statement or section:
        design["unread"].append(f"{section or 'a section'} not closed, from line {start}")
    return design


def take(design, section, words):
    if words[0] != "-":
        raise ValueError
    if section == "COMPONENTS":
        if "(" not in words:
            if "PLACED" in words or "FIXED" in words or "COVER" in words:
                raise ValueError
            design["components"].append({"name": words[1].replace("\\", ""), "master": words[2], "at": None})
            return
        at = words.index("(")
        if words[at + 3] != ")":
            raise ValueError
        design["components"].append({
            "name": words[1].replace("\\", ""), "master": words[2], "status": words[at - 1],
            "at": (float(words[at + 1]), float(words[at + 2])), "orient": words[at + 4],
        })
    elif section == "PINS":
        if "SPECIAL" in words:
            return
        if "PLACED" not in words and "FIXED" not in words and "COVER" not in words:
            design["unplaced_pins"].append(words[1])
            return
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        at = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
        design["pins"].append({"name": words[1], "layer": layer,
                               "at": (float(words[at + 2]), float(words[at + 3]))})
    elif section == "BLOCKAGES":
        # hard placement blockages only: soft and partial ones let cells in
        if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            for i, word in enumerate(words):
                if word == "RECT":
                    x0, y0, x1, y1 = (float(words[i + k]) for k in (2, 3, 6, 7))
                    design["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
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


def grow(box, west, south, east, north):
    return (box[0] - west, box[1] - south, box[2] + east, box[3] + north)


def contains(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE and
            outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def short(name):
    return re.sub(r"\.u_sram\.u_macro$", "", name)


def listed(items, count=3):
    return "; ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def facing_side(macro, masters):
    """The die side (bottom or top) that a macro's signal pins face, or None."""
    edge = pin_edge(masters[macro["master"]])
    if edge == "mixed" or macro["orient"] not in BOTTOM_EDGE_TO:
        return None
    landed = BOTTOM_EDGE_TO[macro["orient"]]
    return landed if edge == "bottom" else {"bottom": "top", "top": "bottom"}[landed]


def keep_out(macro, masters, halo_pin, halo_back):
    """The macro grown by halo_pin on its pin edge and halo_back on the others."""
    side = facing_side(macro, masters)
    if side == "bottom":
        return grow(macro["box"], halo_back, halo_pin, halo_back, halo_back)
    if side == "top":
        return grow(macro["box"], halo_back, halo_back, halo_back, halo_pin)
    return grow(macro["box"], halo_pin, halo_pin, halo_pin, halo_pin)


def slice_members(macros, settings):
    """Data and table or log macros by the slice row that they belong to, and the names that fit no row."""
    members = defaultdict(list)
    strange = []
    for macro in macros:
        if macro["master"] == settings["data_macro"]:
            bank = re.search(r"bank(\d+)", macro["name"])
            strip = re.search(r"strip(\d+)", macro["name"])
            if not bank or not strip:
                strange.append(f"{macro['name']} has no bank and strip index")
                continue
            macro["bank"] = int(bank.group(1))
            macro["row"] = f"strip{strip.group(1)}"
            members[macro["row"]].append(macro)
        elif macro["master"] == settings["entry_macro"]:
            bank = re.search(r"^[^.]*?(\d+)\.", macro["name"])
            if not bank:
                strange.append(f"{macro['name']} has no bank index")
                continue
            macro["bank"] = int(bank.group(1))
            macro["role"] = "table" if "table" in macro["name"] else "log"
            macro["row"] = "entries"
            members["entries"].append(macro)
    return members, strange


def macro_rows(placed):
    """Macros grouped into rows by the height of their centers, north to south."""
    rows = []
    tolerance = min((m["box"][3] - m["box"][1] for m in placed), default=0) / 2
    for macro in sorted(placed, key=lambda m: -(m["box"][1] + m["box"][3])):
        center = (macro["box"][1] + macro["box"][3]) / 2
        if rows and rows[-1]["center"] - center <= tolerance:
            rows[-1]["macros"].append(macro)
        else:
            rows.append({"center": center, "macros": [macro]})
    return rows


def slice_bands(members, settings):
    """Each data row's share of the height: its macros' span and the half of its channel on its pin side."""
    names = settings["slice_rows"]
    spans = {}
    for name in names:
        if members.get(name):
            spans[name] = (min(m["box"][1] for m in members[name]), max(m["box"][3] for m in members[name]))
    bands = {}
    for index, name in enumerate(names):
        partner = index ^ 1
        if name not in spans or partner >= len(names) or names[partner] not in spans:
            continue
        low, high = spans[name]
        if index % 2 == 0:
            channel = low - spans[names[partner]][1]
            bands[name] = (low - channel / 2, high)
        else:
            channel = spans[names[partner]][0] - high
            bands[name] = (low, high + channel / 2)
    return spans, bands


def check_rows(checks, members, strange, rows, settings, core, site):
    """Slice rows, the two columns and the table and log row."""
    names = settings["slice_rows"]
    halo_back = settings["halo_back"]

    # strip k of both banks in the row that the settings give, north to south
    wrong = list(strange)
    if len(rows) != len(names):
        wrong.append(f"{len(rows)} macro rows, the settings give {len(names)}")
    for name in names:
        found = members.get(name, [])
        wanted = [(0, "log"), (0, "table"), (1, "log"), (1, "table")] if name == "entries" else [(0, ""), (1, "")]
        if sorted((m["bank"], m.get("role", "")) for m in found) != wanted:
            wrong.append(f"{name} has {len(found)} macros ({', '.join(short(m['name']) for m in found) or 'none'})")
    for name in sorted(set(members) - set(names)):
        wrong.append(f"{name} has no row in the settings")
    for index, row in enumerate(rows):
        for macro in row["macros"]:
            if index >= len(names) or names[index] != macro["row"]:
                home = names.index(macro["row"]) + 1 if macro["row"] in names else "none"
                wrong.append(f"{short(macro['name'])} in row {index + 1}, wanted row {home} ({macro['row']})")
    checks.report("slice rows", not wrong, listed(wrong) if wrong
                  else f"{len(rows)} rows north to south: {' '.join(names)}")

    # bank 0 west, bank 1 east at the core's east edge behind its halo
    wrong = []
    columns = {}
    for bank in (0, 1):
        found = [m for name in names if name != "entries" for m in members.get(name, []) if m["bank"] == bank]
        xs = sorted({round(m["box"][0], 3) for m in found})
        if len(xs) != 1:
            wrong.append(f"bank {bank} at {len(xs)} x positions ({', '.join(f'{x:.2f}' for x in xs[:4])})")
        if found:
            columns[bank] = (min(m["box"][0] for m in found), max(m["box"][2] for m in found))
    if len(columns) == 2:
        gap = columns[1][0] - columns[0][1]
        if gap < 2 * halo_back + settings["column_gap"] - TOLERANCE:
            wrong.append(f"{gap:.2f} um between the columns, at least {2 * halo_back + settings['column_gap']:g} wanted")
        east = core[2] - columns[1][1]
        if not halo_back - TOLERANCE <= east < halo_back + site - TOLERANCE:
            wrong.append(f"east column {east:.2f} um from the core's east edge, wanted {halo_back:g} um and less than one site more")
    else:
        wrong.append("no data macros of both banks")
    checks.report("macro columns", not wrong, listed(wrong) if wrong else
                  f"bank 0 at x {columns[0][0]:.2f} um, bank 1 at x {columns[1][0]:.2f} um, {gap:.2f} um apart, "
                  f"{east:.2f} um from the east edge")

    # table and log row: bank 1's pair east of bank 0's, against the east edge, the seam under it
    wrong = []
    entries = members.get("entries", [])
    banks = {bank: [m for m in entries if m["bank"] == bank] for bank in (0, 1)}
    if len(entries) != 4 or len(banks[0]) != 2 or len(banks[1]) != 2:
        wrong.append(f"{len(entries)} table and log macros, 4 wanted, two of each bank")
    else:
        west_end = max(m["box"][2] for m in banks[0])
        inside = [short(m["name"]) for m in banks[1] if m["box"][0] < west_end - TOLERANCE]
        if inside:
            wrong.append(f"{', '.join(inside)} not east of bank 0's table and log")
        east = core[2] - max(m["box"][2] for m in entries)
        if not halo_back - TOLERANCE <= east < halo_back + site - TOLERANCE:
            wrong.append(f"eastmost {east:.2f} um from the core's east edge, wanted {halo_back:g} um and less than one site more")
        below = names[names.index("entries") + 1] if "entries" in names and names[-1] != "entries" else None
        if members.get(below):
            seam = min(m["box"][1] for m in entries) - max(m["box"][3] for m in members[below])
            if seam < settings["entry_seam"] - TOLERANCE:
                wrong.append(f"seam under the row {seam:.2f} um, at least {settings['entry_seam']:g} wanted")
    checks.report("entries row", not wrong, listed(wrong) if wrong else
                  "west to east " + ", ".join(short(m["name"]) for m in sorted(entries, key=lambda m: m["box"][0])) +
                  f", {east:.2f} um from the east edge")


def check_orientations(checks, macros, rows, masters, settings):
    allowed = {DEF_ORIENT.get(o, o) for o in settings["macro_orientations"]}
    turned = [f"{short(m['name'])} {m['orient']}" for m in macros if m["orient"] in TURNED]
    checks.report("no macro turned by 90 degrees", not turned, listed(turned) or "all upright")
    wrong = [f"{short(m['name'])} {m['orient']}" for m in macros if m["orient"] not in allowed]
    checks.report("macro orientation", not wrong, listed(wrong) or f"all in {sorted(allowed)}")

    # rows alternate from R0 in the north, so that each pair's pin edges face one channel
    wrong = [f"{short(m['name'])} {m['orient']} in row {index + 1}, wanted {ROW_ORIENTS[index % 2]}"
             for index, row in enumerate(rows) for m in row["macros"] if m["orient"] != ROW_ORIENTS[index % 2]]
    checks.report("row orientations", bool(rows) and not wrong,
                  listed(wrong) if wrong else f"{len(rows)} rows, N, FS, N and on from the north" if rows else "no macro rows")
    wrong = []
    for index, row in enumerate(rows):
        wanted = "bottom" if index % 2 == 0 else "top"
        for macro in row["macros"]:
            side = facing_side(macro, masters)
            if side != wanted:
                wrong.append(f"{short(macro['name'])} in row {index + 1} pins {side or 'on several edges'}, wanted {wanted}")
    if len(rows) % 2:
        wrong.append(f"row {len(rows)} has no partner across a channel")
    checks.report("pins face across channels", bool(rows) and not wrong,
                  listed(wrong) if wrong else f"{len(rows) // 2} pairs" if rows else "no macro rows")


def check_halos(checks, design, macros, every_cell, masters, settings, core, row_boxes):
    halo_pin = settings["halo_pin"]
    halo_back = settings["halo_back"]
    outside = [short(m["name"]) for m in macros if not contains(core, grow(m["box"], *[halo_back] * 4))]
    checks.report("macros inside core", not outside, f"{len(macros)} macros at least {halo_back:g} um inside"
                  if not outside else f"closer than {halo_back:g} um to the core edge: {listed(outside)}")
    close = []
    for i, first in enumerate(macros):
        grown = grow(first["box"], *[2 * halo_back - TOLERANCE] * 4)
        for second in macros[i + 1:]:
            if overlaps(grown, second["box"]):
                close.append(f"{short(first['name'])} / {short(second['name'])}")
    checks.report("macro overlap and halo", not close,
                  f"every pair at least {2 * halo_back:g} um apart" if not close else listed(close))

    zones = [(m["name"], grow(keep_out(m, masters, halo_pin, halo_back), *[-TOLERANCE] * 4)) for m in macros]
    inside = []
    for component, box in every_cell:
        for name, zone in zones:
            if overlaps(box, zone):
                inside.append(f"{component['name']} at {short(name)}")
                break
    checks.report("keep-out around macros", not inside,
                  f"{len(every_cell)} cells outside every halo ({halo_pin:g} um on pin edges, {halo_back:g} um elsewhere)"
                  if not inside else f"{len(inside)} cells inside, such as {inside[0]}")

    # the rows are cut at halo_back all round, so a pin-edge halo keeps cells out by a hard placement blockage
    dbu = design["dbu"]
    blockages = [tuple(v / dbu for v in b) for b in design["blockages"]]
    backs = [grow(m["box"], *[halo_back - TOLERANCE] * 4) for m in macros]
    rows_in = []
    covered = 0
    for box in row_boxes:
        if any(overlaps(box, back) for back in backs):
            rows_in.append(f"row at y {box[1]:.2f} um inside a {halo_back:g} um halo")
            continue
        for _, zone in zones:
            if overlaps(box, zone):
                part = (max(box[0], zone[0]), max(box[1], zone[1]), min(box[2], zone[2]), min(box[3], zone[3]))
                if any(contains(b, part) for b in blockages):
                    covered += 1
                else:
                    rows_in.append(f"row at y {box[1]:.2f} um in a pin-edge halo without a placement blockage")
                    break
    checks.report("rows cut at the halos", not rows_in,
                  f"{len(row_boxes)} rows, none inside a halo, {covered} under pin-edge blockages"
                  if not rows_in else f"{len(rows_in)} of {len(row_boxes)} rows: {listed(rows_in)}")


def check_pins(checks, design, settings, die, spans, bands):
    dbu = design["dbu"]
    names = settings["slice_rows"]
    misplaced = []
    sides = {}
    for pin in design["pins"]:
        x, y = (v / dbu for v in pin["at"])
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(distances, key=distances.get)
        sides[pin["name"]] = (side, y)
        edges = [edge for edge, patterns in settings["pin_edges"].items()
                 if any(fnmatch.fnmatchcase(pin["name"], p) for p in patterns)]
        if edges != [side]:
            misplaced.append(f"{pin['name']} on {side}, wanted {edges or 'no edge'}")
    misplaced += [f"{name} without a place" for name in design["unplaced_pins"]]
    checks.report("pin edges", bool(design["pins"]) and not misplaced,
                  f"{len(design['pins'])} pins" if design["pins"] and not misplaced
                  else f"{len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else "no pins")

    # bits 64k to 64k+63 of both buses on the west edge beside strip k's row
    slices = sorted(int(name[5:]) for name in names if re.fullmatch(r"strip\d+", name) and int(name[5:]) != CHECK_STRIP)
    wrong = []
    for k in slices:
        band = bands.get(f"strip{k}")
        if band is None:
            wrong.append(f"no row for strip {k}")
            continue
        for bit in range(SLICE_BITS * k, SLICE_BITS * (k + 1)):
            for bus in DATA_BUSES:
                name = f"{bus}[{bit}]"
                if name not in sides:
                    wrong.append(f"{name} missing")
                elif sides[name][0] != "left":
                    wrong.append(f"{name} on the {sides[name][0]} edge")
                elif not band[0] - TOLERANCE <= sides[name][1] <= band[1] + TOLERANCE:
                    wrong.append(f"{name} at y {sides[name][1]:.2f} um, strip {k} spans {band[0]:.2f} to {band[1]:.2f}")
    checks.report("data pins at their rows", bool(slices) and not wrong,
                  listed(wrong) if wrong else f"{2 * SLICE_BITS * len(slices)} pins beside the rows of strips "
                  f"{slices[0]} to {slices[-1]}" if slices else "no data strips in the settings")
    wrong = []
    for bus in DATA_BUSES:
        found = sorted((int(name[len(bus) + 1:-1]), y) for name, (_, y) in sides.items()
                       if re.fullmatch(rf"{bus}\[\d+\]", name))
        for (bit, y), (next_bit, next_y) in zip(found, found[1:]):
            if next_y >= y - TOLERANCE:
                wrong.append(f"{bus}[{next_bit}] at y {next_y:.2f} um not below {bus}[{bit}] at {y:.2f}")
        if not found:
            wrong.append(f"no {bus} pins")
    checks.report("data pins in bit order", not wrong, listed(wrong) if wrong else "y falls as the bit rises on both buses")

    # the west edge's other ports beside the middle channel
    if "entries" not in spans or "strip8" not in spans:
        checks.report("west control pins at mid-height", False, "no strip8 or entries row")
        return
    low, high = spans["entries"][0], spans["strip8"][1]
    control = sorted(name for name in sides
                     if any(fnmatch.fnmatchcase(name, p) for p in settings["pin_edges"].get("left", []))
                     and not any(re.fullmatch(rf"{bus}\[\d+\]", name) for bus in DATA_BUSES))
    wrong = [f"{name} at y {sides[name][1]:.2f} um" for name in control
             if not low - TOLERANCE <= sides[name][1] <= high + TOLERANCE]
    checks.report("west control pins at mid-height", bool(control) and not wrong,
                  f"{listed(wrong)}, outside y {low:.2f} to {high:.2f} um" if wrong else
                  f"{len(control)} ports between y {low:.2f} and {high:.2f} um" if control else "no control ports on the west edge")


def check_layers(checks, design, settings):
    low = LAYERS.index(settings["lowest_layer"])
    high = LAYERS.index(settings["highest_layer"])
    signal_low, signal_high = (LAYERS.index(name) for name in settings["signal_layers"].split("-"))
    layers_ok = high <= LAYERS.index("Metal5") and low <= signal_low <= signal_high <= high
    bad_pins = sorted({str(p["layer"]) for p in design["pins"] if p["layer"] not in LAYERS[low:high + 1]})
    bad_wires = sorted(layer for layer in design["wire_layers"] if layer not in LAYERS[low:high + 1])
    checks.report("signal layers Metal1 to Metal5", layers_ok and not bad_pins and not bad_wires,
                  f"settings {settings['signal_layers']} of {settings['lowest_layer']}-{settings['highest_layer']}, "
                  f"pin layers {sorted({str(p['layer']) for p in design['pins']})}, "
                  f"wire layers {sorted(design['wire_layers']) or 'none yet'}")


def free_rows(row_boxes, blockages):
    """The parts of the rows that no hard placement blockage covers."""
    free = []
    for box in row_boxes:
        cuts = sorted((max(b[0], box[0]), min(b[2], box[2])) for b in blockages if overlaps(box, b))
        x = box[0]
        for left, right in cuts:
            if left > x:
                free.append((x, box[1], left, box[3]))
            x = max(x, right)
        if x < box[2]:
            free.append((x, box[1], box[2], box[3]))
    return free


def check_density(checks, cells, row_boxes, settings, core):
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
    if not judged:
        detail += ", no region has rows to judge"
    checks.report("region density", bool(judged) and not over, detail)


def check_places(checks, cells, settings, spans, bands):
    """Each bit's response registers near its strip's band, off by at most one row pitch (DR-27)."""
    names = settings["slice_rows"]
    # row pitch: the mean distance between the centers of neighbouring data rows
    data_rows = [name for name in names if name != "entries" and name in spans]
    steps = [abs(sum(spans[a]) - sum(spans[b])) / 2 for a, b in zip(names, names[1:]) if a in data_rows and b in data_rows]
    pitch = sum(steps) / len(steps) if steps else 0.0
    found = 0
    outside = 0
    off = defaultdict(int)
    worst = (0.0, "")
    for component, box in cells:
        match = PLACE_REGISTER.match(component["name"])
        if not match:
            continue
        found += 1
        k = int(match.group(2)) // SLICE_BITS
        band = bands.get(f"strip{k}")
        y = (box[1] + box[3]) / 2
        distance = max(0.0, band[0] - y, y - band[1]) if band else float("inf")
        outside += distance > 0
        if distance > pitch + TOLERANCE:
            off[k] += 1
        if distance > worst[0]:
            worst = (distance, component["name"])
    if not found:
        detail = "no placed register of the response places (u_rsp_queue.entry_data, u_rsp_queue.rsp_rdata)"
    elif not steps:
        detail = f"{found} registers, but no two neighbouring data rows to take the row pitch from"
    else:
        detail = (f"{found} registers, {outside} outside their slice's band, {sum(off.values())} more than one row pitch "
                  f"({pitch:.1f} um) off, worst {worst[0]:.1f} um" + (f" ({worst[1]})" if worst[1] else ""))
        if off:
            print("INFO response places more than one row pitch off, by slice: " +
                  ", ".join(f"{k}: {off[k]}" for k in sorted(off)))
    checks.report("response places by slice", found > 0 and bool(steps) and not off, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for the utilization rule")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--pending", help="the pending list, whose rows under the key prefix are open misses")
    parser.add_argument("--prefix", default="floorplan_", help="key prefix of this check's rows in the pending list")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
    except tkinter.TclError as error:
        print(f"FAIL settings: {args.settings}: {error}")
        print("0 passed, 1 failed")
        return 1
    masters = read_lef(lef_paths())
    for path in (args.layout, args.floorplan_def):
        if path and not os.path.isfile(path):
            print(f"FAIL def read: no file {path}")
            print("0 passed, 1 failed")
            return 1
    design = read_def(args.layout)
    checks = Checks(read_pending(args.pending), args.prefix)

    # the DEF itself
    missing = [name for name, key in (("UNITS", "dbu"), ("DIEAREA", "die")) if key not in design]
    missing += [name for name in ("COMPONENTS", "PINS") if name not in design["sections"]]
    problems = [f"no {', '.join(missing)}"] if missing else []
    if design["unread"]:
        problems.append(f"{len(design['unread'])} statements not understood, such as {design['unread'][0]}")
    checks.report("def read", not problems, "; ".join(problems) or
                  f"{len(design['components'])} components, {len(design['pins'])} pins, {len(design['rows'])} rows, "
                  f"{len(design['blockages'])} placement blockages")
    if "dbu" not in design or "die" not in design:
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1
    dbu = design["dbu"]

    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    checks.report("masters", not unknown, f"no LEF for {', '.join(unknown[:5])}; their instances are left out"
                  if unknown else "every master in the LEF")

    # outline
    die = [v / dbu for v in design["die"]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    core = [die[0] + settings["core_margin_x"], die[1] + settings["core_margin_y"],
            die[2] - settings["core_margin_x"], die[3] - settings["core_margin_y"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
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
        if component["at"] is None or component["master"] not in masters:
            continue
        master = masters[component["master"]]
        x, y = (v / dbu for v in component["at"])
        width, height = master["size"]
        if component["orient"] in TURNED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        kind = None if master["block"] else physical_class(component["master"])
        if master["block"]:
            macros.append({**component, "box": box})
        elif kind:
            physical[kind].append((component, box))
        else:
            cells.append((component, box))
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in cells)
    print("INFO cells without logic, left out of utilization and density: " +
          ", ".join(f"{len(physical[kind])} {kind}" for kind, _ in PHYSICAL) +
          f", {sum((b[2] - b[0]) * (b[3] - b[1]) for found in physical.values() for _, b in found):.0f} um2")

    # utilization: the scan-inserted netlist of the floorplan over the core outside the macros
    if args.floorplan_def:
        netlist = read_def(args.floorplan_def)
        netlist_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                           for c in netlist["components"] if c["master"] in masters
                           and not masters[c["master"]]["block"] and not physical_class(c["master"]))
        rule = netlist_area / (core_area - macro_area)
        detail = (f"netlist cells {netlist_area:.0f} um2 over {core_area - macro_area:.0f} um2 = {rule:.4f}, "
                  f"target {settings['utilization']:.2f} +- 0.005")
        if netlist["unread"]:
            detail += f"; the floorplan DEF has {len(netlist['unread'])} statements not understood"
        checks.report("utilization rule", abs(rule - settings["utilization"]) <= 0.005 and not netlist["unread"], detail)
    print(f"INFO placed utilization: {cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2 = "
          f"{cell_area / (core_area - macro_area):.4f}")

    # macro rows
    site = min((step / dbu for _, _, _, step in design["rows"]), default=TOLERANCE)
    members, strange = slice_members(macros, settings)
    rows = macro_rows([m for found in members.values() for m in found])
    spans, bands = slice_bands(members, settings)
    check_rows(checks, members, strange, rows, settings, core, site)
    check_orientations(checks, macros, rows, masters, settings)

    # halos and keep-outs
    row_height = min(masters[m]["size"][1] for m in masters if not masters[m]["block"] and masters[m]["size"])
    row_boxes = [(x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + row_height) for x, y, count, step in design["rows"]]
    every_cell = cells + [found for kind in physical.values() for found in kind]
    check_halos(checks, design, macros, every_cell, masters, settings, core, row_boxes)

    check_pins(checks, design, settings, die, spans, bands)
    check_layers(checks, design, settings)
    check_density(checks, cells, free_rows(row_boxes, [tuple(v / dbu for v in b) for b in design["blockages"]]), settings, core)
    check_places(checks, cells, settings, spans, bands)

    if checks.open:
        print(f"{checks.open} open, listed in {args.pending}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
