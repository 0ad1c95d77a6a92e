"""Names the macro pins at the points that antenna_trace.py printed.

  openroad -no_init -exit -python pin_at.py DATABASE TRACE_OUTPUT

Prints INSTANCE/PIN for each traced gate's pin, once per pin, and fails on a
point with no pin within 0.2 um or with two.
"""
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
macros = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]


def distance(box, x, y):
    dx = max(box.xMin() - x, 0, x - box.xMax())
    dy = max(box.yMin() - y, 0, y - box.yMax())
    return (dx * dx + dy * dy) ** 0.5 / dbu


names = []
with open(sys.argv[2]) as trace:
    for line in trace:
        match = re.match(r"TRACE gate .* ratio ([\d.]+) in (\S+) .* pins (.+)$", line)
        if not match:
            continue
        for point in match.group(3).split():
            x, y = (round(float(value) * dbu) for value in point.split(","))
            near = [(inst, iterm) for inst in macros if inst.getMaster().getName() == match.group(2)
                    for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"
                    and distance(iterm.getBBox(), x, y) < 0.2]
            if len(near) != 1:
                sys.exit(f"pin_at: {len(near)} pins at {point}")
            inst, iterm = near[0]
            name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if name not in names:
                names.append(name)
                print(f"PIN {name} ratio {match.group(1)} net {iterm.getNet().getName()}")
if not names:
    sys.exit("pin_at: no traced gate in the input")
