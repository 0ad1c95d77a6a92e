import argparse
import math
import os
import re
import sys
import tempfile
from collections import Counter

import odb

from chain_order import CHAINS, SCAN_FLOP, driver, is_tap, pad_net, source_net, trace_chains

SIDE_PORTS = {
    "west": ["sample_data", "sample_strobe", "sample_iq"],
    "east": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "status"],
    "north": ["tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en"],
    "south": ["clk", "rst_n"],
}
CORE_PAIRS = {"west": 1, "east": 1, "north": 2, "south": 2}
PADS_PER_SIDE = 16
TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0
KEEPOUT_EDGE = 250.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAIN_SPREAD = 0.05
SYNC_FIRST_STAGE = re.compile(r"\.stage1$")

checks = []
failures = []


def report(name, problems, detail):
    checks.append(name)
    if problems:
        failures.append(name)
        print(f"FAIL {name}: {detail}")
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
    else:
        print(f"PASS {name}: {detail}")


def um(value):
    return value / 1000.0


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    for name in ("signal_layers", "target_utilization", "keepout_edge", "macro_halo"):
        if name not in settings:
            raise ValueError(f"{path} does not set {name}")
    return settings


def setting_differs(settings, name, target):
    try:
        return float(settings[name]) != target
    except ValueError:
        return True


def side_of(inst, core):
    x1, y1, x2, y2 = box(inst.getBBox())
    if x2 <= core[0]:
        return "west"
    if x1 >= core[2]:
        return "east"
    if y2 <= core[1]:
        return "south"
    if y1 >= core[3]:
        return "north"
    return "inside"


# UTILIZATION
def check_utilization(block, core, settings, tolerance):
    target = TARGET_UTILIZATION
    keepout = KEEPOUT_EDGE
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / 1e6
        if master.isBlock():
            macros += area
        elif master.isCore() and not master.isFiller() and not re.match(r"sg13g2_(fill|decap)_", master.getName()):
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / 1e6
    utilization = 100.0 * (cells + macros) / (core_area - keepout ** 2)
    edge = math.sqrt((cells + macros) / (target / 100.0) + keepout ** 2)
    problems = [] if abs(utilization - target) <= tolerance else [
        f"{utilization:.1f}% is outside {target:g} +- {tolerance:g}%; a core edge of {edge:.0f} um gives {target:g}%"]
    if setting_differs(settings, "target_utilization", target):
        problems.append(f"the flow's target_utilization is {settings['target_utilization']}, not {target:g}")
    report("utilization", problems,
           f"{utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2 less the "
           f"keep-out), core edge for {target:g}%: {edge:.0f} um")


# KEEP-OUT
def routed_shapes(block, layers):
    """Signal wire segments on the given layers, read from a DEF of the routed nets."""
    if not any(net.getWire() for net in block.getNets()):
        return []
    shapes = []
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "routes.def")
        odb.write_def(block, path)
        with open(path) as text:
            nets = text.read().split("\nNETS ", 1)[1].split("END NETS", 1)[0]
    # Each ROUTED or NEW statement is a layer, points in parentheses, and
    # optional via names or RECT patches; a point's * repeats the last value.
    for statement in re.split(r"\s(?:ROUTED|NEW)\s", nets)[1:]:
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", statement.split(";")[0].split("\n+")[0])
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in layers:
            continue
        points = []
        patch = False
        for token in tokens[1:]:
            if token == "RECT":
                patch = True
                continue
            if not token.startswith("("):
                if not re.fullmatch(r"-?\d+", token):
                    patch = False
                continue
            values = token.strip("()").split()
            if patch:
                if points and len(values) == 4:
                    x, y = points[-1]
                    shapes.append((layer, (x + int(values[0]), y + int(values[1]), x + int(values[2]), y + int(values[3]))))
                patch = False
                continue
            last = points[-1] if points else (0, 0)
            points.append((last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1])))
        for first, second in zip(points, points[1:] or points):
            shapes.append((layer, (min(first[0], second[0]) - 200, min(first[1], second[1]) - 200,
                                   max(first[0], second[0]) + 200, max(first[1], second[1]) + 200)))
    return shapes


