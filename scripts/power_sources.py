#!/usr/bin/env python3
"""Write the floorplan's supply tap points into the sign-off configuration as power.sources."""

import argparse
import re
import sys

HEADER = "[power.sources]"


def read_taps(path):
    taps = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                net, layer, x, y = words
                taps.setdefault(net, []).append((layer, float(x), float(y), x, y))
            except ValueError:
                sys.exit(f"{path}:{number}: expected NET LAYER X Y, found {line.strip()!r}")
    if not taps:
        sys.exit(f"{path}: no tap points")
    return taps


def table(taps):
    lines = [HEADER]
    for net in sorted(taps):
        lines.append(f"{net} = [")
        lines += [f'  ["{layer}", {x}, {y}],' for layer, _, _, x, y in taps[net]]
        lines.append("]")
    return lines


def split_config(path):
    """The lines before the table, the table's own lines and the lines after it. The table ends at the first blank line."""
    lines = open(path).read().splitlines()
    if HEADER not in lines:
        return lines, [], []
    start = lines.index(HEADER)
    end = next((at for at in range(start, len(lines)) if not lines[at].strip()), len(lines))
    return lines[:start], lines[start:end], lines[end:]


def supply_wires(path):
    """{(net, layer): [(x0, y0, x1, y1)]} of the special wires, in microns."""
    wires, net, scale, inside = {}, None, 1000.0, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                if named := re.match(r"\s*- (\S+)", line):
                    net = named[1]
                if not (wire := re.search(r"(?:ROUTED|NEW) (\S+) (\d+) (.*)", line)):
                    continue
                half = int(wire[2]) / 2.0
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire[3])
                x, y = None, None
                for next_x, next_y in points:
                    start = (x, y)
                    x = x if next_x == "*" else int(next_x)
                    y = y if next_y == "*" else int(next_y)
                    if start[0] is None:
                        continue
                    # widen across the path only; a special wire ends at its points
                    across_x, across_y = (half, 0) if start[0] == x else (0, half)
                    box = (min(start[0], x) - across_x, min(start[1], y) - across_y, max(start[0], x) + across_x, max(start[1], y) + across_y)
                    wires.setdefault((net, wire[1]), []).append(tuple(value / scale for value in box))
    return wires


def off_wires(taps, path):
    wires = supply_wires(path)
    return [f"{net} {layer} {x:g} {y:g}" for net, points in taps.items() for layer, x, y, _, _ in points
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in wires.get((net, layer), []))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("taps", help="power_sources.txt of the floorplan stage: NET LAYER X Y in microns, one point a line")
    parser.add_argument("config", help="the sign-off configuration")
    parser.add_argument("--check", action="store_true", help="change nothing; fail if the configuration's table differs from the taps")
    parser.add_argument("--def", dest="layout", help="with --check: also fail if a point lies on no supply wire of its net and layer")
    args = parser.parse_args()

    taps = read_taps(args.taps)
    before, old, after = split_config(args.config)
    new = table(taps)
    if not args.check:
        if not old and before and before[-1].strip() and not before[-1].startswith("#"):
            before += [""]
        with open(args.config, "w") as stream:
            stream.write("\n".join(before + new + after) + "\n")
        print(f"{args.config}: {HEADER} written from {args.taps}")
        return

    failed = False
    if old != new:
        print(f"FAIL {args.config}: {HEADER} differs from {args.taps}; run scripts/power_sources.py {args.taps} {args.config}")
        failed = True
    if args.layout:
        for point in off_wires(taps, args.layout):
            print(f"FAIL {args.layout}: tap point {point} lies on no wire of its net")
            failed = True
    if failed:
        sys.exit(1)
    print(f"{args.config}: {HEADER} matches {args.taps}" + (f", and every point lies on its net in {args.layout}" if args.layout else ""))


if __name__ == "__main__":
    main()
