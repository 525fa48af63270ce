# ----------------------------------------------------------------------
# gds_top.py: stream the routed top with its macro layouts
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Check the inputs first, because a missing macro layout would leave an
# empty cell in the stream with no more than a warning.
missing = [path for path in [options.def_file, options.tech, options.map, *options.lef, *options.gds]
           if not os.path.isfile(path)]
if missing:
    sys.exit("gds_top: missing input: " + ", ".join(missing))

# Name the LEFs by absolute path, because the technology's empty list
# would be taken relative to the DEF's folder and the vias would go
# missing silently.
technology = db.Technology()
technology.load(options.tech)
load = technology.load_layout_options
load.lefdef_config.map_file = os.path.abspath(options.map)
load.lefdef_config.lef_files = [os.path.abspath(path) for path in options.lef]
load.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(options.def_file, load)
top = layout.cell(options.top)
if top is None:
    sys.exit(f"gds_top: {options.def_file} has no cell {options.top}")

# LEF macro cells as ghost cells
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True

# Cells filled by an earlier stream (the standard cells inside the
# partition) keep their first content.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in options.gds:
    layout.read(path, merge)

# Top and its tree only
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(options.top)
result_top.copy_tree(top)

allowed = re.compile(options.allow_empty) if options.allow_empty else None
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not (allowed and allowed.match(cell.name))]
if empty:
    sys.exit(f"gds_top: {len(empty)} cells without layout, first {empty[:10]}")

result.write(options.out)
print(f"gds_top: {options.out} written, {result.cells()} cells")
