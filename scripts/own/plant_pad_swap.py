#!/usr/bin/env python3
# =============================================================================
# plant_pad_swap.py
# Copy of a chip with two pads swapped
# =============================================================================
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
pads = [block.findInst(name) for name in ("pad_adc_clk", "pad_lock_0")]
if None in pads:
    sys.exit("plant_pad_swap: pad_adc_clk or pad_lock_0 is not in the database")

# Both cells are 80 x 180 um and take each other's slots. A FIRM pad cannot
# be turned, and each is released for the move and fixed again.
places = [(pad.getLocation(), pad.getOrient(), pad.getPlacementStatus()) for pad in pads]
for pad, (location, orient, status) in zip(pads, reversed(places)):
    pad.setPlacementStatus("PLACED")
    pad.setOrient(orient)
    pad.setLocation(*location)
    pad.setPlacementStatus(status)
odb.write_db(db, sys.argv[2])
print("swapped " + " and ".join(f"{pad.getName()} (now at {pad.getBBox().xMin()}, {pad.getBBox().yMin()})" for pad in pads))
