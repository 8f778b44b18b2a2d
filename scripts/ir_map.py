#!/usr/bin/env python3
"""Draw the static drop of each supply net as a PNG heat map, from the sign-off command's voltage tables."""

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--voltage", action="append", required=True, help="NET=FILE, a voltage table (Instance,...,Voltage)")
parser.add_argument("--supply", type=float, required=True, help="the supply voltage, V")
parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="die size, um")
parser.add_argument("--bin", type=float, default=10.0, help="size of a map cell, um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

columns = int(args.die[0] / args.bin) + 1
rows = int(args.die[1] / args.bin) + 1
maps = []
for entry in args.voltage:
    net, _, path = entry.partition("=")
    drop = [[None] * columns for _ in range(rows)]
    count = 0
    with open(path) as table:
        for record in csv.DictReader(table):
            x = float(record["X location"])
            y = float(record["Y location"])
            volts = float(record["Voltage"])
            value = args.supply - volts if net != "VSS" else volts
            column = min(columns - 1, max(0, int(x / args.bin)))
            row = min(rows - 1, max(0, int(y / args.bin)))
            if drop[row][column] is None or value > drop[row][column]:
                drop[row][column] = value
            count += 1
    if count == 0:
        sys.exit(f"ir_map: {path} holds no voltage")
    worst = max(value for line in drop for value in line if value is not None)
    print(f"{net}: {count} terminals, worst drop {worst * 1000:.1f} mV ({100 * worst / args.supply:.3f}%)")
    maps.append((net, drop, worst))

# the nets side by side, each scaled to the worst drop of all, blue to red; no data is black
scale = max(worst for _, _, worst in maps) or 1.0
gap = 4
width = len(maps) * columns + (len(maps) - 1) * gap
raw = bytearray()
for row in range(rows - 1, -1, -1):
    raw.append(0)
    for index, (_, drop, _) in enumerate(maps):
        if index:
            raw.extend(b"\xff\xff\xff" * gap)
        for column in range(columns):
            value = drop[row][column]
            if value is None:
                raw.extend(b"\x00\x00\x00")
                continue
            level = max(0.0, min(1.0, value / scale))
            red = int(255 * min(1.0, 2 * level))
            blue = int(255 * min(1.0, 2 * (1 - level)))
            green = int(255 * (1 - abs(2 * level - 1)))
            raw.extend(bytes((red, green, blue)))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, rows, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    picture.write(chunk(b"IEND", b""))
print(f"ir_map: {args.out}, {' and '.join(net for net, _, _ in maps)} left to right, red at {scale * 1000:.1f} mV")
