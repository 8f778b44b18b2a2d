#!/usr/bin/env python3
"""Count the global-route wires that cross horizontal cut lines, by x bin and by the units they join."""

import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("--guide", required=True, help="route guides of the global route")
parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF, for the nets' pins")
parser.add_argument("--cut", type=float, action="append", required=True, help="y of a cut line, um")
parser.add_argument("--bin", type=float, default=50.0, help="width of an x bin, um")
parser.add_argument("--units", type=int, default=20, help="unit combinations listed per cut")
args = parser.parse_args()

# vertical guide pieces on Metal2 and Metal4 that span a cut
crossing = {cut: collections.Counter() for cut in args.cut}
nets_at = {cut: set() for cut in args.cut}
net = None
with open(args.guide) as guide:
    for line in guide:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0].replace("\\", "")
        elif len(fields) == 5 and fields[4] in ("Metal2", "Metal4"):
            x_low, y_low, _, y_high = (int(value) for value in fields[:4])
            for cut in args.cut:
                if y_low < cut * 1000 < y_high:
                    crossing[cut][(int(x_low / 1000 // args.bin), fields[4])] += 1
                    nets_at[cut].add(net)

# pins of each net, to name the units that a crossing net joins
net_insts = collections.defaultdict(list)
inst_nets = collections.defaultdict(list)
in_nets = False
current = None
with open(args.def_file) as layout:
    for line in layout:
        if line.startswith("NETS"):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            current = text.split()[1].replace("\\", "")
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            inst = match.group(1).replace("\\", "")
            if current and inst != "PIN":
                net_insts[current].append(inst)
                inst_nets[inst].append(current)
            elif current:
                net_insts[current].append("PORT")
        if text.endswith(";"):
            current = None


def unit_of(inst):
    if inst == "PORT":
        return "port"
    if "." not in inst:
        return None
    parts = inst.split(".")
    if parts[0].startswith("u_bank") and parts[1].startswith("u_strip"):
        return "strip"
    return parts[0]


# registers keep their unit's name and logic cells do not, so search a few cells deep
def units_joined(start, depth=4):
    seen = {start}
    frontier = [start]
    found = set()
    for level in range(depth):
        following = []
        for name in frontier:
            for inst in net_insts.get(name, ()):
                unit = unit_of(inst)
                if unit:
                    found.add(unit)
                    continue
                for other in inst_nets.get(inst, ()):
                    if other not in seen and len(net_insts.get(other, ())) < 40:
                        seen.add(other)
                        following.append(other)
        if found and level >= 1:
            break
        frontier = following
    return found


for cut in args.cut:
    counts = crossing[cut]
    bins = sorted({key[0] for key in counts})
    print(f"cut at y = {cut:.0f} um: {len(nets_at[cut])} nets, vertical wires per {args.bin:.0f} um bin (Metal2/Metal4)")
    print(" ".join(f"{index * args.bin:.0f}:{counts[(index, 'Metal2')]}/{counts[(index, 'Metal4')]}" for index in bins))
    joined = collections.Counter(" + ".join(sorted(units_joined(name))) or "unknown" for name in nets_at[cut])
    for units, count in joined.most_common(args.units):
        print(f"  {count:5d}  {units}")
