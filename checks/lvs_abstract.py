# Black box of a hardened block in a level's GDS for the kit's LVS runner: the block's cell keeps only
# its pin shapes, drawn on their metal layers, and each shape gets the label of the LEF pin it lies in.
# The GDS labels only one TopMetal1 stripe of each supply, so the LEF names the other stripes.
# usage: python3 checks/lvs_abstract.py GDS OUT.gds CELL LEF
import sys
import klayout.db as db

source, target, name, lef = sys.argv[1:5]
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

# Pin rectangles of the LEF
rectangles = []
pin = None
layer = None
for line in open(lef):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:2] == ["END", pin]:
        pin = None
    elif pin and words[:1] == ["LAYER"]:
        layer = metals.get(words[1])
    elif pin and layer and words[:1] == ["RECT"]:
        rectangles.append((layer, db.DBox(*map(float, words[1:5])), pin))

layout = db.Layout()
layout.read(source)
cell = layout.cell(name)
if cell is None:
    sys.exit(f"FAIL: no cell {name} in {source}")

# Pin shapes and labels of the block's cell
shapes = []
labels = []
for number in metals.values():
    pin_layer = layout.find_layer(number, 2)
    if pin_layer is not None:
        shapes += [(number, shape.dpolygon) for shape in cell.shapes(pin_layer).each()]
    text_layer = layout.find_layer(number, 25)
    if text_layer is not None:
        labels += [(number, shape.dtext) for shape in cell.shapes(text_layer).each() if shape.is_text()]

cell.prune_subcells()
cell.clear_insts()
cell.clear_shapes()
named = 0
failed = []
for number, polygon in shapes:
    box = polygon.bbox()
    names = {pin for layer, rectangle, pin in rectangles if layer == number and rectangle.contains(box.center())}
    drawn = {text.string for layer, text in labels if layer == number and polygon.inside(text.position())}
    if len(names) != 1 or not drawn <= names:
        failed.append(f"pin shape {box} on layer {number}: LEF pins {sorted(names)}, GDS labels {sorted(drawn)}")
        continue
    for datatype in (0, 2):
        cell.shapes(layout.layer(number, datatype)).insert(polygon)
    cell.shapes(layout.layer(number, 25)).insert(db.DText(names.pop(), db.DTrans(box.center())))
    named += 1 - len(drawn)

for reason in failed:
    print("FAIL: " + reason)
if failed or not shapes:
    sys.exit(f"FAIL: {len(failed)} of {len(shapes)} pin shapes of {name} not named")
layout.write(target)
print(f"abstract {name}: {len(shapes)} pin shapes, {named} of them named from the LEF")
