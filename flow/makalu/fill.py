import pya

# ACTIV AND GATPOLY FILL
# The kit's fill script for these layers takes too long on this die, so they
# are filled here in tiles, only where no cell lies. The rows need none, since
# the kit's fill cells carry Activ and GatPoly of their own.
TILE = (5.0, 7.0)
ACTIV = (0.8, 0.8, 4.2, 4.2)  # 3.4 um square, 1.6 um apart
GATPOLY = (0.4, 5.3, 4.6, 6.7)  # 1.1 um from the Activ above and below
MARGIN = 1.1  # from any cell's outline, the largest fill spacing to Activ, GatPoly and NWell
SEAL_MARGIN = 5.0

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def box(corners):
    return pya.DBox(*corners).to_itype(dbu)


# Free area: inside the seal ring, away from every cell and from the keep-out
inside = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).holes().sized(-round(SEAL_MARGIN / dbu))
cells = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith(("sealring", "VIA")):
        cells.insert(instance.bbox())
free = inside - cells.sized(round(MARGIN / dbu))
for line in open(keepout):  # noqa: F821
    free -= pya.Region(box([float(value) for value in line.split()]).enlarged(round(MARGIN / dbu)))

tile = layout.create_cell(f"{top.name}_active_fill")
tile.shapes(layout.layer(1, 22)).insert(box(ACTIV))
tile.shapes(layout.layer(5, 22)).insert(box(GATPOLY))
tiles_before = top.child_instances()
top.fill_region(free, tile.cell_index(), box((0, 0) + TILE), None)
print(f"FILL {top.child_instances() - tiles_before} tiles of {TILE[0]} x {TILE[1]} um over {free.area() * dbu * dbu / 1e6:.3f} mm2 of free area")
layout.write(output)  # noqa: F821
