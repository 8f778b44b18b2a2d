#!/usr/bin/env python3
"""Cuts a window out of a GDS into a GDS of its own, for a DRC deck run on one place of a large layout.

usage: gds_window.py --gds IN.gds --top TOP --box X0 Y0 X1 Y1 --out OUT.gds   (box in um)

The window keeps the cells' hierarchy, cut at the box, under a top cell named TOP_window. It needs
KLayout's Python module (klayout.db).
"""

import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("gds_window: KLayout's Python module (klayout.db) is not found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_window: {args.gds} has no cell {args.top}")
    box = db.DBox(*args.box).to_itype(layout.dbu)
    if box.empty() or box.width() == 0 or box.height() == 0:
        sys.exit("gds_window: the box is empty")
    window = layout.cell(layout.clip(top.cell_index(), box))
    window.name = f"{args.top}_window"
    options = db.SaveLayoutOptions()
    options.add_cell(window.cell_index())
    layout.write(args.out, options)
    print(f"gds_window: {window.name} of {box.to_dtype(layout.dbu)} um written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
