#!/usr/bin/env python3
"""Antenna markers of the strict antenna deck on the merged GDS, by the cell that holds each gate.

The deck (made by `make antenna-strict` from the kit's antenna deck) counts a diode or a driver only
from the metal layer that joins it, and reads the metal and gates inside the SRAM macros, which the
sign-off command's antenna check does not see. Each marker is a gate whose cumulative metal ratio is
over the limit; the deck writes the ratios of each layer with it. A ratio up to --stand may stand: the
strict count can exceed the rule's by up to a tenth. Any marker over it, any marker of another rule,
and any marker whose ratio can't be read fail, unless the pending list holds a row under --key.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

from pending_list import read_pending


def read_sizes(paths):
    """MACRO name -> (width, height) in um, from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_cells(path, sizes):
    """Placed components of a DEF: (name, master, x0, y0, x1, y1) in um."""
    with open(path) as text:
        source = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", source)
    if not units:
        sys.exit(f"antenna_strict: {path} has no UNITS line")
    dbu = float(units.group(1))
    start = source.find("\nCOMPONENTS")
    end = source.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"antenna_strict: {path} has no COMPONENTS section")
    cells = []
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, source[start:end]):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"antenna_strict: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        cells.append((name, master, x0, y0, x0 + width, y0 + height))
    return cells


GRID = 50.0


def index_cells(cells):
    """The cells by the squares of GRID um that their outlines touch."""
    squares = {}
    for cell in cells:
        for i in range(int(cell[2] // GRID), int(cell[4] // GRID) + 1):
            for j in range(int(cell[3] // GRID), int(cell[5] // GRID) + 1):
                squares.setdefault((i, j), []).append(cell)
    return squares


def holder(squares, x, y):
    """The smallest cell whose outline holds the point: a macro only where no cell does."""
    found = [cell for cell in squares.get((int(x // GRID), int(y // GRID)), [])
             if cell[2] <= x <= cell[4] and cell[3] <= y <= cell[5]]
    found.sort(key=lambda cell: (cell[4] - cell[2]) * (cell[5] - cell[3]))
    return found[0] if found else None


def centre(text):
    """Centre of the first polygon or box in a marker's value."""
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
    if len(numbers) < 4:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_markers(path):
    """(rule, values) of each marker; values are the texts of the marker's value elements."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna_strict: can't read {path}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        sys.exit(f"antenna_strict: {path} has no categories or items")
    markers = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        markers.append((category, values))
    return markers


LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
STEPS = dict(zip(LAYERS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1",
                          "sum_m1_tm2"]))


def ratio_of(rule, values):
    """The cumulative metal ratio at the rule's layer, from the marker's values '[#NAME] float: X'."""
    step = STEPS.get(rule.split("_", 1)[1] if "_" in rule else "")
    if step is None:
        return None
    for value in values:
        match = re.fullmatch(r"\s*\[#" + step + r"\]\s*float:\s*(\S+)\s*", value)
        if match:
            try:
                return float(match.group(1))
            except ValueError:
                return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyrdb", required=True, help="the strict deck's report")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF, to name the cells")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cells' sizes")
    parser.add_argument("--limit", type=float, default=200.0, help="the rule's cumulative metal ratio")
    parser.add_argument("--stand", type=float, default=220.0, help="the ratio up to which a marker may stand")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", default="antenna_strict")
    args = parser.parse_args()

    cells = index_cells(read_cells(args.def_path, read_sizes(args.lef)))
    markers = read_markers(args.lyrdb)
    # a gate over the limit at one layer is a marker at each layer above as well, and a gate may be
    # several polygons: each cell is reported once, at the lowest layer over the limit and with its
    # highest ratio
    gates = {}
    for rule, values in markers:
        shape = next((centre(value) for value in values if centre(value)), None)
        where = holder(cells, *shape) if shape else None
        name = f"{where[0]} ({where[1]})" if where else "outside every cell"
        ratio = ratio_of(rule, values)
        layer = rule.split("_", 1)[1] if rule.startswith("Ant.b_") else None
        if layer not in LAYERS or ratio is None:
            place = f"at ({shape[0]:.2f}, {shape[1]:.2f}) um" if shape else "at no readable place"
            gates[(name, rule, place)] = {"lowest": rule, "ratio": None, "place": place}
            continue
        place = f"at ({shape[0]:.2f}, {shape[1]:.2f}) um"
        gate = gates.setdefault(name, {"lowest": layer, "at": ratio, "ratio": ratio, "place": place})
        if LAYERS.index(layer) < LAYERS.index(gate["lowest"]):
            gate.update(lowest=layer, at=ratio, place=place)
        gate["ratio"] = max(gate["ratio"], ratio)
    misses = []
    stands = []
    for name, gate in sorted(gates.items(), key=lambda item: -(item[1]["ratio"] or 1e9)):
        if gate["ratio"] is None:
            misses.append(f"{name[1]} {name[0]} {name[2]}: ratio not given or not a metal rule")
            continue
        line = (f"{name} {gate['place']}: {gate['at']:.1f} on {gate['lowest']}, up to {gate['ratio']:.1f}"
                f" against {args.limit:g}")
        (stands if gate["ratio"] <= args.stand else misses).append(line)
    for line in stands:
        print(f"STANDS {line} (within {args.stand:g})")
    for line in misses:
        print(f"MISS {line}")
    pending = read_pending(args.pending)
    summary = (f"{len(markers)} markers on {len(gates)} cells: {len(misses)} over {args.stand:g} or unread,"
               f" {len(stands)} within it")
    if not misses:
        print(f"PASS {args.key}: {summary}")
        return 0
    if args.key in pending:
        print(f"OPEN {args.key}: {summary} (listed: {pending[args.key]})")
        return 0
    print(f"FAIL {args.key}: {summary}, not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
