import argparse
import os
import re
import sys
from dataclasses import dataclass, field

import odb

CHAINS = 8
TAP_CLOCK = "tck"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP = re.compile(r"^sg13g2_dllrq_")
# Cells that pass a scan bit on: buffers, delay cells and inverters
PASSING = re.compile(r"^sg13g2_(buf|dlygate\w+|inv)_")
KEEPING = re.compile(r"^sg13g2_(buf|dlygate\w+)_")


@dataclass
class Element:
    kind: str  # flop or latch
    inst: object
    clock: str  # clock port, with ! where the tree inverts it
    gate: str  # nearest clock gate, or empty


@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str = ""
    mux: object = None
    elements: list = field(default_factory=list)
    problems: list = field(default_factory=list)

    @property
    def flops(self):
        return [element for element in self.elements if element.kind == "flop"]

    @property
    def latches(self):
        return [element for element in self.elements if element.kind == "latch"]


# NET TRACING
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pad_net(block, port):
    """The core-side net of the pad on a port."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise ValueError(f"no port {port}")
    for iterm in bterm.getNet().getITerms():
        pad = iterm.getInst()
        if pad.getMaster().isPad():
            core_pin = pad.findITerm("p2c") or pad.findITerm("c2p")
            if core_pin is not None and core_pin.getNet() is not None:
                return core_pin.getNet()
    raise ValueError(f"port {port} reaches no pad")


def source_net(net):
    """The net ahead of any buffers."""
    while True:
        iterm = driver(net)
        if iterm is None or not KEEPING.match(iterm.getInst().getMaster().getName()):
            return net
        net = iterm.getInst().findITerm("A").getNet()


def clock_of(iterm):
    """Clock port, inversion and nearest clock gate of a clock pin, through buffers, inverters and gates."""
    net, inverted, gate = iterm.getNet(), False, ""
    while net is not None:
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master == "sg13g2_IOPadIn":
            port = inst.findITerm("pad").getNet().get1stBTerm().getName()
            return ("!" if inverted else "") + port, gate
        if master.startswith("sg13g2_slgcp_"):
            gate = gate or inst.getName()
            net = inst.findITerm("CLK").getNet()
        elif PASSING.match(master):
            inverted ^= master.startswith("sg13g2_inv_")
            net = inst.findITerm("A").getNet()
        else:
            return f"{inst.getName()} ({master})", gate
    return "undriven", gate


def scan_sinks(net, test_mode):
    """Scan inputs reached from a net through buffers and inverters."""
    found, waiting, visited = [], [(net, False)], set()
    while waiting:
        current, inverted = waiting.pop()
        if current.getId() in visited:
            continue
        visited.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", inst, inverted))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("latch", inst, inverted))
            elif master.startswith("sg13g2_mux2_") and pin == "A1" and inst.findITerm("S").getNet() is not None \
                    and source_net(inst.findITerm("S").getNet()).getId() == test_mode.getId():
                found.append(("mux", inst, inverted))
            elif PASSING.match(master):
                output = inst.findITerm("X") or inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    waiting.append((output.getNet(), inverted ^ master.startswith("sg13g2_inv_")))
    return found


def output_pad(net):
    """The port that a net reaches through buffers, by its output pad."""
    waiting, visited = [net], set()
    while waiting:
        current = waiting.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().isPad():
                return inst.findITerm("pad").getNet().get1stBTerm().getName()
            if iterm.isInputSignal() and KEEPING.match(inst.getMaster().getName()):
                waiting.append(inst.findITerm("X").getNet())
    return ""


def plain_name(inst):
    """An instance name as the netlist spells it, without the database's escapes."""
    return inst.getName().replace("\\", "")


def is_tap(inst):
    return clock_of(inst.findITerm("CLK"))[0].lstrip("!") == TAP_CLOCK


