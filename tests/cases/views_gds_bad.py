"""A bad hand-off GDS: the block too small, a stray top cell, a drawn SRAM and a register file missing."""
import sys

import klayout.db as db

design, path = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
metal = layout.layer(19, 0)
top = layout.create_cell(design)
top.shapes(metal).insert(db.DBox(0, 0, 100, 50))
layout.create_cell("stray")
sram = layout.create_cell("fakeram_256x64")
sram.shapes(metal).insert(db.DBox(0, 0, 10, 10))
top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(20, 20)))
regfile = layout.create_cell("fakeregfile_128x64")
top.insert(db.DCellInstArray(regfile.cell_index(), db.DTrans(40, 20)))
layout.write(path)
