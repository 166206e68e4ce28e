# Writes a small GDS that breaks the kit's metal rules on purpose, for the refusal test of
# checks/kit_drc.sh: a Metal1 strip of 0.10 um (below the minimum width) and two Metal1 squares
# 0.05 um apart (below the minimum spacing). Given the path of a kit SRAM's GDS, it also places that
# SRAM and draws a Metal5 strip of 0.10 um inside its outline, where the SRAM has no Metal5, so the
# check must tell the SRAM's own markers from one of the design's. Layers are the kit's layer table's
# drawing layers: Metal1 is 8/0 and Metal5 is 67/0.
# usage: $PYTHON_EXE tests/cases/kit_drc/bad_metal1.py OUT.gds [KIT_SRAM.gds]
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_metal1")
metal1 = layout.layer(8, 0)
shapes = top.shapes(metal1)
shapes.insert(db.DBox(0.0, 0.0, 0.10, 5.0))   # too narrow
shapes.insert(db.DBox(2.0, 0.0, 3.0, 1.0))
shapes.insert(db.DBox(3.05, 0.0, 4.05, 1.0))  # too close to the square before it

if len(sys.argv) > 2:
    layout.read(sys.argv[2])
    sram = [cell for cell in layout.top_cells() if cell.name != "bad_metal1"][0]
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DVector(20.0, 0.0))))
    middle = sram.dbbox().moved(20.0, 0.0).center()
    x, y = round(middle.x), round(middle.y)
    top.shapes(layout.layer(67, 0)).insert(db.DBox(x, y, x + 0.10, y + 5.0))
layout.write(sys.argv[1])
