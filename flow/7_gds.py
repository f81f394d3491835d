import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# DESIGN FROM THE DEF
# The technology's reader options carry the layer map from LEF and DEF names to GDS layers.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# The cells from LEF hold abstracts only, so they are emptied for the layouts to come. Vias stay.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        placed.add(cell.name)

# CELL LAYOUTS
for path in args.cells:
    layout.read(path)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = sorted(name for name in placed if layout.cell(name).is_empty())
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
for name in empty:
    print(f"gds: {name} stays empty, as a black box")

layout.write(args.output)
print(f"gds: {args.output} with top cell {top.name} and {len(placed)} cells")
