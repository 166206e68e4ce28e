# Writes a small GDS that breaks the kit's Metal1 rules on purpose, for the refusal test of
# checks/kit_drc.sh: a strip of 0.10 um (below the minimum width) and two squares 0.05 um apart
# (below the minimum spacing). Metal1 drawing is GDS layer 8, datatype 0 in the kit's layer table.
# usage: $PYTHON_EXE tests/cases/kit_drc/bad_metal1.py OUT.gds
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
layout.write(sys.argv[1])
