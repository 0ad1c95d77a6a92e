# Draws the spare-cell clusters of a DEF over the core, macros and keep-out, used spares in red.
# Run: klayout -zz -r scripts/spare_picture.py -rd def=DEF -rd out=PNG [-rd used=LIST] [-rd prefix=spare_]
import os
import re
import statistics
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
lef_files = [
    platform + "/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
]
def_path = globals()["def"]
prefix = globals().get("prefix", "spare_")
name_rule = re.compile(re.escape(prefix) + r"(r(\d+)c(\d+))_(tie)?\d+$")


# KLayout ends with status 0 on SystemExit with a message, so errors leave through sys.exit(1).
def fail(message):
    print(f"spare_picture: {message}", file=sys.stderr)
    sys.exit(1)


# LIBRARY
# Size and output pins of every macro, in microns.
sizes = {}
outputs = {}
for path in lef_files:
    macro = pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs[macro] = set()
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


# DEF
def statements(lines):
    buffer = []
    for line in lines:
        if not buffer and line.startswith("END "):
            yield line.strip()
            continue
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


rows = []
placed = {}
keepouts = []
connections = {}
with open(def_path) as text:
    section = None
    for statement in statements(text):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS") and section is None:
            section = words[0]
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if place:
                placed[words[1].replace("\\", "")] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
        elif section == "BLOCKAGES" and words[:3] == ["-", "PLACEMENT", "RECT"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
            keepouts.append(pya.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif section == "NETS" and words[0] == "-":
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0])
            for inst, pin in pins:
                connections.setdefault(inst.replace("\\", ""), {})[pin] = len(pins)

if not rows:
    fail(f"{def_path} has no rows")
site_height = 3780
core = pya.Box(min(row[0] for row in rows), min(row[1] for row in rows),
               max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + site_height)


# SPARES
# A spare is used when its output is on a net with any other terminal, or
# when the list names it.
listed = set()
if globals().get("used"):
    with open(globals()["used"]) as text:
        listed = {line.split()[0].replace("\\", "") for line in text if line.strip()}
spares = {}
for name, (master, x, y, orient) in placed.items():
    found = name_rule.fullmatch(name)
    if found:
        spares[name] = (found, master, x, y)
unknown = sorted(listed - set(spares))
if unknown:
    fail(f"{len(unknown)} listed cells are no spares of {def_path}, first {unknown[0]}")


def used(name, master):
    pins = connections.get(name, {})
    return name in listed or any(pins.get(pin, 0) > 1 for pin in outputs.get(master, ()))


# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
styles = {
    "core": (2, 0x303030, False),
    "macros": (3, 0xc8c8c8, True),
    "keep-out": (4, 0xf0a040, True),
    "grid": (5, 0x80b0e0, True),
    "clusters": (6, 0x2050c0, False),
    "ties": (7, 0x909090, True),
    "free": (8, 0x2050c0, True),
    "used": (9, 0xd02020, True),
}
layers = {name: layout.layer(number, 0) for name, (number, _, _) in styles.items()}
top.shapes(layers["core"]).insert(core)
for box in keepouts:
    top.shapes(layers["keep-out"]).insert(box)
for name, (master, x, y, orient) in placed.items():
    if master in sizes and sizes[master][1] > 20:
        width, height = (int(value * 1000) for value in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        top.shapes(layers["macros"]).insert(pya.Box(x, y, x + width, y + height))

half = 4000
counts = {"free": 0, "used": 0, "ties": 0}
members = {}
for name, (found, master, x, y) in spares.items():
    width, height = (int(value * 1000) for value in sizes.get(master, (0, 0)))
    middle = (x + width // 2, y + height // 2)
    members.setdefault((int(found.group(2)), int(found.group(3))), []).append(middle)
    kind = "ties" if found.group(4) else "used" if used(name, master) else "free"
    size = {"ties": half // 2, "free": half, "used": half * 2}[kind]
    top.shapes(layers[kind]).insert(pya.Box(middle[0] - size, middle[1] - size, middle[0] + size, middle[1] + size))
    counts[kind] += 1

# The grid lines run through the median centre of each row and column of
# clusters, so a cluster off its line shows as such.
line = 1000
for index in sorted({column for _, column in members}):
    x = int(statistics.median(point[0] for (_, column), points in members.items() if column == index for point in points))
    top.shapes(layers["grid"]).insert(pya.Box(x - line, core.bottom, x + line, core.top))
for index in sorted({row for row, _ in members}):
    y = int(statistics.median(point[1] for (row, _), points in members.items() if row == index for point in points))
    top.shapes(layers["grid"]).insert(pya.Box(core.left, y - line, core.right, y + line))
for points in members.values():
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    top.shapes(layers["clusters"]).insert(pya.Box(min(xs) - 2 * half, min(ys) - 2 * half, max(xs) + 2 * half, max(ys) + 2 * half))


# RENDER
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    for name, (number, colour, filled) in styles.items():
        if properties.source.startswith(f"{number}/0"):
            properties.fill_color = colour
            properties.frame_color = colour
            properties.width = 1
            properties.dither_pattern = 0 if filled else 1
            if name in ("macros", "keep-out"):
                properties.frame_color = 0x606060
            if name == "keep-out":
                properties.dither_pattern = 5
    layer.next()
view.zoom_box(pya.DBox(core.left * 0.001, core.bottom * 0.001, core.right * 0.001, core.top * 0.001).enlarged(40, 40))
view.save_image(globals()["out"], 900, 900)
print(f"PICTURE {len(members)} clusters, {counts['free']} free and {counts['used']} used spares, "
      f"{counts['ties']} ties -> {globals()['out']}")
if not spares:
    fail(f"{def_path} holds no cell named {prefix}r<row>c<column>_*")
