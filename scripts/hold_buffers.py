import argparse
import os
import re
import sys
from collections import Counter

import odb

LIMIT_PCT = 8.0
# repair_timing names every buffer that it inserts for hold holdN
HOLD_NAME = re.compile(r"^hold\d+$")
CLOCK_TREE_NAME = re.compile(r"^clkbuf_")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antennanp)")


def main():
    parser = argparse.ArgumentParser(description="Area of the hold buffers over the standard-cell area of a database.")
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="share of cell area that fails, in percent")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.database):
            raise OSError(f"{args.database} does not exist")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None or not list(block.getInsts()):
            raise ValueError(f"{args.database} holds no design")
    except (OSError, ValueError) as error:
        print(f"FAIL hold buffers: {error}")
        return 1

    cell_area = 0.0
    hold_area = 0.0
    hold_cells = Counter()
    clock_tree = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or NOT_LOGIC.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / 1e6
        cell_area += area
        if HOLD_NAME.match(inst.getName()):
            hold_area += area
            hold_cells[master.getName()] += 1
        clock_tree += bool(CLOCK_TREE_NAME.match(inst.getName()))

    # Before the clock tree there is no hold repair, and a share of 0 would mean nothing.
    if not clock_tree or cell_area == 0:
        print(f"FAIL hold buffers: {args.database} has no clock tree, so hold repair has not run on it")
        return 1

    share = 100.0 * hold_area / cell_area
    failed = share >= args.limit
    masters = ", ".join(f"{count} {name}" for name, count in hold_cells.most_common())
    print(f"{'FAIL' if failed else 'PASS'} hold buffers: {sum(hold_cells.values())} cells, {hold_area:.0f} um2 of "
          f"{cell_area:.0f} um2 standard-cell area, {share:.2f}% (limit below {args.limit:g}%)")
    if masters:
        print(f"  {masters}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
