"""Functional patch of a routed netlist from a resynthesized one."""

import argparse
import fnmatch
import hashlib
import re
import sys

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


# LIBERTY
def read_liberty(path):
    """Cells with their pins' directions, functions and clock flags, and whether they hold state."""
    text = open(path).read()
    cells = {}
    for found in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = found.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = text[start:index]
        pins = {}
        # A scan cell's test_cell group names its pins again, after the cell's own.
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            if pin.group(1) in pins:
                continue
            head = body[pin.end():pin.end() + 4000].split("timing")[0]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "input",
                "function": function.group(1) if function else None,
                "clock": bool(re.search(r"\bclock\s*:\s*true", head)),
            }
        state = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
        cells[found.group(1)] = {"pins": pins, "state": state}
    return cells


def compile_function(function):
    """A Liberty function as a Python expression over pin values."""
    words = []
    for token in re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", function):
        if token == "0":
            words.append("0")
        elif token == "1":
            words.append("MASK")
        elif token[0].isalpha() or token[0] == "_":
            words.append(f"pins['{token}']")
        else:
            words.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}[token])
    return compile(f"({' '.join(words)}) & MASK", function, "eval")


# VERILOG
def strip(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    """Ports, buses, and each instance's cell and pin-to-net map, one bit a pin."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index("module"):text.index("endmodule")]
    statements = [statement.strip() for statement in body.split(";")]
    widths = {}
    ports = {}
    instances = {}
    aliases = []
    token = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    for statement in statements[1:]:
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [strip(name.strip() + " ") for name in re.findall(token, declaration.group(5) + " ")]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    widths[name] = (high, low)
                    bits = [f"{name}[{bit}]" for bit in range(high, low - 1 if high >= low else low + 1, -1 if high >= low else 1)]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        ports[bit] = kind
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases.append((expand(left.strip(), widths), expand(right.strip(), widths)))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"eco_patch: {path}: cannot read '{statement[:80]}'")
        cell = instance.group(1)
        name = strip(instance.group(2))
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", instance.group(3)):
            connections[pin] = expand(value, widths) if value else []
        instances[name] = (cell, connections)
    return ports, widths, instances, aliases


def expand(value, widths):
    """The bits of a connection, most significant first."""
    value = value.strip()
    if value.startswith("{"):
        bits = []
        for part in split_concatenation(value[1:-1]):
            bits += expand(part, widths)
        return bits
    constant = re.match(r"^(\d+)'b([01xz]+)$", value)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2).rjust(int(constant.group(1)), "0")]
    name = strip(value + " ") if value.startswith("\\") else value
    select = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if select and not value.startswith("\\"):
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{select.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths and not re.search(r"\[\d+\]$", name):
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = re.search(r"\s", text[index:])
            stop = index + end.start() + 1 if end else len(text)
            current += text[index:stop]
            index = stop
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
        index += 1
    if current.strip():
        parts.append(current.strip())
    return parts


class Netlist:
    def __init__(self, path, cells):
        self.ports, widths, instances, aliases = read_netlist(path)
        self.cells = cells
        self.instances = {}
        for name, (cell, connections) in instances.items():
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            self.instances[name] = [cell, pins]
        self.alias = {}
        for left, right in aliases:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.index()

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def direction(self, cell, pin):
        known = self.cells.get(cell)
        base = pin.split("[")[0]
        if known and base in known["pins"]:
            return known["pins"][base]["direction"]
        return None

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, bit in pins.items():
                net = self.net(bit)
                if self.direction(cell, pin) == "output" or (cell not in self.cells and self.outputs_of(cell, pin)):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def outputs_of(self, cell, pin):
        return pin in OTHER_OUTPUTS.get(cell, ()) or pin.split("[")[0] in OTHER_OUTPUTS.get(cell, ())

    def kind(self, name):
        cell = self.instances[name][0]
        known = self.cells.get(cell)
        if known is None:
            return "other"
        return "state" if known["state"] else "logic"


OTHER_OUTPUTS = {}


# Wide ORs and compares are all but constant under even odds, so the
# patterns come in eight groups with a source's chance of a one at 1/2, 1/2,
# 1/4, 3/4, 1/16, 15/16, 1/64 and 63/64.
GROUP = PATTERNS // 8
DRAWS = (1, 1, 2, 2, 4, 4, 6, 6)


SALT = ["match"]


def source_value(key):
    value = 0
    for group, draws in enumerate(DRAWS):
        bits = (1 << GROUP) - 1
        for draw in range(draws):
            digest = hashlib.shake_256(f"{SALT[0]} {key} {group} {draw}".encode()).digest(GROUP // 8)
            bits &= int.from_bytes(digest, "little")
        if group in (3, 5, 7):
            bits ^= (1 << GROUP) - 1
        value |= bits << (group * GROUP)
    return value


def evaluate(netlist, held):
    """Signatures of every net: sources random by name, logic evaluated."""
    values = {}
    functions = {}

    def source(net):
        if net.startswith("1'b"):
            return MASK if net == "1'b1" else 0
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            return None if netlist.kind(name) == "logic" else source_value(f"{name}/{pin}")
        if net in held:
            return held[net]
        return source_value(f"port {net}")

    for start in list(netlist.driver) + list(netlist.loads):
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = source(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            cell, pins = netlist.instances[name]
            inputs = {other: netlist.net(bit) for other, bit in pins.items() if other != pin}
            missing = [bit for bit in inputs.values() if bit not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in functions:
                function = netlist.cells[cell]["pins"][pin]["function"]
                if function is None:
                    sys.exit(f"eco_patch: {cell}/{pin} has no function")
                functions[key] = compile_function(function)
            values[net] = eval(functions[key], {"MASK": MASK}, {"pins": {other: values[bit] for other, bit in inputs.items()}})
            stack.pop()
    return values


def read_places(path):
    """Instance locations from the released DEF, in database units."""
    places = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                parts = line.split()
                found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    places[parts[1].replace("\\", "")] = (int(found.group(1)), int(found.group(2)))
    return places


def changed_loads(released, new, old_values, new_values, cells, args):
    """Inputs of registers, clock gates, macros and pads whose function differs.

    Those cells keep their names, so each of their inputs is compared with
    its namesake; clock pins are not.
    """
    changed = []
    compared = 0
    for name, (cell, pins) in new.instances.items():
        if new.kind(name) == "logic":
            continue
        if name not in released.instances:
            sys.exit(f"eco_patch: {name} is not in the released netlist")
        old_cell, old_pins = released.instances[name]
        for pin, bit in pins.items():
            base = pin.split("[")[0]
            info = cells.get(cell, {}).get("pins", {}).get(base)
            if info and (info["clock"] or info["direction"] == "output"):
                continue
            if not info and released.outputs_of(cell, pin):
                continue
            if any(fnmatch.fnmatch(f"{name}/{pin}", pattern) for pattern in args.skip_load):
                continue
            if pin not in old_pins:
                sys.exit(f"eco_patch: {name}/{pin} is not in the released netlist")
            compared += 1
            if new_values[new.net(bit)] != old_values[released.net(old_pins[pin])]:
                changed.append((name, pin))
    for port, kind in new.ports.items():
        if kind != "output" or any(fnmatch.fnmatch(port, pattern) for pattern in args.skip_port):
            continue
        compared += 1
        if new_values[new.net(port)] != old_values[released.net(port)]:
            sys.exit(f"eco_patch: output {port} changed, which no register explains")
    return changed, compared


def main():
    global PATTERNS, MASK, GROUP
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports rewired after synthesis")
    parser.add_argument("--skip-load", action="append", default=[], help="INSTANCE/PIN rewired after synthesis")
    parser.add_argument("--prefix", default="eco1p1")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads a reused net may reach")
    parser.add_argument("--patterns", type=int, default=PATTERNS, help="patterns a seed, a multiple of 512")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    PATTERNS = args.patterns
    MASK = (1 << PATTERNS) - 1
    GROUP = PATTERNS // 8

    cells = read_liberty(args.liberty)
    # Pads and macros: outputs by name, the rest are loads
    for cell, pins in (("sg13g2_IOPadIn", ("p2c",)), ("sg13g2_IOPadOut16mA", ()), ("sg13g2_IOPadOut4mA", ()),
                       ("sg13g2_IOPadInOut16mA", ("p2c",)), ("sg13g2_IOPadInOut4mA", ("p2c",))):
        OTHER_OUTPUTS[cell] = pins
    for cell in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"):
        OTHER_OUTPUTS[cell] = ("A_DOUT",)
    OTHER_OUTPUTS["RM_IHPSG13_2P_512x32_c2_bm_bist"] = ("A_DOUT", "B_DOUT")

    released = Netlist(args.released, cells)
    new = Netlist(args.new, cells)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    old_values = evaluate(released, held)
    new_values = evaluate(new, held)

    changed, compared = changed_loads(released, new, old_values, new_values, cells, args)

    # FREED LOADS
    # The gates that only the changed loads use go unless the patch reuses
    # them, so their inputs do not count against a net's fanout.
    freed = set()
    cut = {(name, pin) for name, pin in changed}
    while True:
        more = set()
        for name, (cell, pins) in released.instances.items():
            if name in freed or released.kind(name) != "logic":
                continue
            outputs = [bit for pin, bit in pins.items() if released.direction(cell, pin) == "output"]
            if outputs and all(released.net(bit) not in released.ports and all(
                    load in cut or load[0] in freed for load in released.loads.get(released.net(bit), []))
                    for bit in outputs):
                more.add(name)
        if not more:
            break
        freed |= more

    def load_count(net):
        return sum(1 for load in released.loads.get(net, []) if load[0] not in freed)

    # REUSE
    # A net of the new cone whose signature an existing net has is taken from
    # the released netlist, from the driver nearest the changed load.
    places = read_places(args.def_file)
    if not places:
        sys.exit(f"eco_patch: {args.def_file} gives no placed component")
    by_value = {}
    for net, value in old_values.items():
        if net in released.driver or net.startswith("1'b") or released.ports.get(net) == "input":
            by_value.setdefault(value, []).append(net)

    def distance(net, target):
        driver = released.driver.get(net)
        if not driver or driver[0] not in places or target not in places:
            return 1 << 62
        (x1, y1), (x2, y2) = places[driver[0]], places[target]
        return abs(x1 - x2) + abs(y1 - y2)

    # A reused net takes one more load each time, up to the fanout limit.
    extra_loads = {}

    def take(candidates, target):
        room = [net for net in candidates
                if load_count(net) + extra_loads.get(net, 0) < args.max_fanout]
        if not room:
            return None
        net = min(room, key=lambda candidate: (distance(candidate, target), candidate))
        extra_loads[net] = extra_loads.get(net, 0) + 1
        return net

    # A register output whose every copy is at the fanout limit gets a buffer,
    # which takes the nearest of the copy's loads with it.
    moved_loads = []

    def split(value, target):
        full = min(by_value[value], key=lambda candidate: (distance(candidate, target), candidate))
        loads = [load for load in released.loads.get(full, [])
                 if load[0] not in freed and load not in [(name, pin) for name, pin, _ in moved_loads]]
        if not loads:
            sys.exit(f"eco_patch: {full} has no load to move")
        def load_distance(load):
            if load[0] not in places or target not in places:
                return 1 << 62
            (x1, y1), (x2, y2) = places[load[0]], places[target]
            return abs(x1 - x2) + abs(y1 - y2)
        moved = min(loads, key=lambda load: (load_distance(load), load))
        counter[0] += 1
        instance = f"{args.prefix}_cell_{counter[0]}"
        output = f"{args.prefix}_net_{counter[0]}"
        added[instance] = "sg13g2_buf_1"
        connections.append((instance, "X", output))
        connections.append((instance, "A", full))
        moved_loads.append((moved[0], moved[1], output))
        by_value[value].append(output)
        extra_loads[output] = 2
        return output

    added = {}
    new_nets = {}
    connections = []
    counter = [0]

    def bring(net, target):
        """The released net that carries the new net's function, made if need be."""
        net = new.net(net)
        value = new_values[net]
        if net in new_nets:
            return new_nets[net]
        if value in by_value:
            reused = take(by_value[value], target)
            if reused:
                return reused
        # An existing net of the opposite sense costs one inverter.
        inverse = value ^ MASK
        logic = net in new.driver and new.kind(new.driver[net][0]) == "logic"
        source = take(by_value.get(inverse, []), target) if logic else None
        if source:
            counter[0] += 1
            instance = f"{args.prefix}_cell_{counter[0]}"
            output = f"{args.prefix}_net_{counter[0]}"
            new_nets[net] = output
            added[instance] = "sg13g2_inv_1"
            connections.append((instance, "Y", output))
            connections.append((instance, "A", source))
            return output
        if not logic:
            if value not in by_value:
                sys.exit(f"eco_patch: no released net carries {net}")
            return split(value, target)
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        counter[0] += 1
        instance = f"{args.prefix}_cell_{counter[0]}"
        output = f"{args.prefix}_net_{counter[0]}"
        new_nets[net] = output
        added[instance] = cell
        connections.append((instance, pin, output))
        for other, bit in sorted(pins.items()):
            if other != pin:
                connections.append((instance, other, bring(bit, target)))
        return output

    rewired = []
    for name, pin in changed:
        root = bring(new.instances[name][1][pin], name)
        rewired.append((name, pin, released.net(released.instances[name][1][pin]), root))

    # SWEEP
    # Gates that drive nothing once the changed loads are rewired go, and so
    # in turn do their own drivers.
    for name, pin, old_net, root in rewired:
        released.instances[name][1][pin] = root
    for name, pin, net in moved_loads:
        released.instances[name][1][pin] = net
    for instance, cell in added.items():
        released.instances[instance] = [cell, {}]
    for instance, pin, net in connections:
        released.instances[instance][1][pin] = net
    released.index()
    removed = []
    while True:
        dead = []
        for name, (cell, pins) in released.instances.items():
            if released.kind(name) != "logic" or name in added:
                continue
            outputs = [bit for pin, bit in pins.items() if released.direction(cell, pin) == "output"]
            if outputs and all(not released.loads.get(released.net(bit)) and bit not in released.ports for bit in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            removed.append((name, released.instances[name][0]))
            del released.instances[name]
        released.index()

    # FANOUT
    for instance, pin, net in connections + [(name, pin, net) for name, pin, net in moved_loads]:
        count = len(released.loads.get(released.net(net), []))
        if count > args.max_fanout and not net.startswith("1'b"):
            sys.exit(f"eco_patch: {net} has {count} loads after the patch")

    # CHECK
    # The patched netlist is simulated again on patterns of another seed, and
    # every compared load must then match the resynthesized netlist.
    SALT[0] = "check"
    still, _ = changed_loads(released, new, evaluate(released, held), evaluate(new, held), cells, args)
    if still:
        sys.exit(f"eco_patch: {len(still)} loads still differ after the patch: "
                 + ", ".join(f"{name}/{pin}" for name, pin in still[:10]))

    # CONE SIZES
    # Whole cones of the changed inputs bound the patch: at most the new
    # netlist's gates can be added and the released netlist's removed.
    def cone(netlist, roots):
        gates = set()
        stack = list(roots)
        while stack:
            net = netlist.net(stack.pop())
            driver = netlist.driver.get(net)
            if not driver or driver[0] in gates or netlist.kind(driver[0]) != "logic":
                continue
            gates.add(driver[0])
            stack.extend(bit for pin, bit in netlist.instances[driver[0]][1].items() if pin != driver[1])
        return gates

    new_cone = cone(new, [new.instances[name][1][pin] for name, pin in changed])
    old_cone = cone(Netlist(args.released, cells), [old_net for name, pin, old_net, root in rewired])

    # OUTPUT
    with open(args.changes, "w") as file:
        for instance, cell in added.items():
            file.write(f"add {instance} {cell}\n")
        for instance, pin, net in connections:
            if not net.startswith("1'b") and net not in released.driver and net not in released.ports:
                sys.exit(f"eco_patch: {instance}/{pin} would be left on undriven net {net}")
            file.write(f"connect {instance} {pin} {net}\n")
        for name, pin, old_net, root in rewired:
            file.write(f"rewire {name} {pin} {root}\n")
        for name, pin, net in moved_loads:
            file.write(f"rewire {name} {pin} {net}\n")
        for name, cell in removed:
            file.write(f"remove {name} {cell}\n")
    with open(args.report, "w") as file:
        file.write(f"compared {compared} loads, changed {len(changed)}\n")
        for name, pin, old_net, root in rewired:
            file.write(f"changed {name}/{pin} from {old_net} to {root}\n")
        for name, pin, net in moved_loads:
            file.write(f"moved load {name}/{pin} to the new buffer on {net}\n")
        file.write(f"added {len(added)} removed {len(removed)}\n")
        file.write(f"cones: {len(new_cone)} gates resynthesized, {len(old_cone)} gates released\n")
        for instance, cell in added.items():
            file.write(f"added {instance} {cell}\n")
        for name, cell in removed:
            file.write(f"removed {name} {cell}\n")
    print(f"ECO_PATCH compared {compared} changed {len(changed)} added {len(added)} removed {len(removed)} "
          f"cone_new {len(new_cone)} cone_released {len(old_cone)}")


if __name__ == "__main__":
    main()
