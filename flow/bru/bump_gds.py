# ============================================================================
# bump_gds.py  Layout of the supply bump cells
# ============================================================================

import sys

import klayout.db as db

# The bump cells are drawn in bru_bump.lef only; their GDS holds the same
# 16 um pad on M9 (layer 90/0), with a pin shape (90/251) and a label
# (90/2) of the rail, so that the merged GDS carries the pads.
layout = db.Layout()
layout.dbu = 0.00025
pad = db.Box(0, 0, int(16.0 / layout.dbu), int(16.0 / layout.dbu))
metal = layout.layer(90, 0)
pin = layout.layer(90, 251)
label = layout.layer(90, 2)

for rail in ("VDD", "VSS"):
    cell = layout.create_cell(f"bru_bump_{rail.lower()}")
    cell.shapes(metal).insert(pad)
    cell.shapes(pin).insert(pad)
    cell.shapes(label).insert(db.Text(rail, db.Trans(pad.center())))

layout.write(sys.argv[1])
