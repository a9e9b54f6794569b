# Layout picture
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd width=PIXELS]
# Renders a DEF with its LEF views, so that the picture shows the real macro and cell outlines.

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
width = int(globals().get("width", "1000"))

# Read the DEF with its LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
print(f"layout_picture: reading {globals()['def']}")
view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Save the picture at the requested width, keeping the die's aspect
box = view.cellview(0).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_picture: wrote {png} ({width} x {height})")
