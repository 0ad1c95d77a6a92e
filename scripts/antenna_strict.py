"""Gate antenna ratios from the stricter run of the kit's antenna deck."""
import argparse
import re
import sys

import klayout.rdb as rdb


def gate_ratios(report):
    database = rdb.ReportDatabase("")
    database.load(report)
    ratios = {}
    for item in database.each_item():
        values = [str(value) for value in item.each_value()]
        corners = re.findall(r"([\d.]+),([\d.]+)", values[0]) if values else []
        numbers = [float(value.split(": ")[1]) for value in values[1:] if value.startswith("float")]
        if not corners or not numbers:
            sys.exit(f"antenna_strict: unreadable item {values[:1]}")
        place = (float(corners[0][0]), float(corners[0][1]))
        ratios[place] = max(ratios.get(place, 0.0), max(numbers))
    return ratios


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    # A deck that stopped early still writes a report, so its log must reach the last rule.
    with open(args.log, errors="replace") as log:
        if "Ant.i" not in log.read():
            sys.exit("antenna_strict: the deck did not reach its last rule")

    ratios = gate_ratios(args.report)
    over = {place: ratio for place, ratio in ratios.items() if ratio > args.stand}
    for place, ratio in sorted(ratios.items(), key=lambda entry: -entry[1]):
        mark = "over" if ratio > args.stand else "stands"
        print(f"ANTENNA gate at {place[0]:.3f} {place[1]:.3f} um ratio {ratio:.1f} {mark}")
    print(f"ANTENNA {len(ratios)} gates over 200, {len(over)} over {args.stand:.0f}")
    if over:
        sys.exit(1)


main()
