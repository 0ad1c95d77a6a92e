import argparse
import os
import re
import sys

import odb

PADS_PER_SIDE = 16
START = ".. The pad tables below are written by scripts/pin_map.py"
END = ".. End of the pad tables."
DIRECTIONS = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadOut16mA": "out"}
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
            "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}

# Function or level in functional, shift, capture and BIST mode
ROLES = [
    (r"clk", ("115 MHz clock", "25 MHz, with spi_sclk", "pulse or 0", "115 MHz clock")),
    (r"rst_n", ("0 resets the chip", "1", "1", "1")),
    (r"sample_data\[(\d)\]", ("sample bit {0}", "scan in, chain {0}", "pattern", "0")),
    (r"sample_strobe", ("word strobe", "0", "pattern", "0")),
    (r"sample_iq", ("I/Q flag", "0", "pattern", "0")),
    (r"spi_sclk", ("SPI clock", "25 MHz, with clk", "pulse or 0", "0")),
    (r"spi_cs_n", ("SPI select", "1", "pattern", "1")),
    (r"spi_mosi", ("SPI data in", "0", "pattern", "0")),
    (r"spi_miso", ("SPI data out", "not strobed", "not strobed", "0")),
    (r"irq", ("interrupt", "not strobed", "not strobed", "0")),
    (r"status\[(\d)\]", ("context {0} busy", "scan out, chain {0}", "not strobed", "0")),
    (r"tck", ("JTAG clock", "0", "0", "10 MHz clock")),
    (r"tms", ("JTAG mode select", "1", "1", "sequence")),
    (r"tdi", ("JTAG data in", "0", "0", "sequence")),
    (r"tdo", ("JTAG data out", "0", "0", "read")),
    (r"trst_n", ("1, 0 resets the TAP", "0", "0", "1")),
    (r"test_mode", ("0", "1", "1", "0")),
    (r"scan_en", ("0", "1", "0", "0")),
    (r"VDD", ("1.2 V",) * 4),
    (r"IOVDD", ("3.3 V",) * 4),
    (r"VSS|IOVSS", ("0 V",) * 4),
]
HEADER = ("pos", "pin", "pad cell", "dir", "bond pad (um)", "functional", "scan shift", "scan capture", "BIST")


def roles_of(pin):
    for pattern, levels in ROLES:
        if found := re.fullmatch(pattern, pin):
            return [level.format(*found.groups()) for level in levels]
    raise ValueError(f"pin {pin} has no role in the pad table")


def pads(block):
    """Side, position along the side, pin, cell, direction and bond pad centre of every pad."""
    die = block.getDieArea()
    units = block.getDefUnits()
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in DIRECTIONS and master not in SUPPLIES:
            continue
        if master in SUPPLIES:
            pin = SUPPLIES[master]
        else:
            pad_net = inst.findITerm("pad").getNet()
            if pad_net is None or pad_net.get1stBTerm() is None:
                raise ValueError(f"pad {inst.getName()} reaches no port")
            pin = pad_net.get1stBTerm().getName()
        bond = block.findInst(f"IO_BOND_{inst.getName()}")
        if bond is None:
            raise ValueError(f"pad {inst.getName()} has no bond pad")
        box = bond.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        side = min(distances, key=distances.get)
        along = y if side in ("west", "east") else x
        rows.append((side, along, pin, master, DIRECTIONS.get(master, "supply"), f"{x / units:.0f}, {y / units:.0f}"))
    return rows


def tables(rows):
    lines = []
    for side in ("west", "north", "east", "south"):
        members = sorted((row for row in rows if row[0] == side), key=lambda row: row[1])
        if len(members) != PADS_PER_SIDE:
            raise ValueError(f"the {side} side holds {len(members)} pads, not {PADS_PER_SIDE}")
        body = [(str(position), pin, cell, direction, centre, *roles_of(pin))
                for position, (_, _, pin, cell, direction, centre) in enumerate(members, 1)]
        widths = [max(len(text) for text in column) for column in zip(HEADER, *body)]
        rule = "  ".join("=" * width for width in widths)
        lines += [side.capitalize(), "~" * len(side), "", rule,
                  "  ".join(text.ljust(width) for text, width in zip(HEADER, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
        lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the pad tables of the test document from a database.")
    parser.add_argument("database")
    parser.add_argument("document")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.database):
            raise ValueError(f"{args.database} does not exist")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
        rows = pads(block)
        ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}
        listed = [row[2] for row in rows if row[4] != "supply"]
        if sorted(listed) != sorted(ports):
            raise ValueError(f"the pads serve {len(listed)} ports, the design has {len(ports)}")
        with open(args.document) as text:
            document = text.read().split("\n")
        starts = [index for index, line in enumerate(document) if line.startswith(START)]
        ends = [index for index, line in enumerate(document) if line == END]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise ValueError(f"{args.document} has no single pair of pad table markers")
        opening = [START + f" from {os.path.basename(args.database)}", "   (make test-pins) and are not edited by hand.", ""]
        document[starts[0]:ends[0]] = opening + tables(rows)
    except ValueError as error:
        print(f"pin_map: {error}")
        return 1
    with open(args.document, "w") as text:
        text.write("\n".join(document))
    print(f"pin_map: {len(rows)} pads written to {args.document}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
