# =============================================================================
# picture.py
# PNG picture of the routed chip's GDS
# =============================================================================
# Run as: python3 flow/chip/picture.py IN.gds TOP OUT.png [X1 Y1 X2 Y2]
# The optional window, in um, draws that part of the chip alone.
import sys

import klayout.db as db
import klayout.lay as lay

in_file, top_name, png_file = sys.argv[1:4]
window = [float(value) for value in sys.argv[4:8]]
if len(sys.argv) not in (4, 8):
    sys.exit("usage: picture.py IN.gds TOP OUT.png [X1 Y1 X2 Y2]")
width = 1200

# Drawn metal and the seal ring only, top layers last, so that fill and
# device layers do not hide the wiring.
layers = [
    ("Metal2",    10,  "#1f77b4"),
    ("Metal3",    30,  "#2ca02c"),
    ("Metal4",    50,  "#9467bd"),
    ("Metal5",    67,  "#8c564b"),
    ("TopMetal1", 126, "#ff7f0e"),
    ("TopMetal2", 134, "#d62728"),
    ("EdgeSeal",  39,  "#000000"),
]

layout = db.Layout()
layout.read(in_file)
top = layout.cell(top_name)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(in_file, False)
view.clear_layers()
for name, number, color in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = 5
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
if window:
    view.zoom_box(db.DBox(*window))
    drawn = db.DBox(*window)
else:
    view.zoom_fit()
    drawn = top.dbbox()
view.save_image(png_file, width, width)
print(f"{png_file}: {width} x {width} px, {drawn.width():.1f} x {drawn.height():.1f} um")
