#!/usr/bin/env python3
# =============================================================================
# stream_gds.py
# Routed DEF to GDS with the kit's cell layouts
# =============================================================================
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
parser.add_argument("--map", required=True, help="DEF layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
args = parser.parse_args()

# -----------------------------------------------------------------------------
# DEF with every LEF named
# -----------------------------------------------------------------------------
# The technology would read the LEFs that lie beside the DEF, which silently
# drops the vias of a DEF written elsewhere. Every LEF is given by its full
# path instead.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = str(Path(args.map).resolve())
config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file} holds no cell {args.top}")

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# Cells made from LEF abstracts are emptied, so that the GDS read next fills
# them. Vias and DEF fill stay, as the DEF drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))

# -----------------------------------------------------------------------------
# Completeness
# -----------------------------------------------------------------------------
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not (allowed and allowed.match(cell.name))]
orphans = [cell.name for cell in result.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
if empty:
    sys.exit(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
if orphans:
    sys.exit(f"{len(orphans)} cells are placed nowhere: {' '.join(sorted(orphans)[:10])}")

result.write(args.gds_file)
box = result.cell(args.top).dbbox()
print(f"{args.gds_file}: {args.top}, {box.width():.2f} x {box.height():.2f} um, {result.cells()} cells")
