# Renders a placed or routed DEF to PNG for the README.
# Run: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd out=PNG
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    platform + "/sg13g2_tech.lef",
    platform + "/sg13g2_stdcell.lef",
    platform + "/sg13g2_io.lef",
    platform + "/bondpad_70x70.lef",
    sram + "/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
]
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(def_file := globals()["def"], options, True)
view.max_hier()
view.add_missing_layers()

# LAYER COLOURS
colours = {
    "Metal1": 0x3050ff,
    "Metal2": 0xe03030,
    "Metal3": 0x20a020,
    "Metal4": 0xa020a0,
    "Metal5": 0x20a0a0,
    "TopMetal1": 0xff8800,
    "TopMetal2": 0x886600,
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0].split(".")[0]
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
    layer.next()

view.zoom_fit()
view.save_image(globals()["out"], 900, 900)
print("PICTURE", def_file, "->", globals()["out"])
