# =============================================================================
# layout_picture.py
# PNG picture of a placed or routed DEF
# =============================================================================
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--highlight", help="change list whose 'added' instances are drawn in red, at least 12 um wide")
args = parser.parse_args()

# Instances to mark, from the change list of an ECO stage: lines of
# "added NAME MASTER".
marked = set()
if args.highlight:
    with open(args.highlight) as handle:
        marked = {line.split()[1] for line in handle if line.startswith("added ") and len(line.split()) >= 3}
    if not marked:
        sys.exit(f"no added instance in {args.highlight}")
MARK_UM = 12.0

# -----------------------------------------------------------------------------
# Macro sizes from the LEFs
# -----------------------------------------------------------------------------
sizes = {}
for lef in args.lef:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# -----------------------------------------------------------------------------
# Die and placed components from the DEF
# -----------------------------------------------------------------------------
units = None
die = None
components = []
missing = set()
with open(args.def_file) as handle:
    text = handle.read()
header = text.split("COMPONENTS", 1)[0]
body = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0] if "COMPONENTS" in text else ""
for statement in (header + ";" + body).replace("\n", " ").split(";"):
    words = statement.split()
    if not words:
        continue
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    elif words[0] == "-" and ("PLACED" in words or "FIXED" in words) and "(" in words and len(words) > 2:
        master = words[2]
        if master not in sizes:
            missing.add(master)
            continue
        where = words.index("(")
        x = float(words[where + 1])
        y = float(words[where + 2])
        orient = words[where + 4]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = words[1].replace("\\", "")
        components.append((master, x / units, y / units, width, height, name))
if units is None or die is None:
    sys.exit(f"no UNITS or DIEAREA in {args.def_file}")
if missing:
    sys.exit("no LEF size for " + " ".join(sorted(missing)))

# -----------------------------------------------------------------------------
# Instance boxes by kind
# -----------------------------------------------------------------------------
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
kinds = {
    "die":    (picture.layer(1, 0), "#000000", 0),
    "cells":  (picture.layer(2, 0), "#7fb3d5", 1),
    "macros": (picture.layer(3, 0), "#e59866", 1),
    "blocks": (picture.layer(4, 0), "#58d68d", 1),
    "marked": (picture.layer(5, 0), "#e01010", 1),
}
canvas.shapes(kinds["die"][0]).insert(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
counts = {"cells": 0, "macros": 0, "blocks": 0, "marked": 0}
for master, x, y, width, height, name in components:
    if name in marked:
        counts["marked"] += 1
        grow_x, grow_y = max(0.0, MARK_UM - width) / 2, max(0.0, MARK_UM - height) / 2
        canvas.shapes(kinds["marked"][0]).insert(db.DBox(x - grow_x, y - grow_y, x + width + grow_x, y + height + grow_y))
    if master.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "macros"
    elif master.startswith("sg13g2_"):
        kind = "cells"
    else:
        kind = "blocks"
    counts[kind] += 1
    canvas.shapes(kinds[kind][0]).insert(db.DBox(x, y, x + width, y + height))
top = canvas

# -----------------------------------------------------------------------------
# Render
# -----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for kind, (layer, color, filled) in kinds.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0"
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = max(200, int(args.width * box.height() / max(box.width(), 1e-9)))
view.save_image(args.png_file, args.width, height)
print(f"{args.png_file}: {args.width} x {height} px, {box.width():.1f} x {box.height():.1f} um, "
      f"{counts['cells']} cells, {counts['macros']} macros and pads, {counts['blocks']} blocks")
if not os.path.getsize(args.png_file):
    sys.exit("empty picture")
if args.highlight:
    print(f"{counts['marked']} of {len(marked)} listed instances marked")
    if counts["marked"] != len(marked):
        sys.exit("listed instances missing from the picture: " + " ".join(sorted(marked - {c[5] for c in components})))