def check_keepout(block, core, settings):
    edge = int(round(KEEPOUT_EDGE * 1000))
    region = (core[2] - edge, core[3] - edge, core[2], core[3])
    problems = []
    if setting_differs(settings, "keepout_edge", KEEPOUT_EDGE):
        problems.append(f"the flow's keepout_edge is {settings['keepout_edge']}, not {KEEPOUT_EDGE:g}")
    if not any(not blockage.isSoft() and box(blockage.getBBox())[0] <= region[0] and box(blockage.getBBox())[1] <= region[1]
               and box(blockage.getBBox())[2] >= region[2] and box(blockage.getBBox())[3] >= region[3]
               for blockage in block.getBlockages()):
        problems.append("no hard placement blockage covers it")
    for layer in SIGNAL_LAYERS:
        covering = [obstruction for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer().getName() == layer
                    and box(obstruction.getBBox()) == region]
        if not covering:
            problems.append(f"no routing obstruction on {layer}")
    for inst in block.getInsts():
        if overlaps(box(inst.getBBox()), region):
            problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) is placed in it")
    for row in block.getRows():
        if overlaps(box(row.getBBox()), region):
            problems.append(f"row {row.getName()} runs into it")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layers = []
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    layers = [shape.getTechLayer().getName()]
                if set(layers) & set(SIGNAL_LAYERS) and overlaps(box(shape), region):
                    problems.append(f"{net.getName()} supply shape on {'/'.join(layers)} at {um(shape.xMin()):.1f}, {um(shape.yMin()):.1f}")
    for layer, shape in routed_shapes(block, SIGNAL_LAYERS):
        if overlaps(shape, region):
            problems.append(f"signal wire on {layer} at {um(shape[0]):.1f}, {um(shape[1]):.1f}")
    report("keep-out", problems, f"{KEEPOUT_EDGE:g} um square at the core's northeast corner "
           f"({um(region[0]):.1f}, {um(region[1]):.1f}) to ({um(region[2]):.1f}, {um(region[3]):.1f})")
    return region


