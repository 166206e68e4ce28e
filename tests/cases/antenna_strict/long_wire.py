# Two of the kit's inverters 300 um apart, the first driving the second's input over a long Metal2 wire.
# With --hop the wire reaches the driver only through a short Metal3 bridge, so the receiving gate sees
# 120 um2 of Metal2 before any diffusion joins its net. The kit's deck passes both layouts; the strict
# one must refuse the second at Metal2. Layers: Via1 19/0, Metal2 10/0, Via2 29/0, Metal3 30/0.
# usage: python3 tests/cases/antenna_strict/long_wire.py KIT_CELLS.gds OUT.gds [--hop]
import sys
import klayout.db as db

cells, path = sys.argv[1], sys.argv[2]
hop = "--hop" in sys.argv[3:]

layout = db.Layout()
layout.read(cells)
top = layout.create_cell("long_wire")
inverter = layout.cell("sg13g2_inv_1")
receiver_x = 300.0
for x in (0.0, receiver_x):
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(x, 0.0))))

# Via1 on the driver's Y and the receiver's A
via1 = top.shapes(layout.layer(19, 0))
metal2 = top.shapes(layout.layer(10, 0))
for x in (0.875, receiver_x + 0.3725):
    via1.insert(db.DBox(x, 1.59, x + 0.19, 1.78))

if hop:
    metal2.insert(db.DBox(0.82, 1.585, 1.35, 1.785))
    metal2.insert(db.DBox(2.15, 1.485, receiver_x + 0.6175, 1.885))
    via2 = top.shapes(layout.layer(29, 0))
    for x in (1.11, 2.2):
        via2.insert(db.DBox(x, 1.59, x + 0.19, 1.78))
    top.shapes(layout.layer(30, 0)).insert(db.DBox(1.05, 1.5, 2.45, 1.87))
else:
    metal2.insert(db.DBox(0.82, 1.485, receiver_x + 0.6175, 1.885))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(path, options)
