import argparse
import csv
import os
import re
import sys
from collections import defaultdict

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
LIMIT = 0.70
SCALE = 1.25
BUCKET = 10000  # DBU, side of one square of the shape index
VIA_REACH = 5000  # DBU from a node to the via it stands for


class CheckError(Exception):
    pass


def read_lef(path):
    """Layer order, type, minimum width (um) and DC current density limit from a technology LEF."""
    layers = {}
    order = []
    with open(path) as text:
        lef = text.read()
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", lef, flags=re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, flags=re.M)
        limit = None
        if density:
            try:
                limit = float(density.group(1).split("#")[0])
            except ValueError:
                raise CheckError(f"{path}: the DC current density of {name} is a table, which this check does not read")
        layers[name] = {"type": kind.group(1), "limit": limit, "width": float(width.group(1)) if width else None}
    if not order:
        raise CheckError(f"{path} defines no routing or cut layer")
    return order, layers


def read_currents(path):
    """Segments of one net: (layer0, x0, y0, layer1, x1, y1, amperes), coordinates in um."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    segments = []
    with open(path, newline="") as text:
        rows = csv.reader(text)
        if next(rows, None) != HEADER:
            raise CheckError(f"{path} does not start with the solver's header")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 float(row[6])))
            except ValueError:
                raise CheckError(f"{path} line {number} cannot be read: {','.join(row)}")
    if not segments:
        raise CheckError(f"{path} holds no segment")
    return segments


class Shapes:
    """One net's metal rectangles and vias, in square buckets."""

    def __init__(self):
        self.rects = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))

    @staticmethod
    def buckets(rect):
        for column in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for row in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                yield column, row

    def add(self, layer, rect, drawn):
        for bucket in self.buckets(rect):
            self.rects[layer][bucket].append((rect, drawn))

    def add_via(self, cut, rect, cuts):
        for bucket in self.buckets(rect):
            self.vias[cut][bucket].append((rect, cuts))

    @staticmethod
    def holding(table, x, y):
        return [(rect, value) for rect, value in table.get((x // BUCKET, y // BUCKET), [])
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]

    def around(self, layer, x, y):
        return self.holding(self.rects[layer], x, y)

    def via_at(self, cut, x, y):
        return self.holding(self.vias[cut], x, y)


def net_shapes(block, net_name, cut_layers):
    net = block.findNet(net_name)
    if net is None:
        raise CheckError(f"the database has no net {net_name}")
    shapes = Shapes()
    for swire in net.getSWires():
        for shape in swire.getWires():
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getBlockVia() or shape.getTechVia()
                cuts = [part.getTechLayer().getName() for part in via.getBoxes()
                        if part.getTechLayer().getName() in cut_layers]
                shapes.add_via(cuts[0], rect, len(cuts))
            else:
                shapes.add(shape.getTechLayer().getName(), rect, True)

    # Macro, pad and cell supply pins carry solver nodes too
    for iterm in net.getITerms():
        for layer, shape in iterm.getGeometries():
            if layer is not None and layer.getType() == "ROUTING":
                shapes.add(layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), False)
    return shapes


def wire_width(shapes, layer, start, end):
    """Width across the current at the narrower end, from the widest rectangle at each end.

    Drawn grid shapes rule. A segment with no drawn shape at either end lies in
    a cell's, macro's or pad's own pins, and 0 is returned for it.
    """
    horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
    drawn, pins = [], []
    for point in (start, end):
        held = shapes.around(layer, *point)
        for kind, widths in ((True, drawn), (False, pins)):
            across = [(rect[3] - rect[1]) if horizontal else (rect[2] - rect[0]) for rect, mine in held if mine == kind]
            if across:
                widths.append(max(across))
    if drawn:
        return min(drawn)
    return 0 if pins else None


def via_cuts(shapes, cut, below, above, start, end):
    """Cuts of the drawn via nearest to the nodes; 0 inside a cell's own pins; None if nothing is near.

    The solver puts a via's nodes on the nearest nodes of its two layers,
    which may lie a few microns off the via itself.
    """
    near = []
    for x, y in (start, end):
        for column in range(x // BUCKET - 1, x // BUCKET + 2):
            for row in range(y // BUCKET - 1, y // BUCKET + 2):
                for rect, cuts in shapes.vias[cut].get((column, row), []):
                    distance = max(rect[0] - x, x - rect[2], 0) + max(rect[1] - y, y - rect[3], 0)
                    near.append((distance, cuts))
    if near and min(near)[0] <= VIA_REACH:
        return min(near)[1]
    inside_cell = [drawn for layer, point in ((below, start), (above, end), (below, end), (above, start))
                   for _, drawn in shapes.around(layer, *point)]
    if inside_cell and not any(inside_cell):
        return 0
    return None


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the technology LEF's DC limits.")
    parser.add_argument("ir", help="the ir folder of a sign-off run, with NET.current.csv for each net")
    parser.add_argument("database", help="the database that the run judged, for wire widths and via cuts")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2",
                                                      "lef", "sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=SCALE, help="current scale over the run's power")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share of the DC limit")
    args = parser.parse_args()

    try:
        order, layers = read_lef(args.lef)
        currents = {net: read_currents(os.path.join(args.ir, f"{net}.current.csv")) for net in args.nets}
        if not os.path.isfile(args.database):
            raise CheckError(f"{args.database} does not exist")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None:
            raise CheckError(f"{args.database} holds no design")
        units = block.getDbUnitsPerMicron()
        cut_layers = {name for name in order if layers[name]["type"] == "CUT"}
        missing = [name for name in order if layers[name]["limit"] is None and name not in ("Cont", "GatPoly")]
        if missing:
            raise CheckError(f"{args.lef} gives no DC current density for {', '.join(missing)}")
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL current density: {error}")
        return 1

    failed = False
    for net in args.nets:
        shapes = net_shapes(block, net, cut_layers)
        worst = {}
        unmatched = defaultdict(int)
        inside = defaultdict(int)
        over = 0
        for layer0, x0, y0, layer1, x1, y1, amperes in currents[net]:
            start = (round(x0 * units), round(y0 * units))
            end = (round(x1 * units), round(y1 * units))
            milliamps = abs(amperes) * 1e3 * args.scale
            if layer0 == layer1:
                layer = layer0
                if layer not in layers:
                    unmatched[layer] += 1
                    continue
                width = wire_width(shapes, layer, start, end)
                if width == 0:
                    inside[layer] += 1
                    continue
                if width is None:
                    # A node off every drawn shape is judged at the layer's minimum width.
                    unmatched[layer] += 1
                    width = round(layers[layer]["width"] * units)
                capacity = layers[layer]["limit"] * width / units
                detail = f"{milliamps:.3f} mA in {width / units:g} um"
            else:
                pair = sorted((order.index(layer0), order.index(layer1))) if {layer0, layer1} <= set(order) else None
                if not pair or pair[1] - pair[0] != 2:
                    unmatched[f"{layer0}-{layer1}"] += 1
                    continue
                layer = order[pair[0] + 1]
                cuts = via_cuts(shapes, layer, order[pair[0]], order[pair[1]], start, end)
                if cuts == 0:
                    inside[layer] += 1
                    continue
                if cuts is None:
                    # A via that is not found is taken as a single cut.
                    unmatched[layer] += 1
                    cuts = 1
                capacity = layers[layer]["limit"] * cuts
                detail = f"{milliamps:.3f} mA in {cuts} cuts"
            ratio = milliamps / capacity
            over += ratio > args.limit
            if ratio > worst.get(layer, (-1,))[0]:
                worst[layer] = (ratio, detail, x0, y0)

        print(f"{net}: {len(currents[net])} segments at {args.scale:g} times the run's current")
        print(f"  {'layer':<10} {'worst':>7}  {'where (um)':<22} current")
        for layer in [name for name in order if name in worst]:
            ratio, detail, x, y = worst[layer]
            print(f"  {layer:<10} {100 * ratio:6.1f}%  ({x:9.3f}, {y:9.3f})  {detail}")
        for layer, count in sorted(unmatched.items()):
            print(f"  note: {count} segments on {layer} lie on no drawn shape or via of {net}")
        for layer, count in sorted(inside.items()):
            print(f"  note: {count} segments on {layer} inside macro, pad or cell pins are left to the cell")
        failed |= over > 0
        print(f"{'FAIL' if over else 'PASS'} current density {net}: {over} segments or vias above "
              f"{100 * args.limit:.0f}% of the DC limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
