#!/usr/bin/env python3
# Current density of each supply segment against the technology LEF's DCCURRENTDENSITY
import argparse
import csv
import os
import sys
from collections import defaultdict

BUCKET_UM = 50.0


class Unreadable(Exception):
    pass


def lef_statements(path):
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0].strip()
            if line:
                yield line.split()


# Layers in order with their minimum width and current limit, and the cuts of the LEF's own vias
def read_tech_lef(path):
    layers = []
    limits = {}
    min_width = {}
    via_cuts = {}
    layer = None
    via = None
    via_layer = None
    skipped = None
    for words in lef_statements(path):
        if skipped is not None:
            if words[0] == "END" and words[1:2] == [skipped]:
                skipped = None
        elif layer is None and via is None and words[0].upper() in ("PROPERTYDEFINITIONS", "VIARULE", "SITE",
                                                                     "MACRO", "NONDEFAULTRULE", "SPACING", "UNITS"):
            skipped = words[0] if len(words) == 1 else words[1]
        elif words[0] == "LAYER" and via is None and layer is None:
            layer = words[1]
            layers.append([layer, None])
        elif layer is not None:
            if words[0] == "END" and words[1:2] == [layer]:
                layer = None
            elif words[0] == "TYPE":
                layers[-1][1] = words[1].rstrip(";")
            elif words[0] == "WIDTH" and len(words) == 3:
                min_width[layer] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or len(words) != 4 or words[3] != ";":
                    raise Unreadable(f"{path}: DCCURRENTDENSITY of {layer} is not a single average value")
                limits[layer] = float(words[2])
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
        elif via is not None:
            if words[0] == "END" and words[1:2] == [via]:
                via = None
            elif words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT" and via_layer in {name for name, kind in layers if kind == "CUT"}:
                count = via_cuts.get(via, (via_layer, 0))[1]
                via_cuts[via] = (via_layer, count + 1)
    if not limits:
        raise Unreadable(f"{path}: no DCCURRENTDENSITY")
    return layers, limits, min_width, via_cuts


def def_tokens(path, section, required=True):
    found = False
    with open(path) as source:
        for line in source:
            if not found:
                if line.startswith(section + " "):
                    found = True
                continue
            if line.startswith("END " + section):
                return
            for token in line.split():
                yield token
    if found or required:
        raise Unreadable(f"{path}: no {section} section" if not found else f"{path}: {section} does not end")


def read_units(path):
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                break
    raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")


# Vias of the DEF: cut count from ROWCOL or from rectangles on the cut layer
def read_def_vias(path, cut_layers):
    cuts = {}
    tokens = list(def_tokens(path, "VIAS", required=False))
    position = 0
    while position < len(tokens):
        if tokens[position] != "-":
            raise Unreadable(f"{path}: VIAS holds '{tokens[position]}' where a via starts")
        end = tokens.index(";", position)
        words = tokens[position + 2:end]
        name = tokens[position + 1]
        if "VIARULE" in words and "LAYERS" in words:
            count = 1
            if "ROWCOL" in words:
                index = words.index("ROWCOL")
                count = int(words[index + 1]) * int(words[index + 2])
            cut_layer = words[words.index("LAYERS") + 2]
        else:
            cut_rectangles = [words[index + 1] for index, word in enumerate(words)
                              if word == "RECT" and words[index + 1] in cut_layers]
            count = len(cut_rectangles)
            cut_layer = cut_rectangles[0] if cut_rectangles else None
        if count == 0 or cut_layer not in cut_layers:
            raise Unreadable(f"{path}: via {name} has no cut that the script can count")
        cuts[name] = (cut_layer, count)
        position = end + 1
    return cuts


