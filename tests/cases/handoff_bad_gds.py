#!/usr/bin/env python3
"""Write a merged top that the GDS check must refuse: handoff_bad_gds.py OUT"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
metal = layout.layer(19, 0)
top = layout.create_cell("culiacan_mf")
bank = layout.create_cell("mf_bank")
seq = layout.create_cell("mf_seq")
seq.shapes(metal).insert(db.Box(0, 0, 1000, 1000))
sensor = layout.create_cell("mf_sensor")
spare = layout.create_cell("mf_spare")

# An empty partition, and an empty cell that the chip does not fill
for index, cell in enumerate([bank, seq, sensor, spare]):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(index * 2000, 0)))
layout.write(sys.argv[1])
