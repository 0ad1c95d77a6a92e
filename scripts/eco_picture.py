# Renders the ECO's final DEF with its added, removed and rewired cells marked.
# Run: klayout -zz -r scripts/eco_picture.py -rd def=DEF -rd cells=CELLS -rd before=DEF -rd out=PNG
import os
import re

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
index = view.load_layout(globals()["def"], options, True)
view.max_hier()
view.add_missing_layers()
layout = view.cellview(index).layout()
top = layout.top_cell()


# CELL PLACES
# Added and rewired cells from the change list, removed ones from the
# released DEF; each gets a 12 um mark on a layer of its own.
def places(path):
    found = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place:
                    found[line.split()[1].replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
    return found


after = places(globals()["def"])
before = places(globals()["before"])
kinds = {"added": (1000, 0xd00000), "removed": (1001, 0x0000d0), "reconnected": (1002, 0x00a000)}
marks = {kind: layout.layer(number, 0) for kind, (number, colour) in kinds.items()}
half = int(6.0 / layout.dbu)
counts = {kind: 0 for kind in kinds}
with open(globals()["cells"]) as text:
    for line in text:
        words = line.split()
        if len(words) < 2 or words[0] not in kinds:
            continue
        where = (before if words[0] == "removed" else after).get(words[1].replace("\\", ""))
        if where is None:
            raise SystemExit(f"eco_picture: {words[1]} has no place")
        x, y = where
        top.shapes(marks[words[0]]).insert(pya.Box(x - half, y - half, x + half, y + half))
        counts[words[0]] += 1

view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source
    colour = None
    for kind, (number, value) in kinds.items():
        if source.startswith(f"{number}/0"):
            colour = value
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    else:
        properties.fill_color = 0xd8d8d8
        properties.frame_color = 0xc0c0c0
    layer.next()

view.zoom_fit()
view.save_image(globals()["out"], 900, 900)
print("PICTURE", counts, "->", globals()["out"])
