# =============================================================================
# gds.py
# DEF to GDS with the cells' own layouts
# =============================================================================
# Run as: klayout -zz -r flow/chip/gds.py -rd def_file=... -rd top=...
#   -rd lef_files="..." -rd gds_files="..." -rd output=... [-rd seal_file=...]
import os
import re
import sys

import pya

settings = {name: globals().get(name, "") for name in
            ("def_file", "top", "lef_files", "gds_files", "output", "seal_file", "map_file", "tech_file")}
errors = []
for name in ("def_file", "top", "lef_files", "gds_files", "output", "map_file", "tech_file"):
    if not settings[name]:
        errors.append(f"-rd {name} is not given")
inputs = [settings["def_file"], settings["map_file"], settings["tech_file"]]
inputs += settings["lef_files"].split() + settings["gds_files"].split()
if settings["seal_file"]:
    inputs.append(settings["seal_file"])
for path in inputs:
    if path and not os.path.exists(path):
        errors.append(f"{path} is missing")
if errors:
    for error in errors:
        print("error:", error)
    sys.exit(1)

# -----------------------------------------------------------------------------
# DEF with absolute LEF paths
# -----------------------------------------------------------------------------
# The technology file's LEF paths would count from the DEF's folder, and a
# missing LEF only warns and drops the vias, so every path is given here.
technology = pya.Technology()
technology.load(settings["tech_file"])
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(settings["map_file"])
options.lefdef_config.lef_files = [os.path.abspath(path) for path in settings["lef_files"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["def_file"], options)
top_index = layout.cell(settings["top"]).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# A block's GDS repeats the kit cells that it uses. The first copy read is
# kept, so no shape is drawn twice.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in settings["gds_files"].split():
    layout.read(path, gds_options)

# -----------------------------------------------------------------------------
# Top cell only, every cell filled
# -----------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(settings["top"])
top.copy_tree(layout.cell(settings["top"]))

# The kit's SRAM layouts hold some bit-cell frames empty.
empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()
         and not re.match(r"RM_IHPSG13_1P_BITKIT_16x2_", cell.name)]
if empty:
    print(f"error: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")
    sys.exit(1)

if settings["seal_file"]:
    merged.read(settings["seal_file"])
    for cell in merged.top_cells():
        if cell.cell_index() != top.cell_index():
            top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))

merged.write(settings["output"])
print(f"wrote {settings['output']} with {merged.cells()} cells")
