# Removes the spare clusters nearest the core centre from a copy of a database, to show that the spread check finds the gap.
import argparse
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--clusters", type=int, default=1, help="how many clusters, nearest the centre first")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
name_rule = re.compile(re.escape(args.prefix) + r"(r\d+c\d+)_(tie)?\d+$")

# CLUSTERS BY NAME
clusters = {}
for inst in block.getInsts():
    found = name_rule.fullmatch(inst.getName())
    if found:
        clusters.setdefault(found.group(1), []).append(inst)
if len(clusters) < args.clusters:
    print(f"REMOVE FAIL {args.database} holds {len(clusters)} spare clusters named {args.prefix}r<row>c<column>_*")
    sys.exit(1)

core = block.getCoreArea()
middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)


def place(members):
    xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in members]
    ys = [(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in members]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def from_middle(name):
    x, y = place(clusters[name])
    return abs(x - middle[0]) + abs(y - middle[1])


# REMOVAL
# Every net of a removed cell that is left with no terminal goes too, so the
# copy holds no tie net without a driver or a load.
chosen = sorted(clusters, key=from_middle)[:args.clusters]
for name in chosen:
    members = clusters[name]
    x, y = place(members)
    distance = from_middle(name)
    nets = {}
    for inst in members:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() == "SIGNAL":
                nets[iterm.getNet().getName()] = iterm.getNet()
    for inst in members:
        odb.dbInst_destroy(inst)
    emptied = 0
    for net in nets.values():
        if not list(net.getITerms()) and not list(net.getBTerms()):
            odb.dbNet_destroy(net)
            emptied += 1
    print(f"REMOVED cluster {name} at ({x / 1000:.1f}, {y / 1000:.1f}) um, {distance / 1000:.1f} um from the core centre: "
          f"{len(members)} cells, {emptied} of {len(nets)} nets left empty and removed")

odb.write_db(block.getDataBase(), args.output)
print(f"WROTE {args.output} with {len(clusters) - len(chosen)} of {len(clusters)} spare clusters")
