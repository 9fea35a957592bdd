# Floorplan picture of the final DEF, without the signal routing
# klayout -b -r flow/floorplan_image.py -rd def_file=FINAL.def -rd out=OUT.png [-rd run=NAME]
import os
import re
import sys

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
# The SRAM masters, the release's unless the build names its own
masters = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
if "sram_masters" in globals() and sram_masters:
    masters = sram_masters.split()
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", m + ".lef") for m in masters]
run = globals().get("run", "")

# Cell outlines, supply wiring and pins only. The LEF's macro sizes give
# the outlines, since the cells are otherwise left empty.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_special_routing = True
config.produce_via_geometry = False
config.produce_pins = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_fills = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_net_names = True
config.produce_inst_names = True

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
dbu = source.dbu
die = top.bbox()


# KLayout exits with 0 on a SystemExit that carries a message, so a failure
# writes its message and exits with a code
def fail(message):
    sys.stderr.write("floorplan_image: %s\n" % message)
    sys.exit(1)


def um(value):
    return int(round(value / dbu))


def source_shapes(name):
    for index in source.layer_indexes():
        if source.get_info(index).name == name:
            return top.shapes(index).each()
    fail("no layer %s in %s" % (name, def_file))


# Macros, logic cells and filler (fill and decap)
macros = []
logic = pya.Region()
filler = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(config.via_cellname_prefix):
        continue
    if name in masters:
        macros.append((instance.bbox(), str(instance.property(1))))
    elif re.match(r"sg13g2_(fill|decap)_", name):
        filler.insert(instance.bbox())
    else:
        logic.insert(instance.bbox())
if len(macros) != 13 or any(box.empty() for box, name in macros):
    fail("%d macros with outlines, 13 expected" % len(macros))
logic.merge()
filler.merge()

# Top straps by net
straps = {}
for layer in ("TopMetal1", "TopMetal2"):
    for net in ("VDD", "VSS"):
        straps[layer, net] = pya.Region()
    for shape in source_shapes(layer):
        if (layer, shape.property(1)) in straps:
            straps[layer, shape.property(1)].insert(shape.polygon)
if any(region.is_empty() for region in straps.values()):
    fail("a top strap layer has no VDD or VSS shapes")

# Taps and pins are smaller than a pixel, so each gets a marker outside
# the die edge it sits on: a triangle for a tap, a tick for a pin
tap_half = um(20.0)
tap_depth = um(36.0)
pin_half = um(1.5)
pin_depth = um(24.0)


def edge_marker(box, half, depth, pointed):
    x, y = box.center().x, box.center().y
    if box.bottom <= die.bottom:
        base, tip = (x, die.bottom - depth), (x, die.bottom)
    elif box.top >= die.top:
        base, tip = (x, die.top + depth), (x, die.top)
    elif box.left <= die.left:
        base, tip = (die.left - depth, y), (die.left, y)
    else:
        base, tip = (die.right + depth, y), (die.right, y)
    across = (half, 0) if base[0] == tip[0] else (0, half)
    if not pointed:
        return pya.Polygon(pya.Box(pya.Point(*base), pya.Point(*tip)).enlarged(*across))
    corners = [(base[0] - across[0], base[1] - across[1]), (base[0] + across[0], base[1] + across[1]), tip]
    return pya.Polygon([pya.Point(*corner) for corner in corners])


taps = {"VDD": pya.Region(), "VSS": pya.Region()}
for shape in source_shapes("TopMetal2.PIN"):
    if shape.property(1) in taps:
        taps[shape.property(1)].insert(edge_marker(shape.bbox(), tap_half, tap_depth, True))
pins = pya.Region()
for layer in ("Metal2.PIN", "Metal3.PIN"):
    for shape in source_shapes(layer):
        pins.insert(edge_marker(shape.bbox(), pin_half, pin_depth, False))
if taps["VDD"].is_empty() or taps["VSS"].is_empty() or pins.is_empty():
    fail("no supply taps or no signal pins")

# Labels are polygons in KLayout's own font, so that they scale with the
# picture
font = pya.TextGenerator.default_generator()


def text(string, height, x, y, anchor="center", vertical=False):
    region = font.text(string, dbu, height / 0.8)
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    box = region.bbox()
    dx = {"center": x - box.center().x, "left": x - box.left}[anchor]
    region.move(dx, y - box.center().y)
    return region


def macro_name(instance):
    found = re.search(r"g_(lane|word)\\?\[(\d+)\\?\]", instance)
    if found:
        return {"lane": "map lane ", "word": "capture word "}[found.group(1)] + found.group(2)
    return "entry" if "u_entry" in instance else instance


labels_light = pya.Region()
labels_dark = pya.Region()
for box, instance in macros:
    labels_light += text(macro_name(instance), 38.0, box.center().x, box.center().y)

