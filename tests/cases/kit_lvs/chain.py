# Layout of chain.def from the kit's cells: two inverters, an antenna diode and a fill cell in one row, the
# middle net on Metal2 through Via1 onto their Metal1 pins, and pins (8/2) and labels (8/25) on Metal1.
# With --cut the Metal2 wire stops short of the second inverter, which opens the middle net.
# usage: python3 tests/cases/kit_lvs/chain.py KIT_CELLS.gds OUT.gds [--cut]
import sys
import klayout.db as db

cells, path = sys.argv[1], sys.argv[2]
cut = "--cut" in sys.argv[3:]

layout = db.Layout()
layout.read(cells)
top = layout.create_cell("chain")
for name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_inv_1", 1.44), ("sg13g2_antennanp", 2.88), ("sg13g2_fill_2", 4.32)):
    master = layout.cell(name)
    top.insert(db.DCellInstArray(master.cell_index(), db.DTrans(db.DVector(x, 0.0))))

# Via1 on the first inverter's Y, the second inverter's A and the diode's A
via1 = top.shapes(layout.layer(19, 0))
metal2 = top.shapes(layout.layer(10, 0))
for x in (0.875, 1.8125, 3.2875):
    via1.insert(db.DBox(x, 1.59, x + 0.19, 1.78))
if cut:
    metal2.insert(db.DBox(0.82, 1.585, 1.12, 1.785))
    metal2.insert(db.DBox(1.76, 1.585, 3.53, 1.785))
else:
    metal2.insert(db.DBox(0.82, 1.585, 3.53, 1.785))

# Pins as in chain.lef, for the chain's use as a block
pins = top.shapes(layout.layer(8, 2))
for box in (db.DBox(0.31, 1.52, 0.625, 1.85), db.DBox(2.295, 0.61, 2.525, 3.175),
            db.DBox(0.0, 3.56, 5.28, 4.0), db.DBox(0.0, -0.22, 5.28, 0.22)):
    pins.insert(box)
texts = top.shapes(layout.layer(8, 25))
for name, x, y in (("in", 0.4675, 1.685), ("out", 2.41, 2.5), ("VDD", 2.16, 3.78), ("VSS", 2.16, 0.0)):
    texts.insert(db.DText(name, db.DTrans(db.DVector(x, y))))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(path, options)
