import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# BASE LAYERS
# Names are looked up in the kit's layer properties. A required layer must
# carry shapes in at least one of the two files, so that a list which
# matches nothing fails instead of passing.
REQUIRED = [
    "Activ.drawing",
    "Activ.filler",
    "GatPoly.drawing",
    "GatPoly.filler",
    "Cont.drawing",
    "NWell.drawing",
    "pSD.drawing",
    "ThickGateOx.drawing",  # pad cells
    "SalBlock.drawing",  # pad cells
    "EXTBlock.drawing",  # pad cells
]

# Any datatype of these layers that either file carries is compared too. The
# kit's cells draw no nSD (the kit's DRC derives it from Activ outside pSD),
# PWell, nBuLay or PolyRes, so these layers are compared only where they occur.
FRONT_END = ["Activ", "GatPoly", "Cont", "NWell", "pSD", "nSD", "PWell", "nBuLay", "ThickGateOx", "SalBlock",
             "EXTBlock", "PolyRes"]

TILE = 200.0  # um


def fail(message):
    print(f"base_layers_xor: {message}", file=sys.stderr)
    sys.exit(1)


def option(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=")
    return value


# KIT LAYER NAMES
properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if not os.path.isfile(properties):
    fail(f"no layer properties at {properties} (is PDK_ROOT set?)")
numbers = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    match = re.fullmatch(r"(\d+)/(\d+)", entry.findtext("source") or "")
    if name and match:
        numbers[name] = (int(match.group(1)), int(match.group(2)))
names = {pair: name for name, pair in numbers.items()}
unknown = [name for name in REQUIRED if name not in numbers]
unknown += [layer for layer in FRONT_END if not any(name.split(".")[0] == layer for name in numbers)]
if unknown:
    fail(f"not in the kit's layer properties: {' '.join(unknown)}")
required = [numbers[name] for name in REQUIRED]
front_end = {numbers[name][0] for name in numbers if name.split(".")[0] in FRONT_END}

# LAYOUTS
start = time.time()
layouts = []
for path in (option("a"), option("b")):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    print(f"XOR {'ab'[len(layouts)]} {path} top {tops[0].name} dbu {layout.dbu}")
    layouts.append(layout)
top_a, top_b = (layout.top_cell() for layout in layouts)
if top_a.name != top_b.name:
    fail(f"top cells differ: {top_a.name} and {top_b.name}")
dbu = layouts[0].dbu
print(f"XOR read in {time.time() - start:.1f} s")

# LAYER LIST
# Discovery runs before any layer is created for the iterators below.
pairs = list(required)
for layout in layouts:
    for info in layout.layer_infos():
        pair = (info.layer, info.datatype)
        if info.layer in front_end and pair not in pairs:
            pairs.append(pair)


def shapes(layout, pair):
    return layout.top_cell().begin_shapes_rec(layout.layer(*pair))


# XOR BY TILES
# Every layer is compared in one pass over the tiles. The differences come
# back clipped at the tile edges and are merged again before counting.
threads = int(option("threads", "1"))
tile = float(option("tile", TILE))
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.tile_size(tile, tile)
processor.threads = threads
differences = []
for number, pair in enumerate(pairs):
    processor.input(f"a{number}", shapes(layouts[0], pair))
    processor.input(f"b{number}", shapes(layouts[1], pair))
    differences.append(pya.Region())
    processor.output(f"x{number}", differences[-1])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
start = time.time()
processor.execute("base layers XOR")
print(f"XOR {len(pairs)} layers in {time.time() - start:.1f} s on {threads} threads, {tile:.0f} um tiles")

# REPORT
differ = []
empty = []
marks = pya.Layout()
marks.dbu = dbu
mark_top = marks.create_cell(top_a.name)
for pair, difference in zip(pairs, differences):
    name = names.get(pair, "unnamed")
    counts = [pya.Region(shapes(layout, pair)).count() for layout in layouts]
    difference.merge()
    area = difference.area() * dbu * dbu
    verdict = "same"
    if difference.count():
        verdict = f"DIFFER in {difference.bbox().to_dtype(dbu)}"
        differ.append(f"{name}({pair[0]}/{pair[1]})")
        mark_top.shapes(marks.layer(*pair)).insert(difference)
    elif not any(counts) and pair in required:
        verdict = "EMPTY"
        empty.append(f"{name}({pair[0]}/{pair[1]})")
    elif not any(counts):
        verdict = "no shapes"
    print(f"XOR {name:20s} {pair[0]:3d}/{pair[1]:<3d} a {counts[0]:9d} b {counts[1]:9d} "
          f"xor {difference.count():7d} {area:14.3f} um2 {verdict}")

# The differences go to a GDS of their own when one is named.
output = globals().get("out")
if output:
    marks.write(output)
    print(f"XOR differences written to {output}")

if empty:
    print(f"BASE_LAYERS EMPTY {' '.join(empty)}")
if differ:
    print(f"BASE_LAYERS DIFFER {' '.join(differ)}")
elif not empty:
    print(f"BASE_LAYERS SAME {len(pairs)} layers")
sys.exit(1 if differ or empty else 0)