class SupplyShapes:
    def __init__(self, units):
        self.units = units
        self.rectangles = defaultdict(lambda: defaultdict(list))
        self.vias = {}

    def add_rectangle(self, net, layer, x0, y0, x1, y1):
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        width = min(box[2] - box[0], box[3] - box[1])
        size = BUCKET_UM * self.units
        for ix in range(int(box[0] // size), int(box[2] // size) + 1):
            for iy in range(int(box[1] // size), int(box[3] // size) + 1):
                self.rectangles[(net, layer)][(ix, iy)].append(box + (width,))

    def add_path(self, net, layer, width, start, end):
        half = width / 2
        if start[1] == end[1]:
            self.add_rectangle(net, layer, min(start[0], end[0]) - half, start[1] - half,
                               max(start[0], end[0]) + half, start[1] + half)
        elif start[0] == end[0]:
            self.add_rectangle(net, layer, start[0] - half, min(start[1], end[1]) - half,
                               start[0] + half, max(start[1], end[1]) + half)
        else:
            raise Unreadable(f"{net}: a diagonal special wire on {layer}")

    # Narrowest shape that holds both ends, or None
    def width_at(self, net, layer, start, end):
        size = BUCKET_UM * self.units
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        bucket = self.rectangles[(net, layer)].get((int(middle[0] // size), int(middle[1] // size)), [])
        widths = [box[4] for box in bucket
                  if all(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for point in (start, end))]
        return min(widths) if widths else None


def read_special_nets(path, units, via_cuts, fill_shapes):
    shapes = SupplyShapes(units)
    tokens = def_tokens(path, "SPECIALNETS")
    net = None
    layer = None
    width = 0
    shape = None
    last = None
    statement = []
    for token in tokens:
        statement.append(token)
        if token != ";":
            continue
        words = statement
        statement = []
        if words[0] != "-":
            raise Unreadable(f"{path}: SPECIALNETS holds '{words[0]}' where a net starts")
        net = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words) - 1:
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") or word == "NEW":
                index += 1 if word == "NEW" else 2
                if words[index - 1] == "SHIELD":
                    index += 1
                layer = words[index]
                width = int(words[index + 1])
                shape = None
                last = None
                index += 2
                while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[index + 1] == "SHAPE":
                        shape = words[index + 2]
                    index += 3
                while words[index] not in ("+", "NEW", ";"):
                    if words[index] == "(":
                        close = words.index(")", index)
                        values = words[index + 1:close]
                        if len(values) not in (2, 3):
                            raise Unreadable(f"{path}: a point of {net} with {len(values)} values")
                        point = tuple(int(value) if value != "*" else last[axis]
                                      for axis, value in enumerate(values[:2]))
                        if last is not None and width > 0 and (shape not in fill_shapes):
                            shapes.add_path(net, layer, width, last, point)
                        last = point
                        index = close + 1
                    elif words[index] == "MASK":
                        index += 2
                    elif words[index] == "DO":
                        raise Unreadable(f"{path}: a via array (DO ... BY) on {net}, which the script does not expand")
                    else:
                        name = words[index]
                        if name not in via_cuts or last is None:
                            raise Unreadable(f"{path}: via {name} of {net} is neither in VIAS nor in the LEF")
                        cut_layer, count = via_cuts[name]
                        shapes.vias[(net, cut_layer, last)] = count
                        index += 1
            elif word == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                values = words[index + 3:index + 11]
                if values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                    raise Unreadable(f"{path}: a RECT of {net} that the script cannot read")
                shapes.add_rectangle(net, layer, int(values[1]), int(values[2]), int(values[5]), int(values[6]))
                index += 11
            elif word == "+" and words[index + 1] in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: + {words[index + 1]} on {net}, which the script does not read")
            elif word == "+":
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise Unreadable(f"{path}: '{word}' in {net} where a wire or attribute starts")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="layout", required=True, help="the level's routed DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the static drop analysis")
    options = parser.parse_args()

    try:
        layers, limits, min_width, lef_via_cuts = read_tech_lef(options.lef)
        cut_layers = {name for name, kind in layers if kind == "CUT"}
        order = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
        units = read_units(options.layout)
        via_cuts = dict(lef_via_cuts)
        via_cuts.update(read_def_vias(options.layout, cut_layers))
        shapes = read_special_nets(options.layout, units, via_cuts, {"DRCFILL"})
    except (OSError, Unreadable, ValueError, IndexError, StopIteration) as error:
        print(f"current density {options.level}: FAIL inputs: {error}")
        return 1

    failures = 0
    for path in options.currents:
        net = os.path.basename(path).split(".")[0]
        try:
            worst, counts, assumed = check_net(path, net, shapes, units, order, limits, min_width)
        except (OSError, Unreadable, ValueError, IndexError, csv.Error) as error:
            print(f"current density {options.level}: FAIL {net}: {error}")
            failures += 1
            continue
        for layer in sorted(worst, key=order.index):
            ratio, density, where = worst[layer]
            unit = "mA per cut" if layer in cut_layers else "mA/um"
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            failures += verdict == "FAIL"
            note = ""
            if assumed[layer]:
                note = f", {assumed[layer]} on the layer's {'single cut' if layer in cut_layers else 'minimum width'}"
            print(f"current density {options.level}: {verdict} {net} {layer}: worst {density:.4g} {unit} "
                  f"against {limits[layer]:g} ({100 * ratio:.2f}%) at {where}, {counts[layer]} segments{note}")
    if failures:
        print(f"current density {options.level}: {failures} items over their limit or unread")
        return 1
    print(f"current density {options.level}: every segment within the technology LEF's limits")
    return 0


def check_net(path, net, shapes, units, order, limits, min_width):
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    worst = {}
    counts = defaultdict(int)
    assumed = defaultdict(int)
    with open(path, newline="") as source:
        rows = csv.reader(source)
        if next(rows, None) != header:
            raise Unreadable(f"{path}: the header is not {','.join(header)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise Unreadable(f"{path} line {number}: {len(row)} fields")
            start_layer, end_layer = row[0], row[3]
            start = (round(float(row[1]) * units), round(float(row[2]) * units))
            end = (round(float(row[4]) * units), round(float(row[5]) * units))
            milliamps = abs(float(row[6])) * 1e3
            if start_layer not in order or end_layer not in order:
                raise Unreadable(f"{path} line {number}: layer {start_layer} or {end_layer} is not in the LEF")

            # Wire: current over the width of the narrowest shape that holds it
            if start_layer == end_layer:
                layer = start_layer
                width = shapes.width_at(net, layer, start, end)
                if width is None:
                    width = min_width[layer] * units
                    assumed[layer] += 1
                density = milliamps / (width / units)

            # Via: current over its cuts
            else:
                low, high = sorted((order.index(start_layer), order.index(end_layer)))
                if high - low != 2:
                    raise Unreadable(f"{path} line {number}: {start_layer} to {end_layer} is not one cut layer")
                layer = order[low + 1]
                cuts = shapes.vias.get((net, layer, end), shapes.vias.get((net, layer, start)))
                if cuts is None:
                    cuts = 1
                    assumed[layer] += 1
                density = milliamps / cuts

            if layer not in limits:
                raise Unreadable(f"{path} line {number}: {layer} has no DCCURRENTDENSITY")
            counts[layer] += 1
            ratio = density / limits[layer]
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, density, f"({row[1]}, {row[2]})")
    if not counts:
        raise Unreadable(f"{path}: no segments")
    return worst, counts, assumed


if __name__ == "__main__":
    sys.exit(main())
