#!/usr/bin/env python3
"""Print the per-unit synthesis table from the folders of units synthesized alone."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import summary  # noqa: E402


def worst_slack(results):
    with open(results) as text:
        for line in text:
            if line.startswith("worst slack"):
                return line.split()[-1]
    raise SystemExit(f"unit_area: no worst slack in {results}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    header = ["unit", "cells", "without buffers", "registers", "area (um2)", "with scan flops (um2)", "worst slack (ns)"]
    rows = []
    for folder in args.folders:
        unit = os.path.basename(os.path.normpath(folder))
        figures = summary(os.path.join(folder, unit + ".v"))
        rows.append([
            unit,
            f"{figures['cells']:,}",
            f"{figures['cells_without_buffers']:,}",
            f"{figures['registers']:,}",
            f"{figures['cell_area_um2']:,.0f}",
            f"{figures['scan_area_um2']:,.0f}",
            worst_slack(os.path.join(folder, "results.txt")),
        ])

    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    sys.exit(main())
