#!/usr/bin/env python3
# =============================================================================
# plant_lane_shape.py
# Copy of the lane GDS with one Metal2 shape moved
# =============================================================================
import sys

import klayout.db as db

source, output = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
cell = layout.cell("demod_lane")
metal2 = layout.find_layer(10, 0)
if cell is None or metal2 is None:
    sys.exit(f"{source} has no demod_lane cell with Metal2 shapes")

# 5 nm east, one step of the drawing grid
shape = next(cell.shapes(metal2).each())
before = str(shape)
shape.transform(db.Trans(db.Vector(round(0.005 / layout.dbu), 0)))
layout.write(output)
print(f"moved the Metal2 shape {before} to {shape}")
