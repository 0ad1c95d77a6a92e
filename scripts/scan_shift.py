import argparse
import os
import re
import subprocess
import sys

BENCH = "tests/scan/scan_shift_tb.sv"
CHAINS = 8
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
MACRO_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]


def chain_lengths(path):
    """Flops on each chain, from the summary table of the chain order file."""
    lengths = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"^(\d+)\s+sample_data\[(\d+)\]\s+status\[(\d+)\]\s+(\d+)\s+\d+\s", line)
            if found and found.group(1) == found.group(2) == found.group(3):
                lengths[int(found.group(1))] = int(found.group(4))
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def kit_models(work):
    """The kit's cell, pad and SRAM models for Icarus."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")

    # Zero-delay flops behind a clock gate sample their neighbour's new value,
    # so every flop and latch output gets 50 ps.
    with open(os.path.join(cells, "sg13g2_stdcell.v")) as text:
        model = text.read()
    model, count = re.subn(r"\bbuf \(Q, int_fwire_IQ\);", "buf #(0.05) (Q, int_fwire_IQ);", model)
    if count == 0:
        raise ValueError("the kit's cell models have no flop output to delay")
    delayed = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(delayed, "w") as text:
        text.write(model)

    # The bond pad is a layout cell with nothing to simulate.
    bondpad = os.path.join(work, "bondpad_70x70.v")
    with open(bondpad, "w") as text:
        text.write("module bondpad_70x70 (inout pad);\nendmodule\n")

    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    return [os.path.join(cells, "sg13g2_udp.v"), delayed, os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"), bondpad] + \
        [os.path.join(sram, f"{name}.v") for name in MACROS + MACRO_CORES]


def delay_of(inputs, outputs, chain, longest):
    """The one shift delay at which a chain's output repeats its input, or None."""
    matches = []
    for delay in range(1, longest + 1):
        if all(outputs[cycle][chain] == inputs[cycle - delay][chain] for cycle in range(delay, len(outputs))):
            matches.append(delay)
    return matches[0] if len(matches) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Shifts random bits through every scan chain of a netlist in Icarus.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order file written by scripts/chain_order.py")
    parser.add_argument("--work", help="folder for the compiled bench (default: beside the netlist)")
    args = parser.parse_args()

    try:
        lengths = chain_lengths(args.chains)
        if not os.path.isfile(args.netlist):
            raise OSError(f"{args.netlist} does not exist")
        work = args.work or os.path.join(os.path.dirname(args.netlist), "scan_shift")
        os.makedirs(work, exist_ok=True)
        models = kit_models(work)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    # Two chain lengths of random bits leave over one length to compare.
    cycles = 2 * max(lengths.values()) + 100
    program = os.path.join(work, "scan_shift.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", program,
                               BENCH, args.netlist] + models, capture_output=True, text=True)
    if compiled.returncode:
        print(compiled.stdout + compiled.stderr)
        print("FAIL scan shift: the netlist does not compile")
        return 1
    run = subprocess.run(["vvp", "-n", program, f"+cycles={cycles}"], capture_output=True, text=True)
    with open(os.path.join(work, "scan_shift.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    inputs, outputs = [], []
    for line in run.stdout.splitlines():
        found = re.match(r"^SHIFT \d+ ([01xz]{8}) ([01xz]{8})$", line)
        if found:
            inputs.append(found.group(1)[::-1])
            outputs.append(found.group(2)[::-1])
    if run.returncode or len(outputs) != cycles:
        print(f"FAIL scan shift: the simulation printed {len(outputs)} of {cycles} cycles")
        return 1

    failed = 0
    for chain in range(CHAINS):
        delay = delay_of(inputs, outputs, chain, max(lengths.values()) + 50)
        good = delay == lengths[chain]
        failed += not good
        found = f"{delay} cycles" if delay else "no single delay"
        print(f"{'PASS' if good else 'FAIL'} chain {chain}: sample_data[{chain}] reaches status[{chain}] after {found}, "
              f"expected {lengths[chain]}")
    print(f"scan shift: {CHAINS - failed} of {CHAINS} chains pass, {cycles} shift cycles at 25 MHz")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
