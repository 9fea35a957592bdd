# Mask layers that an ECO changed, from two GDS files of one design: the
# XOR of the top cell's own shapes layer by layer, and the instances that
# only one file holds, each counted on the layers of its cell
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

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# Instances by cell name and placement
placed = []
for layout, top in zip(layouts, tops):
    instances = {}
    for instance in top.each_inst():
        key = (instance.cell.name, str(instance.cplx_trans))
        instances[key] = instances.get(key, 0) + 1
    placed.append(instances)
only = [{}, {}]
for side in (0, 1):
    for key, count in placed[side].items():
        extra = count - placed[1 - side].get(key, 0)
        if extra > 0:
            only[side][key] = extra


def cell_layers(layout, name):
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


instance_changes = {}
logic_cells = 0
for side in (0, 1):
    for (name, trans), count in only[side].items():
        if not name.startswith("VIA"):
            logic_cells += count
        for key in cell_layers(layouts[side], name):
            instance_changes[key] = instance_changes.get(key, 0) + count

lines = []
changed = 0
for layer, datatype in sorted(keys):
    regions = []
    for layout, top in zip(layouts, tops):
        index = layout.find_layer(layer, datatype)
        region = pya.Region()
        if index is not None:
            region = pya.Region(top.shapes(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    vias = instance_changes.get((layer, datatype), 0)
    status = "changed" if not difference.is_empty() or vias else "same"
    changed += status == "changed"
    lines.append("%d/%d %s: %.3f um2 of top-cell shapes differ, %d instances differ" % (
        layer, datatype, status, difference.area() * layouts[0].dbu ** 2, vias))
    print("eco_layers: " + lines[-1], flush=True)

lines.append("instances of other than vias that differ: %d" % logic_cells)
print("eco_layers: " + lines[-1], flush=True)
with open(out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("eco_layers: %d of %d layers changed" % (changed, len(keys)), flush=True)
