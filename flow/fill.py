# Metal and active fill in the top cell, to the kit's density rules
# klayout -b -r flow/fill.py -rd in_file=IN.gds -rd out=OUT.gds
import sys

import pya


# KLayout exits with 0 on a SystemExit that carries a message, so a failure
# writes its message and exits with a code
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
die_area = die.area()
macro_pattern = "RM_IHPSG13_*"
square = 5

# Per layer: the density to reach (the kit's minimum and a point), the fill
# sizes tried in turn, the space between fill shapes and to the layer's own
# shapes, and the least fill width
layers = {
    1: ("Activ", 0.36, [(3.4, 3.4)], 1.6, 1.0),
    8: ("Metal1", 0.36, [(5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)], 0.42, 1.0),
    10: ("Metal2", 0.36, [(2.0, 5.0), (1.0, 5.0), (1.0, 2.0), (1.0, 1.0)], 0.42, 1.0),
    30: ("Metal3", 0.36, [(5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)], 0.42, 1.0),
    50: ("Metal4", 0.36, [(2.0, 5.0), (1.0, 5.0), (1.0, 2.0), (1.0, 1.0)], 0.42, 1.0),
    67: ("Metal5", 0.36, [(5.0, 2.0), (5.0, 1.0), (2.0, 1.0), (1.0, 1.0)], 0.42, 1.0),
    126: ("TopMetal1", 0.26, [(6.0, 6.0)], 3.0, 5.0),
    134: ("TopMetal2", 0.26, [(6.0, 6.0)], 3.0, 5.0),
}
largest_fill = 5.0


def um(value):
    return int(round(value / dbu))


def layer_shapes(layer, in_macros, drawing_only=False):
    """Shapes of a layer, every datatype but fill unless drawing_only,
    merged; with in_macros False the macros' own layouts are left out."""
    region = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or info.datatype == 22 or (drawing_only and info.datatype != 0):
            continue
        shapes = top.begin_shapes_rec(index)
        if not in_macros:
            shapes.unselect_cells(macro_pattern)
        region += pya.Region(shapes)
    region.merge()
    return region


def density(layer, filled):
    """Share of the die, drawing and fill, as the kit's density rules count
    them; each macro master's own shapes are measured once."""
    region = layer_shapes(layer, False, True) + filled
    region.merge()
    area = region.area()
    for master, count in macro_counts.items():
        key = (master, layer)
        if key not in macro_areas:
            shapes = pya.Region()
            index = layout.find_layer(layer, 0)
            if index is not None:
                shapes = pya.Region(layout.cell(master).begin_shapes_rec(index))
                shapes.merge()
            macro_areas[key] = shapes.area()
        area += count * macro_areas[key]
    return area / die_area


def boxes(area, layer, sizes, space):
    """Rectangles of each size in turn, space apart, wholly inside area;
    each size fills what the one before left."""
    index = layout.layer(layer, 22)
    holder = layout.create_cell("FILL_HOLDER")
    left = area
    for width, height in sizes:
        tile = layout.create_cell("FILL_TILE")
        box = pya.Box(0, 0, um(width), um(height))
        tile.shapes(index).insert(box)
        remaining = pya.Region()
        holder.fill_region(left, tile.cell_index(), box,
                           pya.Vector(um(width + space), 0), pya.Vector(0, um(height + space)),
                           None, remaining, pya.Vector(um(space), um(space)))
        left = remaining
    holder.flatten(-1, True)
    region = pya.Region(holder.shapes(index))
    layout.delete_cell(holder.cell_index())
    return region


def pieces(area, space, width):
    """What rectangles missed: the area's parts at least width wide, cut on a
    grid so that no piece is wider than the kit allows."""
    half = um(width / 2.0)
    rest = area.sized(-half, -half, square).sized(half, half, square)
    pitch = um(largest_fill)
    columns = pya.Region()
    rows = pya.Region()
    for x in range(die.left, die.right, pitch):
        columns.insert(pya.Box(x, die.bottom, x + pitch - um(space), die.top))
    for y in range(die.bottom, die.top, pitch):
        rows.insert(pya.Box(die.left, y, die.right, y + pitch - um(space)))
    cut = (rest & columns & rows).sized(-half, -half, square).sized(half, half, square)
    return cut.with_area(um(width) * um(width), None, False)


def legal(region, space, width):
    """Drops every fill shape that is narrower than width or closer than
    space to another."""
    faults = region.width_check(um(width)).polygons(1) + region.space_check(um(space)).polygons(1)
    return region - region.interacting(faults)


# Keep-outs: the die's edge, and every placed cell and macro, since fill may
# add no device layer over a cell
inner = pya.Region(die).sized(-um(1.0))
outlines = pya.Region()
macros = pya.Region()
macro_counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if name.startswith(macro_pattern[:-1]):
        macros.insert(instance.bbox())
        macro_counts[name] = macro_counts.get(name, 0) + 1
outlines.merge()
macros.merge()
macro_areas = {}

status = 0
for layer, (name, target, sizes, space, width) in layers.items():
    clear = lambda region: region.sized(um(space), um(space), square)

    # Active fill keeps 1.1 um from every cell, which holds it off their
    # Activ, NWell, GatPoly and Cont. Metal fill keeps off the layer's own
    # shapes, and off the macros below Metal5.
    if layer == 1:
        area = inner - outlines.sized(um(1.1), um(1.1), square)
    else:
        area = inner - clear(layer_shapes(layer, False))
        if layer < 67:
            area -= macros.sized(um(space), um(space), square)
    filled = boxes(area, layer, sizes, space)
    notes = []

    # Where rectangles leave the layer short, the odd-shaped rest is
    # filled too, and then the macros' free space below Metal5
    if layer not in (1, 126, 134) and density(layer, filled) < target:
        filled += pieces(area - clear(filled), space, width)
        notes.append("odd shapes")
    if 1 < layer < 67 and density(layer, filled) < target:
        inside = (macros & inner) - clear(layer_shapes(layer, True)) - clear(filled)
        filled += boxes(inside, layer, sizes, space)
        notes.append("over the macros")
    filled = legal(filled, space, width)

    top.shapes(layout.layer(layer, 22)).insert(filled)
    reached = density(layer, filled)
    print("fill: %-9s %5.1f%% added, %5.1f%% of the die%s" % (
        name, 100.0 * filled.area() / die_area, 100.0 * reached,
        ", with " + " and ".join(notes) if notes else ""), flush=True)
    if reached < target - 0.01:
        status = 1

if len(layout.top_cells()) != 1:
    fail("fill: the layout has more than one top cell")
layout.write(out)
if status:
    fail("fill: a layer stays under the kit's density")
