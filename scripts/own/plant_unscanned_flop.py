#!/usr/bin/env python3
# =============================================================================
# plant_unscanned_flop.py
# Copy of a lane with one plain flop added
# =============================================================================
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
master = db.findMaster("sg13g2_dfrbpq_1")
if master is None:
    sys.exit("plant_unscanned_flop: sg13g2_dfrbpq_1 is not in the database")

# Placed at the core's corner, since the check reads masters only
flop = odb.dbInst_create(block, master, "planted_flop")
core = block.getCoreArea()
flop.setLocation(core.xMin(), core.yMin())
flop.setPlacementStatus("PLACED")
odb.write_db(db, sys.argv[2])
print(f"planted {flop.getName()} ({master.getName()}) outside the scan chains")
