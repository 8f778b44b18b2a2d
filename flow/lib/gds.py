import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cells", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layer map and reader settings from the kit's technology, with absolute LEF paths
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
if not os.path.isabs(config.map_file):
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)

# cell layouts replace the LEF abstracts
cell_layouts = []
for path in args.cells:
    cells = db.Layout()
    cells.read(path)
    cell_layouts.append(cells)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(args.def_file, options)

missing = []
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"gds: no top cell {args.top}")
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_ghost_cell() or child.bbox().empty():
        missing.append(child.name)
if missing:
    raise SystemExit("gds: cells without a layout: " + " ".join(sorted(missing)))

layout.write(args.out)
print(f"gds: {args.out} with {top.child_instances()} instances")
