#!/usr/bin/env python3
"""Hold the area of the cells that hold repair inserted against a share of the standard-cell area."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import lef_paths  # noqa: E402
from floorplan_check import physical_class, read_lef  # noqa: E402


def read_components(path):
    components = []
    statement = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside:
                statement.extend(words)
                if statement[-1] == ";":
                    components.append((statement[1].replace("\\", ""), statement[2]))
                    statement = []
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF")
    parser.add_argument("--pattern", default=r"hold\d+",
                        help="instance names of the hold repair's cells (the router names them hold<N>)")
    parser.add_argument("--delay-masters", default=r"sg13g2_dlygate\w*",
                        help="delay cells, which hold repair also makes of other buffers by resizing them")
    parser.add_argument("--limit", type=float, default=0.02, help="largest share of the standard-cell area")
    args = parser.parse_args()

    if not os.path.exists(args.layout):
        print(f"FAIL hold buffers: no layout at {args.layout}")
        return 1
    masters = read_lef(lef_paths())
    components = read_components(args.layout)
    if not components:
        print(f"FAIL hold buffers: no components in {args.layout}")
        return 1
    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        print(f"FAIL hold buffers: no LEF for {', '.join(unknown[:5])}")
        return 1

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    # logic cells alone; the hold cells are counted in it
    pattern = re.compile(args.pattern)
    delay = re.compile(args.delay_masters)
    logic_area = 0.0
    logic_count = 0
    hold_area = 0.0
    hold_masters = Counter()
    resized = Counter()
    left_out = Counter()
    for name, master in components:
        if masters[master]["block"]:
            continue
        kind = physical_class(master)
        if kind:
            left_out[kind] += 1
            continue
        logic_count += 1
        logic_area += area(master)
        if pattern.fullmatch(name):
            hold_masters[master] += 1
            hold_area += area(master)
        elif delay.fullmatch(master):
            resized[master] += 1
            hold_area += area(master)

    print(f"INFO standard cells: {logic_count} with logic, {logic_area:.0f} um2; left out: "
          + (", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "none"))
    print(f"INFO hold cells named {args.pattern}: {sum(hold_masters.values())}"
          + "".join(f", {count} {master}" for master, count in hold_masters.most_common()))
    print(f"INFO delay cells under other names, counted too: {sum(resized.values())}"
          + "".join(f", {count} {master}" for master, count in resized.most_common()))
    share = hold_area / logic_area if logic_area else 1.0
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} hold buffers: {hold_area:.0f} um2 = {100 * share:.2f}% of the standard-cell area, "
          f"limit {100 * args.limit:.2f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
