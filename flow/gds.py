# GDS of the final DEF with the kit's cell and SRAM layouts
# klayout -b -r flow/gds.py -rd def_file=FINAL.def -rd out=OUT.gds
import os
import sys

import pya


# KLayout exits with 0 on a SystemExit that carries a message, so a failure
# writes its message and exits with a code
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
# The SRAM masters, the release's unless the build names its own
masters = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
if "sram_masters" in globals() and sram_masters:
    masters = sram_masters.split()
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", m + ".lef") for m in masters]
layouts = [os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", m + ".gds") for m in masters]

# The technology's reader settings, with the LEF files given by full path,
# since the technology looks for them beside the DEF otherwise
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells from the DEF hold only their LEF view; each placed master takes the
# kit's layout
placed = set(instance.cell.name for instance in top.each_inst())
placed = set(name for name in placed if not name.startswith(config.via_cellname_prefix))
filled = set()
for path in layouts:
    source = pya.Layout()
    source.read(path)
    for name in sorted(placed - filled):
        if source.has_cell(name):
            cell = layout.cell(name)
            cell.clear()
            cell.copy_tree(source.cell(name))
            filled.add(name)
if placed - filled:
    fail("gds: no layout for " + ", ".join(sorted(placed - filled)))

layout.write(out)
print("gds: %d masters from the kit's layouts, top cell %s" % (len(filled), top.name))
