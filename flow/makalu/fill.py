import pya

# FILL FOR ACTIV, GATPOLY AND METAL1 TO METAL5
# The kit's fill script fills Activ and GatPoly too slowly for a die of this
# size, and its metal pattern left 800 um windows over the routed core under
# the 25% local density of Metal1 to Metal4. These layers are filled here, the top
# metals by the kit's script afterwards.
SEAL_MARGIN = 5.0

# Activ and GatPoly go only where no cell lies: the pads bring Activ and the
# kit's fill cells bring both, but GatPoly needs 2 points more than they give.
TILE = (5.0, 8.4)
ACTIV = (0.5, 0.5, 4.5, 3.9)  # 1.0 um to the next tile's
GATPOLY = (0.4, 5.0, 4.6, 7.8)  # 1.1 um from the Activ above and below
CELL_MARGIN = 1.1  # the largest fill spacing to Activ, GatPoly, Cont and NWell

# Metal fill: 1 um squares, the narrowest allowed, 0.42 um from each other and from any wire.
METALS = [8, 10, 30, 50, 67]
SQUARE = 1.0
SPACE = 0.42
TRANS_SPACE = 1.0

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def box(corners):
    return pya.DBox(*corners).to_itype(dbu)


def shapes(layer, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


# The raster is chosen for each free polygon, which fits more squares between
# wires than one raster for the die, and each tile array is then moved onto
# the 5 nm manufacturing grid. The free area is shrunk by a grid step first,
# so that the move cannot bring a square too near a wire. A second round
# fills what the first left.
GRID = 0.005


def fill(region, name, layers, size):
    """Fill the region with arrays of the tile and return what is left."""
    tile = layout.create_cell(f"{top.name}_{name}_fill")
    for layer, corners in layers:
        tile.shapes(layout.layer(layer, 22)).insert(box(corners))
    step = um(GRID)
    left = region
    for _ in range(2):
        remaining = pya.Region()
        top.fill_region(left.sized(-step), tile.cell_index(), box((0, 0) + size), None, remaining, pya.Vector(), None)
        left = remaining
        arrays = 0
        for instance in top.each_inst():
            if instance.cell_index == tile.cell_index():
                place = instance.trans
                instance.transform(pya.Trans(pya.Vector(round(place.disp.x / step) * step, round(place.disp.y / step) * step) - place.disp))
                arrays += 1
    print(f"FILL {name}: {arrays} arrays over {region.area() * dbu * dbu / 1e6:.3f} mm2")
    return left


# METAL PATCHES
for line in open("flow/makalu/metal_patch.txt"):
    if line.strip() and not line.startswith("#"):
        layer, datatype, *corners = line.split()
        top.shapes(layout.layer(int(layer), int(datatype))).insert(box([float(value) for value in corners]))
        print(f"FILL patch {layer}/{datatype} at {' '.join(corners)}")

inside = shapes(39, 0).holes().sized(-um(SEAL_MARGIN))
keepout = pya.Region()
for line in open(keepout_file):  # noqa: F821
    keepout.insert(box([float(value) for value in line.split()]))

# ACTIV AND GATPOLY
cells = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith(("sealring", "VIA")):
        cells.insert(instance.bbox())
free = inside - cells.sized(um(CELL_MARGIN)) - keepout.sized(um(CELL_MARGIN))
fill(free, "active", [(1, ACTIV), (5, GATPOLY)], TILE)

# METAL1 TO METAL5
# Metal2 takes 2 um squares first where they fit, since 1 um squares alone
# left an 800 um window of release 4.0's core at 24.8%, under the 25% local
# density.
LARGE = 2.0
trans = shapes(26, 0).sized(um(TRANS_SPACE))
no_fill = shapes(160, 0)
pitch = SQUARE + SPACE
margin = SPACE / 2
for metal in METALS:
    taken = shapes(metal, 0) + shapes(metal, 2)
    free = inside - taken.sized(um(SPACE)) - trans - no_fill - shapes(metal, 23) - keepout.sized(um(SPACE))
    name = f"metal{METALS.index(metal) + 1}"
    region = free.sized(um(margin))
    if metal == 10:
        region = fill(region, f"{name}_large", [(metal, (margin, margin, margin + LARGE, margin + LARGE))],
                      (LARGE + SPACE, LARGE + SPACE))
    fill(region, name, [(metal, (margin, margin, margin + SQUARE, margin + SQUARE))], (pitch, pitch))

layout.write(output)  # noqa: F821
