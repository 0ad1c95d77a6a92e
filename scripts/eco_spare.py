"""Metal-only change of a spare-cell base: edits mapped onto ties and spares, then checked."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

TIE_CELLS = {"sg13g2_tielo": ("L_LO", 0), "sg13g2_tiehi": ("L_HI", 1)}


def read_edits(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "tie" and len(words) == 4 and words[3] in ("0", "1"):
            edits.append({"kind": "tie", "gate": words[1], "pin": words[2], "level": int(words[3]), "line": number})
        elif kind == "net" and len(words) == 4:
            edits.append({"kind": "net", "gate": words[1], "pin": words[2], "net": words[3], "line": number})
        elif kind == "spare" and len(words) >= 4 and all("=" in word for word in words[3:]):
            inputs = dict(word.split("=", 1) for word in words[3:])
            edits.append({"kind": "spare", "name": words[1], "cell": words[2], "inputs": inputs, "line": number})
        else:
            sys.exit(f"eco_spare: {path} line {number} cannot be read: {line.strip()}")
    return edits


def distance(places, first, second):
    if first not in places or second not in places:
        return None
    (x1, y1), (x2, y2) = places[first], places[second]
    return (abs(x1 - x2) + abs(y1 - y2)) / 1000.0


def output_pin(netlist, cell):
    pins = netlist.cells[cell]["pins"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    if len(outputs) != 1:
        sys.exit(f"eco_spare: {cell} has {len(outputs)} outputs")
    return outputs[0]


def logic_loop(netlist):
    """A gate on a combinational loop, or None."""
    fanout = {}
    indegree = {}
    for name, (cell, pins) in netlist.instances.items():
        if netlist.kind(name) != "logic":
            continue
        indegree.setdefault(name, 0)
        for pin, bit in pins.items():
            if netlist.direction(cell, pin) == "output":
                continue
            driver = netlist.driver.get(netlist.net(bit))
            if driver and netlist.kind(driver[0]) == "logic":
                fanout.setdefault(driver[0], []).append(name)
                indegree[name] += 1
    ready = [name for name, count in indegree.items() if count == 0]
    while ready:
        name = ready.pop()
        for load in fanout.get(name, []):
            indegree[load] -= 1
            if indegree[load] == 0:
                ready.append(load)
    left = [name for name, count in indegree.items() if count > 0]
    return left[0] if left else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--released", required=True, help="the base's final netlist")
    parser.add_argument("--new", required=True, help="the resynthesized netlist of the new RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="the base's final DEF")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--skip-load", action="append", default=[])
    parser.add_argument("--skip-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="eco1p2_net")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--drop-edit", type=int, action="append", default=[], help="leave out the edit of this line")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = eco_patch.read_liberty(args.liberty)
    for cell, pins in (("sg13g2_IOPadIn", ("p2c",)), ("sg13g2_IOPadOut16mA", ()), ("sg13g2_IOPadOut4mA", ()),
                       ("sg13g2_IOPadInOut16mA", ("p2c",)), ("sg13g2_IOPadInOut4mA", ("p2c",))):
        eco_patch.OTHER_OUTPUTS[cell] = pins
    for cell in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"):
        eco_patch.OTHER_OUTPUTS[cell] = ("A_DOUT",)
    eco_patch.OTHER_OUTPUTS["RM_IHPSG13_2P_512x32_c2_bm_bist"] = ("A_DOUT", "B_DOUT")

    base = eco_patch.Netlist(args.released, cells)
    new = eco_patch.Netlist(args.new, cells)
    places = eco_patch.read_places(args.def_file)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = eco_patch.MASK if value == "1" else 0

    # CHANGED LOADS
    eco_patch.SALT[0] = "match"
    changed, compared = eco_patch.changed_loads(base, new, eco_patch.evaluate(base, held),
                                                eco_patch.evaluate(new, held), cells, args)
    lines = [f"compared {compared} loads, changed {len(changed)}"]
    lines += [f"changed load {name}/{pin}" for name, pin in changed]

    # SPARES AND TIES OF THE BASE
    free = {}
    for name, (cell, pins) in base.instances.items():
        if name.startswith(args.spare_prefix) and cell in cells and cell not in TIE_CELLS \
                and output_pin(base, cell) not in pins:
            free.setdefault(cell, []).append(name)
    ties = {0: [], 1: []}
    for name, (cell, pins) in base.instances.items():
        if cell in TIE_CELLS and TIE_CELLS[cell][0] in pins:
            ties[TIE_CELLS[cell][1]].append((name, base.net(pins[TIE_CELLS[cell][0]])))
    lines.append("free spares: " + " ".join(f"{cell}={len(names)}" for cell, names in sorted(free.items())))

    edits = [edit for edit in read_edits(args.edits) if edit["line"] not in args.drop_edit]
    rewires = []
    loads_added = {}

    def load_count(net):
        return len(base.loads.get(net, [])) + loads_added.get(net, 0)

    def rewire(instance, pin, net, kind, note=""):
        cell, pins = base.instances[instance]
        old = base.net(pins[pin]) if pin in pins else "-"
        pins[pin] = net
        loads_added[net] = loads_added.get(net, 0) + 1
        rewires.append((instance, pin, net))
        lines.append(f"{kind} {instance}/{pin} {cell}: {old} -> {net}{note}")

    # SPARES
    # Each takes the nearest free spare of its type to the first gate that
    # reads it; its named inputs leave their ties.
    spare_nets = {}
    counter = 0
    for edit in edits:
        if edit["kind"] != "spare":
            continue
        readers = [other["gate"] for other in edits if other["kind"] == "net" and other["net"] == edit["name"]]
        if not readers:
            sys.exit(f"eco_spare: spare {edit['name']} feeds no gate")
        candidates = [name for name in free.get(edit["cell"], []) if distance(places, name, readers[0]) is not None]
        if not candidates:
            sys.exit(f"eco_spare: no free spare of type {edit['cell']}")
        spare = min(candidates, key=lambda name: (distance(places, name, readers[0]), name))
        free[edit["cell"]].remove(spare)
        counter += 1
        output = f"{args.net_prefix}_{counter}"
        spare_nets[edit["name"]] = output
        lines.append(f"spare {spare} {edit['cell']} for {edit['name']}, "
                     f"{distance(places, spare, readers[0]):.1f} um from {readers[0]}")
        for pin, net in sorted(edit["inputs"].items()):
            rewire(spare, pin, base.net(net), "spare input")
        rewire(spare, output_pin(base, edit["cell"]), output, "spare output")
        base.driver[output] = (spare, output_pin(base, edit["cell"]))

    # TIES AND NETS
    for edit in edits:
        if edit["kind"] == "spare":
            continue
        if edit["gate"] not in base.instances:
            sys.exit(f"eco_spare: line {edit['line']}: no gate {edit['gate']}")
        if edit["kind"] == "tie":
            room = [(name, net) for name, net in ties[edit["level"]]
                    if load_count(net) < args.max_fanout and distance(places, name, edit["gate"]) is not None]
            if not room:
                sys.exit(f"eco_spare: no tie net of level {edit['level']} with room")
            name, net = min(room, key=lambda item: (distance(places, item[0], edit["gate"]), item[0]))
            rewire(edit["gate"], edit["pin"], net, "tie",
                   f" (tie {name}, {distance(places, name, edit['gate']):.1f} um)")
        else:
            net = spare_nets.get(edit["net"], edit["net"])
            if net not in base.driver and net not in base.ports:
                sys.exit(f"eco_spare: line {edit['line']}: {net} has no driver")
            rewire(edit["gate"], edit["pin"], net, "net")
    base.index()

    # CHECKS
    loop = logic_loop(base)
    if loop:
        sys.exit(f"eco_spare: the change closes a loop through {loop}")
    for instance, pin, net in rewires:
        count = len(base.loads.get(base.net(net), []))
        if count > args.max_fanout:
            sys.exit(f"eco_spare: {net} has {count} loads after the change")
    failures = []
    for salt in ("match", "check"):
        eco_patch.SALT[0] = salt
        still, _ = eco_patch.changed_loads(base, new, eco_patch.evaluate(base, held),
                                           eco_patch.evaluate(new, held), cells, args)
        if still:
            failures.append(f"{len(still)} loads still differ after the change on the {salt} patterns: "
                            + ", ".join(f"{name}/{pin}" for name, pin in still[:10]))

    # DEAD GATES
    # A gate that drives nothing now stays in place with its output open.
    dead = []
    for name, (cell, pins) in sorted(base.instances.items()):
        if base.kind(name) != "logic" or name.startswith(args.spare_prefix):
            continue
        outputs = [bit for pin, bit in pins.items() if base.direction(cell, pin) == "output"]
        if outputs and all(not base.loads.get(base.net(bit)) and bit not in base.ports for bit in outputs):
            dead.append((name, cell))
    lines += [f"dead gate {name} {cell} left in place" for name, cell in dead]
    used = {edit["cell"] for edit in edits if edit["kind"] == "spare"}
    lines.append("spares used: " + (" ".join(f"{cell}={sum(1 for e in edits if e.get('cell') == cell)}"
                                              for cell in sorted(used)) or "none"))
    lines.append("spares left: " + " ".join(f"{cell}={len(names)}" for cell, names in sorted(free.items())))
    ties_used = sum(1 for edit in edits if edit["kind"] == "tie")
    summary = (f"ECO_SPARE changed {len(changed)} edits {len(edits)} ties {ties_used} "
               f"spares {sum(1 for edit in edits if edit['kind'] == 'spare')} pins {len(rewires)} dead {len(dead)}")
    lines += failures + [summary + (" FAIL" if failures else " PASS")]
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(summary + (" FAIL" if failures else " PASS"))
    if failures:
        sys.exit("eco_spare: " + "; ".join(failures))
    with open(args.changes, "w") as file:
        for instance, pin, net in rewires:
            file.write(f"rewire {instance} {pin} {net}\n")


if __name__ == "__main__":
    main()
