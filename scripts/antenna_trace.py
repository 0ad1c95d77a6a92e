"""Macro pins behind the gates of the stricter antenna run.

The stricter run reports gates, and a gate over a ratio of 200 inside an
SRAM sits at the end of the macro's own wiring, so the input pin that its
net reaches is not the pin nearest the gate. For each gate over the bar,
this traces the gate's net in the GDS from poly up to Metal2 (the layer of
the SRAMs' pins and of the ratio that counts most) in a window round it,
and prints the net's Metal2 shape on the macro's pin strip with the macro
cell, and the Metal2 area inside and outside the macro. pin_at.py names
the pins.

  python antenna_trace.py GDS TOPCELL REPORT [--bar 200] [--window 250]
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

LAYERS = [("poly", (5, 0)), ("cont", (6, 0)), ("m1", (8, 0)), ("v1", (19, 0)), ("m2", (10, 0))]
STRIP = 0.3  # um: pins reach this far into the macro from its edge


def gates(report, bar):
    database = rdb.ReportDatabase("")
    database.load(report)
    found = {}
    for item in database.each_item():
        values = [str(value) for value in item.each_value()]
        corners = re.findall(r"([\d.]+),([\d.]+)", values[0]) if values else []
        numbers = [float(value.split(": ")[1]) for value in values[1:] if value.startswith("float")]
        if not corners or not numbers:
            sys.exit(f"antenna_trace: unreadable item {values[:1]}")
        xs = [float(x) for x, _ in corners]
        ys = [float(y) for _, y in corners]
        box = (min(xs), min(ys), max(xs), max(ys))
        found[box] = max(found.get(box, 0.0), max(numbers))
    return {box: ratio for box, ratio in found.items() if ratio > bar}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("report")
    parser.add_argument("--bar", type=float, default=200.0)
    parser.add_argument("--window", type=float, default=250.0)
    args = parser.parse_args()

    over = gates(args.report, args.bar)
    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"antenna_trace: no cell {args.top}")
    layers = {name: layout.find_layer(*ld) for name, ld in LAYERS}
    if any(index is None for index in layers.values()):
        sys.exit("antenna_trace: a layer from poly to Metal2 is missing")
    macros = [(inst.cell.name, inst.dbbox()) for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13")]
    if not macros:
        sys.exit("antenna_trace: no SRAM instance in the top cell")

    traced = 0
    for box, ratio in sorted(over.items(), key=lambda entry: -entry[1]):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        inside = [(name, mbox) for name, mbox in macros if mbox.contains(db.DPoint(x, y))]
        if len(inside) != 1:
            print(f"TRACE gate {x:.3f} {y:.3f} ratio {ratio:.1f} outside every SRAM")
            continue
        name, mbox = inside[0]
        window = db.DBox(x - args.window, y - args.window, x + args.window, y + args.window)
        clip = layout.clip(top.cell_index(), window)
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, layout.cell(clip), []))
        made = {layer: l2n.make_layer(layers[layer], layer) for layer, _ in LAYERS}
        order = [layer for layer, _ in LAYERS]
        for layer in order:
            l2n.connect(made[layer])
        for lower, upper in zip(order, order[1:]):
            l2n.connect(made[lower], made[upper])
        l2n.extract_netlist()
        net = l2n.probe_net(made["poly"], db.DPoint(x, y))
        if net is None:
            sys.exit(f"antenna_trace: no net under the gate at {x:.3f} {y:.3f}")
        metal2 = l2n.shapes_of_net(net, made["m2"], True)
        macro = db.Region(mbox.to_itype(dbu))
        core = db.Region(mbox.enlarged(-STRIP, -STRIP).to_itype(dbu))
        strip = metal2 & (macro - core)
        pins = [polygon.bbox().to_dtype(dbu) for polygon in strip.each()]
        outside = (metal2 - macro).area() * dbu * dbu
        print(f"TRACE gate {x:.3f} {y:.3f} ratio {ratio:.1f} in {name} at {mbox.left:.2f} {mbox.bottom:.2f} "
              f"metal2 {metal2.area() * dbu * dbu:.2f} um2 ({outside:.2f} outside) pins "
              + " ".join(f"{pin.center().x:.3f},{pin.center().y:.3f}" for pin in pins))
        if not pins:
            sys.exit(f"antenna_trace: the gate at {x:.3f} {y:.3f} reaches no pin strip in its window")
        traced += 1
    print(f"TRACE {traced} of {len(over)} gates over {args.bar:.0f} traced to a macro pin")
    if traced != len(over):
        sys.exit(1)


main()
