# Mask layers that an ECO changed, from two GDS files of one design. The top
# cell's own shapes and its instances are compared first; inside the box
# around everything that differs, each layer is then compared flat, as the
# mask sees it.
# klayout -b -r flow/eco_layers.py -rd before=A.gds -rd after=B.gds -rd out=LAYERS.txt
import sys
import pya


def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
tops = [layout.top_cell() for layout in layouts]
if tops[0].name != tops[1].name:
    fail("eco_layers: the top cells differ")
if layouts[0].dbu != layouts[1].dbu:
    fail("eco_layers: the database units differ")

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))


def index_of(side, key):
    return layouts[side].find_layer(key[0], key[1])


# Top-cell shapes and instances that only one file holds
window = pya.Box()
for key in keys:
    regions = []
    for side in (0, 1):
        index = index_of(side, key)
        regions.append(pya.Region() if index is None else pya.Region(tops[side].shapes(index)))
    window += (regions[0] ^ regions[1]).bbox()
placed = []
for top in tops:
    instances = {}
    for instance in top.each_inst():
        signature = (instance.cell.name, str(instance.cplx_trans))
        instances.setdefault(signature, []).append(instance.bbox())
    placed.append(instances)
cells_differ = 0
for side in (0, 1):
    for signature, boxes in placed[side].items():
        extra = len(boxes) - len(placed[1 - side].get(signature, []))
        for box in boxes[:max(extra, 0)]:
            window += box
            if not signature[0].startswith("VIA"):
                cells_differ += 1

# Each layer flat inside the window
lines = []
changed = 0
if not window.empty():
    window = window.enlarged(pya.Vector(1000, 1000))
for key in sorted(keys):
    regions = []
    for side in (0, 1):
        index = index_of(side, key)
        region = pya.Region()
        if index is not None and not window.empty():
            region = pya.Region(tops[side].begin_shapes_rec_overlapping(index, window)) & pya.Region(window)
        regions.append(region)
    difference = regions[0] ^ regions[1]
    status = "same" if difference.is_empty() else "changed"
    changed += status == "changed"
    lines.append("%d/%d %s %.3f um2 %d polygons" % (
        key[0], key[1], status, difference.area() * layouts[0].dbu ** 2, difference.count()))
    print("eco_layers: " + lines[-1], flush=True)
lines.append("window %s um; cell instances that differ, vias aside: %d" % (
    "none" if window.empty() else str(window.to_dtype(layouts[0].dbu)), cells_differ))
print("eco_layers: " + lines[-1], flush=True)
with open(out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("eco_layers: %d of %d layers changed" % (changed, len(keys)), flush=True)
