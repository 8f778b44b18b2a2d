#!/usr/bin/env python3
"""Write floorplan_bad.def: the slice-row floorplan of the settings on a small netlist, with one planted fault per check."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from cell_count import lef_paths  # noqa: E402
from floorplan_check import CHECK_STRIP, SLICE_BITS, read_lef, read_settings  # noqa: E402

DBU = 1000
SITE = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42
# a square die of 9 mm2: the die area and aspect faults
DIE = (3000.0, 3000.0)


def dbu(value):
    return int(round(value * DBU))


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(lef_paths())
    data_width, data_height = masters[settings["data_macro"]]["size"]
    entry_width, entry_height = masters[settings["entry_macro"]]["size"]
    halo_back = settings["halo_back"]
    halo_pin = settings["halo_pin"]
    names = settings["slice_rows"]
    core = (settings["core_margin_x"], settings["core_margin_y"],
            DIE[0] - settings["core_margin_x"], DIE[1] - settings["core_margin_y"])

    # macro rows as the floorplan script lays them
    east_x = snap_down(core[2] - halo_back - data_width, SITE)
    west_x = snap_down(east_x - 2 * halo_back - settings["column_gap"] - data_width, SITE)
    heights = [entry_height if name == "entries" else data_height for name in names]
    fixed = 2 * halo_back + sum(heights)
    for pair in range(1, len(names) // 2):
        fixed += settings["entry_seam"] if names[2 * pair - 1] == "entries" else 2 * halo_back
    channel = (core[3] - core[1] - fixed - len(names) * ROW_HEIGHT) / (len(names) // 2)
    top = core[3] - halo_back
    spans = {}
    macros = {}
    for index, name in enumerate(names):
        orient = ["N", "FS"][index % 2]
        y = core[1] + snap_down(top - heights[index] - core[1], ROW_HEIGHT)
        spans[name] = (y, y + heights[index], orient)
        if name == "entries":
            x = core[2] - halo_back
            for bank, role in ((1, "log"), (1, "table"), (0, "log"), (0, "table")):
                x = snap_down(x - entry_width, SITE)
                instance = f"u_log{bank}.u_log" if role == "log" else f"u_remap{bank}.u_table"
                macros[instance] = [settings["entry_macro"], x, y, orient]
                x -= 2 * halo_back
        else:
            strip = name[5:]
            for bank, x in ((0, west_x), (1, east_x)):
                macros[f"u_bank{bank}.u_strip{strip}"] = [settings["data_macro"], x, y, orient]
        if orient == "N":
            top = y - channel
        else:
            top = y - (settings["entry_seam"] if name == "entries" else 2 * halo_back)

    def band(name):
        low, high, orient = spans[name]
        return (low - channel / 2, high) if orient == "N" else (low, high + channel / 2)

    # data pins by slice, north to south
    pins = {}
    for name in names:
        if not name.startswith("strip") or int(name[5:]) == CHECK_STRIP:
            continue
        k = int(name[5:])
        low, high = band(name)
        step = (high - low) / (2 * SLICE_BITS)
        y = high - step / 2
        for bit in range(SLICE_BITS * k, SLICE_BITS * (k + 1)):
            for bus in ("req_wdata", "rsp_rdata"):
                pins[f"{bus}[{bit}]"] = ["Metal3", 0.36, round(y / TRACK_Y) * TRACK_Y]
                y -= step
    middle = (spans["entries"][1] + spans["strip8"][0]) / 2
    for offset, name in enumerate(("clk_core", "por_n", "rst_core_n", "req_valid", "req_ready", "rsp_valid", "rsp_ready")):
        pins[name] = ["Metal3", 0.36, round((middle + 4 * offset) / TRACK_Y) * TRACK_Y]
    pins["irq"] = ["Metal4", 200.16, DIE[1] - 0.36]
    pins["s_axi_awvalid"] = ["Metal4", 220.32, DIE[1] - 0.36]
    pins["tms"] = ["Metal4", 200.16, 0.36]

    # pin faults
    faults = {}
    strip1_low, strip2_high = spans["strip1"][0], spans["strip2"][1]
    pins["rsp_rdata[127]"][2] = round((strip1_low + strip2_high) / 2 / TRACK_Y) * TRACK_Y
    faults["rsp_rdata[127]"] = "data pins at their rows: in the seam under strip 1, out of its band, order kept"
    pins["req_wdata[130]"][2], pins["req_wdata[131]"][2] = pins["req_wdata[131]"][2], pins["req_wdata[130]"][2]
    faults["req_wdata[130]"] = "data pins in bit order: swapped with req_wdata[131]"
    pins["por_n"][2] = spans["strip0"][0] + 50
    faults["por_n"] = "west control pins at mid-height: beside strip 0"
    pins["tck"] = ["Metal4", 240.48, DIE[1] - 0.36]
    faults["tck"] = "pin edges: a south port on the north edge"
    pins["tdo"] = ["TopMetal1", 220.32, 0.36]
    faults["tdo"] = "signal layers: a pin on TopMetal1"

    # macro faults
    fifth, sixth = macros["u_bank0.u_strip5"], macros["u_bank0.u_strip6"]
    fifth[1:], sixth[1:] = sixth[1:], fifth[1:]
    faults["u_bank0.u_strip5"] = "slice rows: bank 0's strips 5 and 6 swapped"
    macros["u_bank1.u_strip3"][1] -= 20 * SITE
    faults["u_bank1.u_strip3"] = "macro columns: off its column by 9.6 um"
    table1, log0 = macros["u_remap1.u_table"], macros["u_log0.u_log"]
    table1[1], log0[1] = log0[1], table1[1]
    faults["u_remap1.u_table"] = "entries row: bank 1's table west of bank 0's log"
    macros["u_remap0.u_table"][1] = snap_down(macros["u_remap1.u_table"][1] - 6 - entry_width, SITE)
    faults["u_remap0.u_table"] = "macro overlap and halo: 6 um from its neighbour"
    macros["u_log1.u_log"][1] += 6 * SITE
    faults["u_log1.u_log"] = "macros inside core: 2.4 um from the core's east edge"
    macros["u_bank1.u_strip6"][3] = "FN"
    faults["u_bank1.u_strip6"] = "row orientations and macro orientation: mirrored in x, pins still south"
    macros["u_bank0.u_strip2"][3] = "FS"
    faults["u_bank0.u_strip2"] = "pins face across channels and row orientations: its pins face north, away from the channel"
    macros["u_spare"] = ["RM_IHPSG13_1P_64x64_c2_bm_bist", 400.32, 1500.0, "E"]
    faults["u_spare"] = "no macro turned by 90 degrees"

    def box(instance):
        master, x, y, orient = macros[instance]
        width, height = masters[master]["size"]
        return (x, y, x + width, y + height)

    # standard cells
    components = []
    rows = []
    flop = masters["sg13g2_dfrbp_1"]["size"][0]
    for row in range(30):
        y = core[1] + row * ROW_HEIGHT
        rows.append((core[0], y, 833, "FS" if row % 2 == 0 else "N"))
        for column in range(7):
            components.append((f"packed_{7 * row + column}", "sg13g2_dfrbp_1", core[0] + column * 29 * SITE, y, "N", None))
    faults["packed_0"] = "region density: 210 flops in the south-west corner"
    strip0 = box("u_bank1.u_strip0")
    components.append(("near_pins", "sg13g2_inv_1", strip0[0] + 100, strip0[1] - halo_pin + 1, "N",
                       "keep-out around macros: 9 um under a pin edge, outside the 5 um halo"))
    components.append(("unplaced_0", "sg13g2_inv_1", None, None, None, "every instance placed"))
    components.append(("stray_0", "no_such_cell", 300.0, 300.0, "N", "masters: no LEF"))

    # response places: one bit of each slice near its row, one a little off and one far off
    for name in names:
        if not name.startswith("strip") or int(name[5:]) == CHECK_STRIP:
            continue
        k = int(name[5:])
        low, high = band(name)
        y = snap_down((low + high) / 2 - core[1], ROW_HEIGHT) + core[1]
        components.append((f"u_rsp_queue.rsp_rdata\\[{SLICE_BITS * k + 1}\\]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 600.0, y, "N", None))
        components.append((f"u_rsp_queue.entry_data\\[0\\]\\[{SLICE_BITS * k + 2}\\]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 640.0, y, "N", None))
    low, _ = band("strip3")
    components.append(("u_rsp_queue.rsp_rdata\\[200\\]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 600.0,
                       snap_down(low - 100 - core[1], ROW_HEIGHT) + core[1], "N",
                       "no fault: 100 um under its band, within one row pitch"))
    low, _ = band("strip7")
    components.append(("u_rsp_queue.entry_data\\[3\\]\\[5\\]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 600.0,
                       snap_down(low + 20 - core[1], ROW_HEIGHT) + core[1], "N",
                       "response places by slice: a bit of slice 0 beside strip 7"))

    # rows in the halos
    strip1 = box("u_bank0.u_strip1")
    rows.append((west_x - 20, strip1[1] - 5 - ROW_HEIGHT / 2, 250, "N"))
    faults["row_seam"] = "rows cut at the halos: a row in the seam under strip 1, inside both 5 um halos"
    strip4 = box("u_bank1.u_strip4")
    rows.append((east_x + 100, strip4[1] - halo_pin + 1, 250, "N"))
    faults["row_pin"] = "rows cut at the halos: a row under strip 4's pin edge without a blockage"
    strip4_west = box("u_bank0.u_strip4")
    rows.append((west_x + 100, strip4_west[1] - halo_pin + 1, 250, "N"))
    blockages = []
    for instance, (master, x, y, orient) in macros.items():
        if master in (settings["data_macro"], settings["entry_macro"]) and instance != "u_bank1.u_strip4":
            b = box(instance)
            if orient in ("N", "FN"):
                blockages.append((b[0] - halo_back, b[1] - halo_pin, b[2] + halo_back, b[1]))
            else:
                blockages.append((b[0] - halo_back, b[3], b[2] + halo_back, b[3] + halo_pin))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sru ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", "# die area and die aspect: a square die of 9 mm2",
             f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    for number, (x, y, count, orient) in enumerate(rows):
        if number == 30:
            lines.append(f"# {faults['row_seam']}")
        if number == 31:
            lines.append(f"# {faults['row_pin']}")
        lines.append(f"ROW ROW_{number} CoreSite {dbu(x)} {dbu(y)} {orient} DO {count} BY 1 STEP {dbu(SITE)} 0 ;")
    lines.append("# utilization rule, with this DEF as the floorplan's too: a few hundred cells in a core for 130,000")
    lines.append(f"COMPONENTS {len(macros) + len(components) + 1} ;")
    for instance, (master, x, y, orient) in macros.items():
        if instance in faults:
            lines.append(f"# {faults[instance]}")
        lines.append(f"    - {instance}.u_sram.u_macro {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    for name, master, x, y, orient, fault in components:
        if name in faults:
            lines.append(f"# {faults[name]}")
        if fault:
            lines.append(f"# {fault}")
        if x is None:
            lines.append(f"    - {name} {master} ;")
        else:
            lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("# def read: a place without its y")
    lines.append("    - broken_0 sg13g2_inv_1 + PLACED ( 20000 ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, (layer, x, y) in pins.items():
        if name in faults:
            lines.append(f"# {faults[name]}")
        lines.append(f"    - {name} + NET {name} + LAYER {layer} ( -100 -100 ) ( 100 100 ) + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    for b in blockages:
        lines.append(f"    - PLACEMENT RECT ( {dbu(b[0])} {dbu(b[1])} ) ( {dbu(b[2])} {dbu(b[3])} ) ;")
    lines.append("END BLOCKAGES")
    lines.append("END DESIGN")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
