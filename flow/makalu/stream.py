import os
import sys

import pya

TOP = "makalu"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Views and GDS of the database, as the final stage listed them
views = {"lef": [], "gds": []}
with open(os.path.splitext(design)[0] + ".views") as listing:  # noqa: F821
    for line in listing:
        kind, path = line.split()
        views[kind].append(path)

# DEF WITH ITS LEF
# The LEF files are named in full, so the vias are found wherever the DEF lies.
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = views["lef"]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")
layout = pya.Layout()
layout.read(design, options)  # noqa: F821
top = layout.cell(TOP)

# CELL LAYOUTS
# The LEF abstracts are emptied and filled from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in views["gds"]:
    layout.read(gds, merge)

# Only the top cell's tree is kept.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(TOP).copy_tree(top)
used = [cell for cell in result.each_cell() if cell.name != TOP]
# The SRAMs' bit-cell kit holds empty placeholders by design.
empty = [cell.name for cell in used if cell.is_empty() and "_BITKIT_" not in cell.name]
for name in empty:
    print(f"STREAM {name} has no layout")
result.write(output)  # noqa: F821
print(f"STREAM {len(used)} cells below {TOP}, {len(empty)} without layout")
sys.exit(1 if empty else 0)