def trace_chains(block):
    """Each chain from its sample_data pad to the status multiplexer and pad."""
    test_mode = pad_net(block, "test_mode")
    chains = []
    for index in range(CHAINS):
        chain = Chain(index, f"sample_data[{index}]")
        chains.append(chain)
        net, seen = pad_net(block, chain.scan_in), set()
        while True:
            sinks = scan_sinks(net, test_mode)
            where = f"after {chain.elements[-1].inst.getName()}" if chain.elements else "at the scan input"
            if len(sinks) != 1:
                chain.problems.append(f"chain {index} {'forks' if sinks else 'stops'} {where}")
                break
            kind, inst, inverted = sinks[0]
            if inverted:
                chain.problems.append(f"chain {index} inverts the bit ahead of {inst.getName()}")
            if kind == "mux":
                chain.mux = inst
                chain.scan_out = output_pad(inst.findITerm("X").getNet())
                break
            if inst.getName() in seen:
                chain.problems.append(f"chain {index} loops back to {inst.getName()}")
                break
            seen.add(inst.getName())
            clock, gate = clock_of(inst.findITerm("CLK" if kind == "flop" else "GATE_N"))
            chain.elements.append(Element(kind, inst, clock, gate))
            net = inst.findITerm("Q").getNet()
            if net is None:
                chain.problems.append(f"chain {index} stops at {inst.getName()}, whose Q is open")
                break
    return chains


# REPORT
def write_report(chains, database, path):
    lines = [
        f"Scan chains of makalu, generated by scripts/chain_order.py from {os.path.basename(database)}.",
        "",
        "Shift with test_mode = 1 and scan_en = 1, and clk and spi_sclk driven with one waveform.",
        "Chain k enters on sample_data[k] and leaves on status[k] through the test_ctrl multiplexer.",
        "Position 1 takes the scan input. The last flop drives status[k], so a bit shifted in",
        "appears there after as many shift cycles as the chain has flops. A lockup latch holds",
        "its bit while its clock is high and adds no cycle.",
        "",
        f"{'chain':<7}{'scan in':<16}{'scan out':<11}{'flops':>6}{'latches':>9}  clocks",
    ]
    for chain in chains:
        clocks = ", ".join(dict.fromkeys(element.clock for element in chain.flops))
        lines.append(f"{chain.index:<7}{chain.scan_in:<16}{chain.scan_out:<11}{len(chain.flops):>6}"
                     f"{len(chain.latches):>9}  {clocks}")
    lengths = [len(chain.flops) for chain in chains]
    mean = sum(lengths) / len(lengths)
    lines.append(f"{'total':<34}{sum(lengths):>6}{sum(len(chain.latches) for chain in chains):>9}")
    lines.append(f"Lengths {min(lengths)} to {max(lengths)} flops, mean {mean:.1f}, "
                 f"largest difference from the mean {max(abs(length - mean) for length in lengths) / mean:.2%}.")
    for chain in chains:
        flops_before = 0
        for index, element in enumerate(chain.elements):
            if element.kind == "flop":
                flops_before += 1
                continue
            following = next((later.clock for later in chain.elements[index + 1:] if later.kind == "flop"), "the scan output")
            lines.append(f"Lockup latch {plain_name(element.inst)} in chain {chain.index}, after position {flops_before}, "
                         f"passes the chain from {element.clock} to {following}.")
    for chain in chains:
        lines += ["", f"Chain {chain.index}: {chain.scan_in} to {chain.scan_out} "
                      f"through {chain.mux.getName()}, {len(chain.flops)} flops", ""]
        lines.append(f"{'position':<10}{'cell':<7}{'clock':<10}{'clock gate':<48}instance")
        position = 0
        for element in chain.elements:
            if element.kind == "flop":
                position += 1
            label = str(position) if element.kind == "flop" else "-"
            lines.append(f"{label:<10}{element.kind:<7}{element.clock:<10}{element.gate or '-':<48}{plain_name(element.inst)}")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chain order of a stitched database.")
    parser.add_argument("database")
    parser.add_argument("output")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"chain_order: {args.database} does not exist")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chains = trace_chains(db.getChip().getBlock())
    problems = [problem for chain in chains for problem in chain.problems]
    if problems:
        for problem in problems:
            print(f"chain_order: {problem}")
        return 1
    write_report(chains, args.database, args.output)
    print(f"chain_order: {len(chains)} chains written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