# Standard-cell regions around the macro column: the west strip, the east
# spine and the channels between the pin edges of each pair
column = sorted((box for box, instance in macros if box.width() > um(500.0)), key=lambda box: box.bottom)
column_left = min(box.left for box in column)
column_right = max(box.right for box in column)
core = (logic + filler).bbox()
labels_dark += text("west strip", 50.0, (core.left + column_left) // 2, die.center().y, vertical=True)
labels_dark += text("east spine", 50.0, (column_right + core.right) // 2, die.center().y, vertical=True)
for lower, upper in zip(column[0::2], column[1::2]):
    labels_dark += text("channel", 32.0, (column_left + column_right) // 2, (lower.top + upper.bottom) // 2)

# Legend below the die, two columns. Each swatch has the shape of what it
# stands for: a strap runs the way its layer does, a tap points inward.
swatch = um(40.0)
row_pitch = um(62.0)
legend_top = die.bottom - um(100.0)
legend = [
    ("macro", "SRAM macro"),
    ("logic", "standard cells"),
    ("filler", "fill and decap"),
    ("pins", "signal pins"),
    ("tm1_vdd", "TopMetal1 VDD strap"),
    ("tm1_vss", "TopMetal1 VSS strap"),
    ("tm2_vdd", "TopMetal2 VDD strap"),
    ("tm2_vss", "TopMetal2 VSS strap"),
    ("tap_vdd", "VDD tap"),
    ("tap_vss", "VSS tap"),
]
swatches = {}
for index, (key, caption) in enumerate(legend):
    x = die.left + index % 2 * (die.width() // 2)
    y = legend_top - index // 2 * row_pitch
    box = pya.Box(x, y - swatch, x + swatch, y)
    if key.startswith("tm1"):
        box = box.enlarged(-swatch // 3, 0)
    elif key.startswith("tm2"):
        box = box.enlarged(0, -swatch // 3)
    elif key == "pins":
        box = pya.Box(x + swatch // 2 - pin_half, y - swatch, x + swatch // 2 + pin_half, y)
    if key.startswith("tap"):
        swatches[key] = pya.Polygon([pya.Point(x, y - swatch), pya.Point(x + swatch, y - swatch),
                                     pya.Point(x + swatch // 2, y)])
    else:
        swatches[key] = pya.Polygon(box)
    labels_dark += text(caption, 34.0, x + swatch + um(20.0), y - swatch // 2, anchor="left")
legend_bottom = legend_top - (len(legend) + 1) // 2 * row_pitch

# Title above the die
caption = top.name + " final layout" + (", run " + run if run else "")
caption += ", %.2f x %.2f um" % (die.width() * dbu, die.height() * dbu)
labels_dark += text(caption, 40.0, die.left, die.top + um(110.0), anchor="left")

# Picture layers, drawn in this order
style = [
    # key, shapes, fill, frame, dither pattern
    ("die", pya.Region(die), 0xffffff, 0x202020, 1),
    ("filler", filler, 0xd9ecd0, 0xd9ecd0, 0),
    ("logic", logic, 0x7fb86a, 0x7fb86a, 0),
    ("macro", pya.Region([box for box, instance in macros]), 0x5a6470, 0x2e343b, 0),
    ("tm1_vdd", straps["TopMetal1", "VDD"], 0xd62728, 0xd62728, "third"),
    ("tm1_vss", straps["TopMetal1", "VSS"], 0x1f5fbf, 0x1f5fbf, "third"),
    ("tm2_vdd", straps["TopMetal2", "VDD"], 0xd62728, 0xd62728, "third"),
    ("tm2_vss", straps["TopMetal2", "VSS"], 0x1f5fbf, 0x1f5fbf, "third"),
    ("pins", pins, 0x303030, 0x303030, 0),
    ("tap_vdd", taps["VDD"], 0xd62728, 0x7a1010, 0),
    ("tap_vss", taps["VSS"], 0x1f5fbf, 0x0f2f6f, 0),
    ("labels_halo", labels_dark.sized(um(5.0)), 0xffffff, 0xffffff, 0),
    ("labels_dark", labels_dark, 0x202020, 0x202020, 0),
    ("labels_light", labels_light, 0xffffff, 0xffffff, 0),
]
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell(top.name)
for number, (key, region, fill, frame, dither) in enumerate(style, 1):
    layer = picture.layer(number, 0, key)
    cell.shapes(layer).insert(region)
    if key in swatches:
        cell.shapes(layer).insert(swatches[key])

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
# Straps are hatched one line in three, so that the cells show through
third = view.add_stipple("third", "*..\n.*.\n..*")
for number, (key, region, fill, frame, dither) in enumerate(style, 1):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = 0xff000000 | fill
    node.frame_color = 0xff000000 | frame
    node.dither_pattern = third if dither == "third" else dither
    view.insert_layer(view.end_layers(), node)

# Three times oversampled, so that the labels are smoothed
width_px = 800
area = pya.DBox(die.left * dbu - 80.0, legend_bottom * dbu - 30.0,
                die.right * dbu + 80.0, die.top * dbu + 150.0)
height_px = int(round(width_px * area.height() / area.width()))
view.save_image_with_options(out, width_px, height_px, 1, 3, 0, area, False)
print("floorplan_image: %s, %d x %d px, %d macros, %d pins, %d taps" % (
    out, width_px, height_px, len(macros), pins.count(), taps["VDD"].count() + taps["VSS"].count()))