# PADS
def port_pad(block, name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().isPad():
            return iterm.getInst()
    return None


def check_pads(block, core):
    problems = []
    expected = {}
    for side, ports in SIDE_PORTS.items():
        for port in ports:
            expected[port] = side
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        port = bterm.getName()
        base = port.split("[")[0]
        if base not in expected:
            problems.append(f"port {port} is in no side's table")
            continue
        pad = port_pad(block, port)
        if pad is None:
            problems.append(f"port {port} reaches no pad")
        elif side_of(pad, core) != expected[base]:
            problems.append(f"{port} pad {pad.getName()} is on the {side_of(pad, core)} side, not the {expected[base]}")
    counts = {side: 0 for side in SIDE_PORTS}
    pairs = {side: 0 for side in SIDE_PORTS}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        side = side_of(inst, core)
        if side not in counts:
            problems.append(f"{inst.getName()} lies inside the core")
            continue
        counts[side] += 1
        supply = re.match(r"u_pad_(io)?(vdd|vss)_([wens])\d+$", inst.getName())
        if supply and supply.group(3) != side[0]:
            problems.append(f"{inst.getName()} is on the {side} side")
        if master == "sg13g2_IOPadVdd":
            pairs[side] += 1
    for side in SIDE_PORTS:
        if counts[side] != PADS_PER_SIDE:
            problems.append(f"{counts[side]} pads on the {side} side, not {PADS_PER_SIDE}")
        if pairs[side] != CORE_PAIRS[side]:
            problems.append(f"{pairs[side]} core VDD pads on the {side} side, not {CORE_PAIRS[side]}")
    report("pads", problems, "every signal pad on its side, 16 pads and the core supply pairs on each")


# MACROS
def check_macros(block, core, keepout, settings):
    grid = block.getDataBase().getTech().getManufacturingGrid()
    halo = int(round(float(settings["macro_halo"]) * 1000))
    slack = 1000  # one micron for snapping to the cell grid
    found = {}
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName().split(".")[-2]] = inst
    for name in ("u_ring0", "u_ring1", "u_history", "u_context", "u_queue0", "u_queue1"):
        if name not in found:
            problems.append(f"no macro {name}")
    if problems:
        report("macros", problems, "the six macros")
        return
    boxes = {name: box(inst.getBBox()) for name, inst in found.items()}
    rules = {
        "u_ring0": "R90", "u_ring1": "R90", "u_history": "MX", "u_context": "R0", "u_queue0": "R270", "u_queue1": "R270",
    }
    for name, inst in found.items():
        if inst.getOrient() != rules[name]:
            problems.append(f"{name} is {inst.getOrient()}, not {rules[name]}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            problems.append(f"{name} is not fixed")
        if any(value % grid for value in boxes[name]):
            problems.append(f"{name} is off the {grid / 1000:g} um grid")
        if boxes[name][0] < core[0] or boxes[name][1] < core[1] or boxes[name][2] > core[2] or boxes[name][3] > core[3]:
            problems.append(f"{name} leaves the core")
        if overlaps(boxes[name], keepout):
            problems.append(f"{name} overlaps the keep-out")
        inst_halo = inst.getHalo()
        if inst_halo is None or box(inst_halo) != (halo, halo, halo, halo):
            problems.append(f"{name} has no {settings['macro_halo']} um halo")
        for other in found:
            if other < name and overlaps(boxes[name], boxes[other]):
                problems.append(f"{name} overlaps {other}")
    ring0, ring1 = boxes["u_ring0"], boxes["u_ring1"]
    for name in ("u_ring0", "u_ring1"):
        if boxes[name][0] - core[0] > slack:
            problems.append(f"{name} is not on the west edge")
    channel = ring1[1] - ring0[3]
    if abs(channel - 72000) > slack:
        problems.append(f"the ring banks' channel is {um(channel):.2f} um, not 72")
    if abs((ring0[3] + ring1[1]) / 2 - (core[1] + core[3]) / 2) > 5 * slack:
        problems.append("the ring banks' channel is not at mid-height")
    history, context = boxes["u_history"], boxes["u_context"]
    if history[1] - core[1] > slack:
        problems.append("the history macro is not on the south edge")
    if core[3] - context[3] > slack:
        problems.append("the context macro is not on the north edge")
    for name, shape in (("history", history), ("context", context)):
        if abs((shape[0] + shape[2]) / 2 - (core[0] + core[2]) / 2) > 5 * slack:
            problems.append(f"the {name} macro is not centred")
    queue0, queue1 = boxes["u_queue0"], boxes["u_queue1"]
    for name in ("u_queue0", "u_queue1"):
        if core[2] - boxes[name][2] > slack:
            problems.append(f"{name} is not on the east edge")
    if queue0[1] - core[1] > slack:
        problems.append("queue0 is not on the south edge")
    channel = queue1[1] - queue0[3]
    if abs(channel - 60000) > slack:
        problems.append(f"the queue banks' channel is {um(channel):.2f} um, not 60")
    if queue1[3] > keepout[1]:
        problems.append("queue1 reaches the keep-out")
    report("macros", problems, "orientation, edge, channel, halo and grid of each of the six macros")


# SCAN CHAINS
def check_chains(block, stage):
    scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    if not any(inst.findITerm("SCD").getNet() is not None for inst in scan_flops):
        if stage == "pre-scan":
            report("chains", [], f"not yet stitched ({len(scan_flops)} scan flops), accepted before scan stitching")
        else:
            report("chains", ["no scan flop has its SCD connected"], "chains are not yet stitched")
        return
    try:
        chains = trace_chains(block)
        scan_en = pad_net(block, "scan_en")
    except ValueError as error:
        report("chains", [str(error)], "the scan ports")
        return

    # Ends, lengths and cover
    problems = [problem for chain in chains for problem in chain.problems]
    for chain in chains:
        if chain.mux is None:
            continue
        if chain.scan_out != f"status[{chain.index}]":
            problems.append(f"chain {chain.index} leaves on {chain.scan_out or 'no pad'}, not status[{chain.index}]")
        if not chain.mux.getName().startswith("u_core.u_test_ctrl."):
            problems.append(f"chain {chain.index} leaves through {chain.mux.getName()}, outside test_ctrl")
    lengths = [len(chain.flops) for chain in chains]
    mean = sum(lengths) / len(lengths)
    for chain, length in zip(chains, lengths):
        if abs(length - mean) > CHAIN_SPREAD * mean:
            problems.append(f"chain {chain.index} holds {length} flops, more than 5% from the mean {mean:.1f}")
    places = Counter(element.inst.getName() for chain in chains for element in chain.flops)
    for inst in scan_flops:
        name = inst.getName()
        if is_tap(inst):
            if name in places:
                problems.append(f"TAP flop {name} is on a chain")
        elif places[name] != 1:
            problems.append(f"{name} is on {places[name]} chains")
    report("chains", problems, f"{CHAINS} chains from sample_data to status through test_ctrl, "
           f"lengths {min(lengths)} to {max(lengths)}, every flop but the TAP's on exactly one")

    # Bands
    # Each chain crosses the die in its own horizontal band, south to north, so
    # the flops of a chain's first clock tree never reach into the next band.
    problems = []
    bands = []
    for chain in chains:
        first = [element.inst.getLocation()[1] for element in chain.flops if element.clock == chain.flops[0].clock]
        bands.append((min(first), max(first)) if first else None)
    for index in range(CHAINS - 1):
        if bands[index] and bands[index + 1] and bands[index][1] > bands[index + 1][0]:
            problems.append(f"chain {index} reaches y {um(bands[index][1]):.1f} um, "
                            f"above the start of chain {index + 1} at {um(bands[index + 1][0]):.1f} um")
    wiring = sum(abs(first.getLocation()[0] - second.getLocation()[0]) + abs(first.getLocation()[1] - second.getLocation()[1])
                 for chain in chains for first, second in zip([element.inst for element in chain.elements],
                                                              [element.inst for element in chain.elements[1:]]))
    report("chain order", problems, f"chains in bands from south to north, {um(wiring) / 1000:.1f} mm between scan cells")

    # Scan enable
    problems = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_slgcp_") or SCAN_FLOP.match(master) and inst.getName() in places:
            enable = inst.findITerm("SCE").getNet()
            if enable is None or source_net(enable).getId() != scan_en.getId():
                problems.append(f"{inst.getName()} takes its scan enable from {enable.getName() if enable else 'nothing'}")
    report("scan enable", problems, "scan_en drives the SCE pin of every chain flop and clock gate")

    # Lockup latches
    problems = []
    owners = {}
    for chain in chains:
        launch, between, trees = None, [], []
        for element in chain.elements:
            if element.kind == "latch":
                reset = element.inst.findITerm("RESET_B").getNet()
                tie = driver(reset) if reset else None
                if tie is None or tie.getInst().getMaster().getName() != "sg13g2_tiehi":
                    problems.append(f"lockup latch {element.inst.getName()} has RESET_B not tied high")
                between.append(element)
                continue
            if launch is not None and element.clock != launch.clock:
                if len(between) != 1:
                    problems.append(f"chain {chain.index} changes from {launch.clock} to {element.clock} at "
                                    f"{element.inst.getName()} behind {len(between)} lockup latches")
                elif between[0].clock != launch.clock:
                    problems.append(f"lockup latch {between[0].inst.getName()} opens on {between[0].clock}, "
                                    f"not on the launching {launch.clock}")
            if not trees or trees[-1] != element.clock:
                trees.append(element.clock)
            launch, between = element, []
        if len(trees) > 2:
            problems.append(f"chain {chain.index} changes clock tree {len(trees) - 1} times: {' '.join(trees)}")
        for tree in trees[1:]:
            owners.setdefault(tree, []).append(chain.index)
    for tree, owner in owners.items():
        if len(owner) > 1:
            problems.append(f"the {tree} flops are split over chains {owner}")
    latches = sum(len(chain.latches) for chain in chains)
    report("lockup latches", problems, f"every change of clock tree passes one latch, open while the launching "
           f"clock is low, and each other tree sits at one chain's tail ({latches} in all)")

    # Chain ends
    problems = [f"chain {chain.index} ends on the synchronizer first stage {chain.flops[-1].inst.getName()}"
                for chain in chains if chain.flops and SYNC_FIRST_STAGE.search(chain.flops[-1].inst.getName())]
    report("chain ends", problems, "no chain ends on a synchronizer's first stage")


# ROUTING LAYERS
def check_layers(block, settings):
    problems = []
    if settings["signal_layers"] != f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}":
        problems.append(f"the flow's signal_layers is {settings['signal_layers']}, not {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
    tech = block.getDataBase().getTech()
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    names = [tech.findRoutingLayer(level).getName() if tech.findRoutingLayer(level) else str(level) for level in (low, high)]
    if names != [SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]]:
        problems.append(f"the database routes signals on {names[0]} to {names[1]}")
    above = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS]
    for layer, shape in routed_shapes(block, above):
        problems.append(f"signal wire on {layer} at {um(shape[0]):.1f}, {um(shape[1]):.1f}")
    report("layers", problems, f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed database to the floorplan and scan targets.")
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/makalu/setup.tcl")
    parser.add_argument("--stage", choices=["pre-scan", "scan"], default="scan")
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE, help="utilization tolerance in points")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        if not os.path.isfile(args.database):
            raise OSError(f"{args.database} does not exist")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None or not list(block.getInsts()):
            raise ValueError(f"{args.database} holds no placed design")
    except Exception as error:
        print(f"FAIL input: {error}")
        return 1

    core = box(block.getCoreArea())
    check_utilization(block, core, settings, args.tolerance)
    keepout = check_keepout(block, core, settings)
    check_pads(block, core)
    check_macros(block, core, keepout, settings)
    check_chains(block, args.stage)
    check_layers(block, settings)
    print(f"{len(checks) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
