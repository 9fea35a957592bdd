# Hand-off GDS against the block's LEF: outline, extent and every pin
# klayout -b -r flow/views_gds.py -rd gds=TSEQ.gds -rd lef=TSEQ.lef
import os
import sys

import pya

failures = []


def fail(item, text):
    failures.append("FAIL %-8s %s" % (item, text))


# Stream layers from the map file the GDS was written with: the pin shapes
# and labels of each metal, and the die area
map_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
pin_layers = {}
label_layers = {}
outline_layer = None
with open(map_file) as file:
    for line in file:
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purpose, layer, datatype = words
        if purpose == "PIN,LEFPIN":
            pin_layers[name] = (int(layer), int(datatype))
        elif name == "NAME" and purpose.endswith("/PIN"):
            label_layers[purpose.split("/")[0]] = (int(layer), int(datatype))
        elif name == "DIEAREA":
            outline_layer = (int(layer), int(datatype))

# Macro, outline and pin rectangles of the LEF
with open(lef) as file:
    tokens = file.read().replace(";", " ; ").split()
macro = None
foreign = None
origin = (0.0, 0.0)
size = None
pins = {}
uses = {}
scope = []
pin = None
layer = None
position = 0
while position < len(tokens):
    word = tokens[position]
    position += 1
    if word == "#":
        continue
    if word == "MACRO":
        macro = tokens[position]
        scope.append("MACRO")
        position += 1
    elif word == "PIN" and scope == ["MACRO"]:
        pin = tokens[position]
        pins[pin] = []
        scope.append("PIN")
        position += 1
    elif word in ("PORT", "OBS") and scope and scope[-1] in ("PIN", "MACRO"):
        scope.append(word)
        layer = None
    elif word == "END":
        if scope and scope[-1] in ("PIN", "MACRO"):
            position += 1
        if scope:
            scope.pop()
    elif scope == ["MACRO"] and word == "FOREIGN":
        foreign = (tokens[position], float(tokens[position + 1]), float(tokens[position + 2]))
    elif scope == ["MACRO"] and word == "ORIGIN":
        origin = (float(tokens[position]), float(tokens[position + 1]))
    elif scope == ["MACRO"] and word == "SIZE":
        size = (float(tokens[position]), float(tokens[position + 2]))
    elif scope == ["MACRO", "PIN"] and word == "USE":
        uses[pin] = tokens[position]
    elif scope[-1:] == ["PORT"] and word == "LAYER":
        layer = tokens[position]
    elif scope[-1:] == ["PORT"] and word == "RECT":
        values = []
        while tokens[position] != ";":
            values.append(tokens[position])
            position += 1
        if values[0] == "MASK":
            values = values[2:]
        pins[pin].append((layer, [float(value) for value in values]))
if macro is None or size is None or foreign is None:
    sys.exit("views: %s holds no macro with a size and a foreign cell" % lef)

layout = pya.Layout()
layout.read(gds)
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != foreign[0]:
    fail("top", "top cells %s, the LEF's foreign cell is %s" % ([cell.name for cell in tops], foreign[0]))
top = tops[0]


# LEF coordinates into the GDS cell's, which starts at the foreign point
def box(values):
    left, bottom, right, top_edge = [int(round(value / dbu)) for value in values]
    shift = pya.Vector(int(round(foreign[1] / dbu)), int(round(foreign[2] / dbu)))
    return pya.Box(left, bottom, right, top_edge).moved(-shift)


def microns(item):
    return str(item.to_dtype(dbu))


def shapes(layer_datatype):
    index = layout.find_layer(*layer_datatype)
    return [] if index is None else list(top.shapes(index).each())


# Outline: the die area box and the extent of everything in the top cell
outline = box([-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]])
die_boxes = [shape.bbox() for shape in shapes(outline_layer)]
if die_boxes != [outline]:
    fail("outline", "die area %s in the GDS, %s in the LEF"
         % (" ".join(microns(item) for item in die_boxes) or "missing", microns(outline)))
if top.bbox() != outline:
    fail("extent", "top cell reaches %s, the LEF outline is %s" % (microns(top.bbox()), microns(outline)))

# Every LEF pin rectangle needs a pin shape on its layer exactly there and a
# label with the pin's name inside it; every pin shape and label in the GDS
# needs a LEF pin
pin_shapes = {}
labels = {}
for name, (layer, datatype) in pin_layers.items():
    pin_shapes[name] = {shape.bbox() for shape in shapes((layer, datatype)) if not shape.is_text()}
for name, layer_datatype in label_layers.items():
    labels[name] = [(shape.text_string, pya.Point(shape.text_pos.x, shape.text_pos.y))
                    for shape in shapes(layer_datatype) if shape.is_text()]

matched_shapes = set()
matched_labels = set()
rectangles = 0
for name, ports in sorted(pins.items()):
    if not ports:
        fail("pin", "%s has no port rectangle in the LEF" % name)
    for layer, values in ports:
        rectangles += 1
        rectangle = box(values)
        if layer not in pin_layers:
            fail("pin", "%s on %s, which the map does not stream" % (name, layer))
            continue
        if rectangle in pin_shapes[layer]:
            matched_shapes.add((layer, rectangle))
        else:
            fail("pin", "%s: no %s pin shape at %s" % (name, layer, microns(rectangle)))
        inside = [index for index, (text, point) in enumerate(labels.get(layer, []))
                  if text == name and rectangle.contains(point)]
        if inside:
            matched_labels.update((layer, index) for index in inside)
        else:
            fail("pin", "%s: no label on %s inside %s" % (name, layer, microns(rectangle)))
for layer, boxes in sorted(pin_shapes.items()):
    for item in sorted(boxes - {rectangle for key, rectangle in matched_shapes if key == layer},
                       key=lambda item: (item.left, item.bottom)):
        fail("shape", "%s pin shape at %s belongs to no LEF pin" % (layer, microns(item)))
for layer, texts in sorted(labels.items()):
    for index, (text, point) in enumerate(texts):
        if (layer, index) not in matched_labels:
            fail("label", "%s on %s at %s belongs to no LEF pin there" % (text, layer, point.to_dtype(dbu)))

signal = sum(1 for name in pins if uses.get(name) not in ("POWER", "GROUND"))
supply = len(pins) - signal
shape_count = sum(len(boxes) for boxes in pin_shapes.values())
label_count = sum(len(texts) for texts in labels.values())
print("views: gds top %s, lef macro %s, outline %s um, origin %s, foreign point %s"
      % (top.name, macro, " x ".join("%g" % value for value in size), "%g %g" % origin, "%g %g" % foreign[1:]))
print("views: lef %d pins (%d signal, %d supply), %d rectangles; gds %d pin shapes, %d labels; %d shapes and %d labels matched"
      % (len(pins), signal, supply, rectangles, shape_count, label_count, len(matched_shapes), len(matched_labels)))
for failure in failures:
    print(failure)
if failures:
    sys.exit(1)
print("PASS gds: outline, extent and %d pin rectangles" % rectangles)
