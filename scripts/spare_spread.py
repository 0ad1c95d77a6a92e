import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy
from openroad import Design, Tech

NOT_LOGIC = re.compile(r"^sg13g2_(fill_|decap_|antennanp$|tielo$|tiehi$)")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
SHOWN = 20


def um(value):
    return value / 1000.0


def parse_mix(text):
    mix = []
    for item in text.split(","):
        found = re.fullmatch(r"\s*(\w+)\s*=\s*(\d+)\s*", item)
        if not found or int(found.group(2)) < 1:
            raise ValueError(f"--mix item '{item}' is not MASTER=COUNT")
        mix.append((found.group(1), int(found.group(2))))
    if len({master for master, _ in mix}) != len(mix):
        raise ValueError("--mix names a master twice")
    return mix


def centre(inst):
    shape = inst.getBBox()
    return ((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)


def signal_pins(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() == "SIGNAL" and iterm.getMTerm().getIoType() == io_type]


def loads(net, own):
    return sum(1 for iterm in net.getITerms() if iterm.getId() != own.getId()) + len(list(net.getBTerms()))


def tied(net):
    return any(TIE.match(iterm.getInst().getMaster().getName()) and iterm.getMTerm().getIoType() == "OUTPUT"
               for iterm in net.getITerms())


class Cluster:
    def __init__(self, row, column):
        self.row = row
        self.column = column
        self.members = {}
        self.ties = []
        self.used = []
        self.problems = []

    @property
    def name(self):
        return f"r{self.row}c{self.column}"

    @property
    def whole(self):
        return not self.problems and not self.used


# DISTANCE
# The largest Manhattan distance from a point to a set of cells is the largest
# of four linear forms, one a quadrant, so each cluster reduces to four
# numbers and every logic cell is measured against every cluster at once.
SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


def farthest_member(points, clusters):
    x = points[:, 0:1]
    y = points[:, 1:2]
    result = None
    for sign_x, sign_y in SIGNS:
        offsets = numpy.array([max(-sign_x * mx - sign_y * my for mx, my in cluster) for cluster in clusters])
        term = sign_x * x + sign_y * y + offsets[None, :]
        result = term if result is None else numpy.maximum(result, term)
    return result


def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of a database, their mix and their reach.")
    parser.add_argument("database")
    parser.add_argument("--mix", required=True, help="MASTER=COUNT,... in the order of the member index")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--max-distance", type=float, required=True, help="um, logic cell to the farthest member")
    parser.add_argument("--grid", help="COLUMNSxROWS of the cluster names")
    parser.add_argument("--expect-clusters", type=int, default=0, help="fewest whole clusters that pass")
    parser.add_argument("--report", help="file for the table of every cluster")
    args = parser.parse_args()

    # INPUT
    failures = []
    try:
        mix = parse_mix(args.mix)
        columns = rows = None
        if args.grid:
            found = re.fullmatch(r"(\d+)x(\d+)", args.grid)
            if not found:
                raise ValueError(f"--grid {args.grid} is not COLUMNSxROWS")
            columns, rows = int(found.group(1)), int(found.group(2))
    except ValueError as error:
        print(f"FAIL options: {error}")
        print("SPREAD FAIL options")
        return 1
    try:
        tech = Tech()
        design = Design(tech)
        design.readDb(args.database)
        block = design.getBlock()
        if block is None:
            raise ValueError(f"{args.database} holds no design")
    except Exception as error:
        print(f"FAIL input: {error}")
        print("SPREAD FAIL database unreadable")
        return 1
    kinds = [master for master, count in mix for _ in range(count)]
    expected_kinds = Counter(kinds)
    name_rule = re.compile(re.escape(args.prefix) + r"r(\d+)c(\d+)_(tie)?(\d+)$")

    # SPARES AND LOGIC CELLS
    clusters = {}
    strays = []
    logic_names = []
    logic_masters = []
    logic_points = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore():
            continue
        name = inst.getName()
        if not name.startswith(args.prefix):
            if not NOT_LOGIC.match(master.getName()):
                logic_names.append(name)
                logic_masters.append(master.getName())
                logic_points.append(centre(inst))
            continue
        found = name_rule.fullmatch(name)
        if not found:
            strays.append(f"{name} ({master.getName()}) does not name a cluster")
            continue
        row, column = int(found.group(1)), int(found.group(2))
        if columns is not None and (row >= rows or column >= columns):
            strays.append(f"{name} names a cluster outside the {args.grid} grid")
            continue
        cluster = clusters.setdefault((row, column), Cluster(row, column))
        if found.group(3):
            cluster.ties.append(inst)
        else:
            cluster.members[int(found.group(4))] = inst

    # CLUSTER CONTENT
    table = defaultdict(Counter)
    for cluster in clusters.values():
        for index, inst in sorted(cluster.members.items()):
            master = inst.getMaster().getName()
            table[master]["total"] += 1
            if index >= len(kinds):
                cluster.problems.append(f"{inst.getName()} ({master}) is beyond the mix of {len(kinds)}")
                continue
            if master != kinds[index]:
                cluster.problems.append(f"{inst.getName()} is {master}, not {kinds[index]}")
            if not inst.isPlaced():
                cluster.problems.append(f"{inst.getName()} is not placed")
            outputs = [iterm for iterm in signal_pins(inst, "OUTPUT") if iterm.getNet() is not None]
            if any(loads(iterm.getNet(), iterm) for iterm in outputs):
                cluster.used.append(inst)
                table[master]["used"] += 1
                continue
            table[master]["free"] += 1
            for iterm in signal_pins(inst, "INPUT"):
                if iterm.getNet() is None or not tied(iterm.getNet()):
                    cluster.problems.append(f"free spare {inst.getName()} input {iterm.getMTerm().getName()} is not on a tie")
        for index in range(len(kinds)):
            if index not in cluster.members:
                cluster.problems.append(f"{args.prefix}{cluster.name}_{index} ({kinds[index]}) is missing")
        for inst in cluster.ties:
            if not TIE.match(inst.getMaster().getName()):
                cluster.problems.append(f"{inst.getName()} is {inst.getMaster().getName()}, not a tie cell")
            elif not inst.isPlaced():
                cluster.problems.append(f"{inst.getName()} is not placed")

    spares = sum(len(cluster.members) for cluster in clusters.values())
    ties = sum(len(cluster.ties) for cluster in clusters.values())
    whole = [cluster for cluster in sorted(clusters.values(), key=lambda item: (item.row, item.column)) if cluster.whole]

    print(f"SPARES BY TYPE in {args.database}")
    print(f"  {'master':<18} {'mix':>4} {'expected':>9} {'total':>6} {'free':>6} {'used':>6}")
    totals_off = []
    for master in list(expected_kinds) + sorted(set(table) - set(expected_kinds)):
        expected = expected_kinds[master] * len(clusters)
        counts = table[master]
        print(f"  {master:<18} {expected_kinds[master]:>4} {expected:>9} {counts['total']:>6} {counts['free']:>6} {counts['used']:>6}")
        if counts["total"] != expected:
            totals_off.append(master)
    print(f"  {'all':<18} {len(kinds):>4} {len(kinds) * len(clusters):>9} {spares:>6} "
          f"{sum(counts['free'] for counts in table.values()):>6} {sum(counts['used'] for counts in table.values()):>6}")
    print(f"  tie cells: {ties} in {sum(1 for cluster in clusters.values() if cluster.ties)} clusters")

    # CLUSTER MAP
    last_column = columns - 1 if columns else max((column for _, column in clusters), default=-1)
    last_row = rows - 1 if rows else max((row for row, _ in clusters), default=-1)
    print(f"CLUSTERS {len(clusters)} found, {len(whole)} whole"
          + (f", grid {columns}x{rows}" if columns else "") + ", north at the top")
    for row in range(last_row, -1, -1):
        marks = []
        for column in range(last_column + 1):
            cluster = clusters.get((row, column))
            marks.append("." if cluster is None else "X" if cluster.problems else "U" if cluster.used else "W")
        print(f"  r{row:<3} " + " ".join(marks))
    print("  W whole, U with used spares, X missing or wrong spares, . none")

    # REACH
    points = numpy.array(logic_points, dtype=numpy.int64).reshape(-1, 2)
    worst = None
    if whole and len(points):
        shapes = [[centre(inst) for inst in cluster.members.values()] for cluster in whole]
        reach = farthest_member(points, shapes)
        nearest = reach.argmin(axis=1)
        distance = reach[numpy.arange(len(points)), nearest]
        over = int((distance > args.max_distance * 1000).sum())
        cell = int(distance.argmax())
        worst = um(int(distance[cell]))
        print(f"DISTANCE from {len(points)} logic cells to the farthest cell of their nearest whole cluster, "
              f"bound {args.max_distance:g} um")
        print(f"  largest {worst:.1f} um: {logic_names[cell]} ({logic_masters[cell]}) at "
              f"({um(points[cell][0]):.1f}, {um(points[cell][1]):.1f}) to cluster {whole[nearest[cell]].name}")
        print(f"  mean {um(distance.mean()):.1f} um, cells over the bound {over}")
        served = Counter(int(index) for index in nearest)
    else:
        print(f"DISTANCE not measured: {len(points)} logic cells, {len(whole)} whole clusters")
        served = Counter()

    # VERDICT
    def show(title, problems):
        print(f"FAIL {title}")
        for problem in problems[:SHOWN]:
            print(f"  {problem}")
        if len(problems) > SHOWN:
            print(f"  and {len(problems) - SHOWN} more")

    broken = [cluster for cluster in clusters.values() if cluster.problems]
    if not spares and not ties and not strays:
        failures.append("no spare")
        print(f"FAIL spares: no instance named {args.prefix}*")
    if broken:
        failures.append(f"clusters {len(broken)} with missing or wrong spares")
        show("cluster content", [f"{cluster.name}: {problem}" for cluster in broken for problem in cluster.problems])
    if strays:
        failures.append(f"spares {len(strays)} in no cluster")
        show("spares in no cluster", strays)
    if totals_off:
        failures.append("totals off the mix for " + " ".join(totals_off))
        show("totals", [f"{master} has {table[master]['total']}, the mix gives "
                        f"{expected_kinds[master] * len(clusters)} for {len(clusters)} clusters" for master in totals_off])
    if not len(points):
        failures.append("no logic cell")
        print("FAIL distance: the database holds no logic cell")
    elif worst is None:
        if spares:
            failures.append("no whole cluster")
            print("FAIL distance: no cluster is whole")
    elif worst > args.max_distance:
        failures.append(f"max_distance_um {worst:.1f} over {args.max_distance:g}")
        print(f"FAIL distance: {over} logic cells lie farther than {args.max_distance:g} um from any whole cluster")
    if len(whole) < args.expect_clusters:
        failures.append(f"whole clusters {len(whole)} under {args.expect_clusters}")
        print(f"FAIL clusters: {len(whole)} whole, {args.expect_clusters} expected")

    if args.report:
        with open(args.report, "w") as report:
            report.write(f"database {args.database}\nmix {args.mix}\n")
            report.write(f"{'cluster':<8} {'x_um':>8} {'y_um':>8} {'width_um':>9} {'height_um':>10} "
                         f"{'spares':>7} {'ties':>5} {'used':>5} {'cells_served':>13} state\n")
            for cluster in sorted(clusters.values(), key=lambda item: (item.row, item.column)):
                places = [centre(inst) for inst in list(cluster.members.values()) + cluster.ties]
                xs = [x for x, _ in places]
                ys = [y for _, y in places]
                share = served[whole.index(cluster)] if cluster in whole else 0
                state = "whole" if cluster.whole else "used" if not cluster.problems else "broken"
                report.write(f"{cluster.name:<8} {um(sum(xs) / len(xs)):>8.1f} {um(sum(ys) / len(ys)):>8.1f} "
                             f"{um(max(xs) - min(xs)):>9.1f} {um(max(ys) - min(ys)):>10.1f} {len(cluster.members):>7} "
                             f"{len(cluster.ties):>5} {len(cluster.used):>5} {share:>13} {state}\n")
                for problem in cluster.problems:
                    report.write(f"    {problem}\n")
                for inst in cluster.used:
                    report.write(f"    used {inst.getName()} ({inst.getMaster().getName()})\n")
            for stray in strays:
                report.write(f"stray {stray}\n")

    if failures:
        print("SPREAD FAIL " + ", ".join(failures))
        return 1
    print(f"SPREAD PASS spares {spares} clusters {len(whole)}/{len(clusters)} max_distance_um {worst:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
