#!/usr/bin/env python3
"""Count the cells of a flat gate netlist, with and without buffers, and their area."""

import argparse
import os
import re
import sys
from collections import Counter

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# plain flops and their scan twins
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def lef_paths():
    """The platform's cell and macro LEF as sign-off reads them, and the kit's macros that it lacks."""
    paths = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    found = set()
    for folder in (os.path.join(PLATFORM, "lef"), os.path.join(PDK, "sg13g2_sram", "lef")):
        for name in sorted(os.listdir(folder)):
            if name.startswith("RM_") and name.endswith(".lef") and name not in found:
                found.add(name)
                paths.append(os.path.join(folder, name))
    return paths


def library_sizes():
    return read_sizes(lef_paths())


def read_masters(netlist):
    """Cells of the top module, with the cells of the modules that synthesis kept counted once per instance."""
    modules = {}
    current = None
    order = []
    instance = re.compile(r"^\s*([\w$]+)\s+(\\\S+|\w+)\s*\(")
    header = re.compile(r"^\s*module\s+([\w$]+)")
    with open(netlist) as text:
        for line in text:
            started = header.match(line)
            if started:
                current = started.group(1)
                modules[current] = Counter()
                order.append(current)
                continue
            found = instance.match(line)
            if found and current and found.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                modules[current][found.group(1)] += 1
    if not order:
        raise SystemExit(f"cell_count: no module in {netlist}")

    def flatten(name, depth=0):
        if depth > 32:
            raise SystemExit(f"cell_count: module {name} nests too deeply")
        masters = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for inner, inner_count in flatten(master, depth + 1).items():
                    masters[inner] += inner_count * count
            else:
                masters[master] += count
        return masters

    # the top is the module that no other instantiates
    used = {master for cells in modules.values() for master in cells}
    tops = [name for name in order if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"cell_count: {len(tops)} top modules in {netlist}: {' '.join(tops)}")
    return flatten(tops[0])


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


def is_register(master):
    return re.match(r"sg13g2_s?df|sg13g2_dl[hl]", master) is not None


def summary(netlist):
    sizes = library_sizes()
    masters = read_masters(netlist)
    missing = [m for m in masters if m not in sizes]
    if missing:
        raise SystemExit(f"cell_count: no LEF size for {', '.join(sorted(missing))}")
    macros = {m: n for m, n in masters.items() if m.startswith("RM_")}
    cells = {m: n for m, n in masters.items() if m not in macros}
    area = sum(sizes[m] * n for m, n in cells.items())
    buffers = sum(n for m, n in cells.items() if is_buffer(m))
    buffer_area = sum(sizes[m] * n for m, n in cells.items() if is_buffer(m))
    scan_growth = sum((sizes[SCAN_TWINS[m]] - sizes[m]) * n for m, n in cells.items() if m in SCAN_TWINS)
    return {
        "cells": sum(cells.values()),
        "cells_without_buffers": sum(cells.values()) - buffers,
        "buffers": buffers,
        "registers": sum(n for m, n in cells.items() if is_register(m)),
        "cell_area_um2": round(area, 1),
        "cell_area_without_buffers_um2": round(area - buffer_area, 1),
        "scan_area_um2": round(area + scan_growth, 1),
        "macros": sum(macros.values()),
        "macro_area_um2": round(sum(sizes[m] * n for m, n in macros.items()), 1),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    for key, value in summary(args.netlist).items():
        print(f"{key} {value}")


if __name__ == "__main__":
    sys.exit(main())
