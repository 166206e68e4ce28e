# Layout of pair.def: two copies of the chain as a block with an inverter between them in one row, wired
# on Metal2 through Via1 onto their Metal1 pins, and top-level labels on Metal1 (8/25).
# usage: python3 tests/cases/kit_lvs/pair.py KIT_CELLS.gds CHAIN.gds OUT.gds
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.read(sys.argv[2])
top = layout.create_cell("pair")
for name, x in (("chain", 0.0), ("sg13g2_inv_1", 5.28), ("chain", 6.72)):
    top.insert(db.DCellInstArray(layout.cell(name).cell_index(), db.DTrans(db.DVector(x, 0.0))))

# The first chain's out to the inverter's A, and the inverter's Y to the second chain's in
via1 = top.shapes(layout.layer(19, 0))
metal2 = top.shapes(layout.layer(10, 0))
for via, across, down in ((2.315, (2.26, 5.85), 5.65), (6.155, (6.1, 7.29), 7.09)):
    via1.insert(db.DBox(via, 2.7, via + 0.19, 2.89))
    metal2.insert(db.DBox(across[0], 2.695, across[1], 2.895))
    metal2.insert(db.DBox(down, 1.585, down + 0.2, 2.895))
    via1.insert(db.DBox(down + 0.005, 1.59, down + 0.195, 1.78))

texts = top.shapes(layout.layer(8, 25))
for name, x, y in (("in", 0.4675, 1.685), ("out", 9.13, 2.5), ("VDD", 6.0, 3.78), ("VSS", 6.0, 0.0)):
    texts.insert(db.DText(name, db.DTrans(db.DVector(x, y))))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(sys.argv[3], options)
