import argparse
import os
import re
import subprocess
import sys

from scan_shift import kit_models

BENCH = "tests/bist/bist_tb.sv"
CYCLE_LIMIT = 50000
SECONDS = 1800

# Fail flag order of BIST_STATUS
MACROS = {
    "ring0": ("u_core.u_capture_ring.u_ring0.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 512, 64),
    "ring1": ("u_core.u_capture_ring.u_ring1.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 512, 64),
    "history": ("u_core.u_correlator.u_history.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 512, 64),
    "context": ("u_core.u_demodulator.u_context.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", 64, 64),
    "queue0": ("u_core.u_frame_queue.u_queue0.u_macro", "RM_IHPSG13_2P_512x32_c2_bm_bist", 512, 32),
    "queue1": ("u_core.u_frame_queue.u_queue1.u_macro", "RM_IHPSG13_2P_512x32_c2_bm_bist", 512, 32),
}
NAMES = list(MACROS)
CORES = {"1P": ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM_1P_behavioral_bm_bist", 1),
         "2P": ("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "SRAM_2P_behavioral_bm_bist", 2)}


class CheckError(Exception):
    pass


def decode(status):
    """BIST_STATUS as printed by the bench (bit 79 first) into its fields."""
    bits = [int(bit) for bit in reversed(status)]

    def field(low, width):
        return sum(bits[low + k] << k for k in range(width))

    return {
        "done": bits[0],
        "running": bits[1],
        "fail": [bits[2 + index] for index in range(6)],
        "address": [field(8 + 9 * index, 9) for index in range(6)],
        "spare": field(62, 2),
        "cycles": field(64, 16),
    }


def plant_fault(netlist, work, macro, address, bit, value):
    """A netlist copy whose one macro instance uses a model copy with one stuck cell."""
    instance, cell, words, width = MACROS[macro]
    if not 0 <= address < words or not 0 <= bit < width:
        raise CheckError(f"{macro} has {words} words of {width} bits, so address {address} bit {bit} does not exist")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    core_file, core_module, writes = CORES["2P" if "_2P_" in cell else "1P"]

    # Core model: every write to the planted word keeps the stuck bit
    with open(os.path.join(sram, core_file)) as text:
        core = text.read()
    core, renamed = re.subn(rf"\bmodule {core_module}\b", f"module {core_module}_stuck", core)
    core, changed = re.subn(r"(\b(?:memory|mem_arr)\[(\w*ADDR_MUX)\] <= )([^;]+);", r"\1stuck_cell(\2, \3);", core)
    if renamed != 1 or changed != writes:
        raise CheckError(f"the kit's {core_file} no longer has the writes that the fault is planted in")
    stuck = (f"function [P_DATA_WIDTH-1:0] stuck_cell(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);\n"
             f"  begin\n    stuck_cell = word;\n    if (address == {address})\n      stuck_cell[{bit}] = 1'b{value};\n  end\n"
             f"endfunction\n\nendmodule")
    core = core[:core.rindex("endmodule")] + stuck + core[core.rindex("endmodule") + len("endmodule"):]

    # Macro model and netlist: only the planted instance takes the copy
    with open(os.path.join(sram, f"{cell}.v")) as text:
        model = text.read()
    model, renamed = re.subn(rf"\bmodule {cell}\b", f"module {cell}_stuck", model)
    model, used = re.subn(rf"\b{core_module}\b(?=\s*#)", f"{core_module}_stuck", model)
    if renamed != 1 or used < 1:
        raise CheckError(f"the kit's {cell}.v does not instantiate {core_module}")
    with open(netlist) as text:
        design = text.read()
    design, swapped = re.subn(rf"^(\s*){cell}(\s+\\{re.escape(instance)}\s)", rf"\1{cell}_stuck\2", design, flags=re.M)
    if swapped != 1:
        raise CheckError(f"{netlist} has no instance {instance} of {cell}")

    files = []
    for name, content in ((f"{core_module}_stuck.v", core), (f"{cell}_stuck.v", model), ("planted.v", design)):
        files.append(os.path.join(work, name))
        with open(files[-1], "w") as text:
            text.write(content)
    return files[2], files[:2]


def simulate(netlist, extra, models, work, name, polls):
    """Compiles and runs the bench; returns the decoded final status and the cycles until done was seen."""
    program = os.path.join(work, f"{name}.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bist_tb", "-o", program, BENCH, netlist]
                              + models + extra, capture_output=True, text=True, timeout=SECONDS)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "sorry: ifnone" not in line]
    if compiled.returncode:
        print("\n".join(errors[-20:]))
        raise CheckError(f"{name}: the bench does not compile")
    run = subprocess.run(["vvp", "-n", program, f"+polls={polls}"], capture_output=True, text=True, timeout=SECONDS)
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    captures, done = [], None
    for line in run.stdout.splitlines():
        if found := re.match(r"^IR ([01]{4}) ([01xz]{4})$", line):
            captures.append(found.groups())
        elif found := re.match(r"^DONE ([01]{80}) (\d+)$", line):
            done = (decode(found.group(1)), int(found.group(2)))
        elif re.match(r"^DONE ", line):
            raise CheckError(f"{name}: the status holds unknown bits: {line}")
        elif line.startswith("TIMEOUT"):
            raise CheckError(f"{name}: done never rose, {line.lower()}")
    if run.returncode or done is None or len(captures) != 2:
        raise CheckError(f"{name}: the simulation ended without a status, see {work}/{name}.log")
    for code, captured in captures:
        if captured != "0001":
            raise CheckError(f"{name}: the instruction register captured {captured} while {code} was loaded")
    return done


def judge(name, status, seen, expected):
    """Problems in a final status, against the one fault expected (or None)."""
    problems = []
    flags = [NAMES[index] for index in range(6) if status["fail"][index]]
    want = [expected[0]] if expected else []
    if flags != want:
        problems.append(f"fail flags {', '.join(flags) or 'none'}, expected {', '.join(want) or 'none'}")
    for index, macro in enumerate(NAMES):
        address = status["address"][index]
        if expected and macro == expected[0]:
            if address != expected[1]:
                problems.append(f"{macro} first failing address {address}, expected {expected[1]}")
        elif address and not status["fail"][index]:
            problems.append(f"{macro} address {address} without its fail flag")
    if status["running"] or status["spare"]:
        problems.append(f"running {status['running']} and bits 63:62 {status['spare']} with done set")
    if not 0 < status["cycles"] < CYCLE_LIMIT:
        problems.append(f"{status['cycles']} cycles, the limit is {CYCLE_LIMIT}")
    summary = (f"{name}: {status['cycles']} clk cycles in the pass, done seen {seen} cycles after Update-DR, "
               f"fail flags {''.join(str(flag) for flag in status['fail'])} (ring0 first)")
    if expected:
        summary += f", {expected[0]} first failing address {status['address'][NAMES.index(expected[0])]}"
    return summary, problems


def main():
    parser = argparse.ArgumentParser(description="Runs the march test through the TAP on a netlist, "
                                                 "without and then with a planted stuck bit.")
    parser.add_argument("netlist")
    parser.add_argument("--work", help="folder for the compiled benches and model copies")
    parser.add_argument("--macro", choices=NAMES, default="history")
    parser.add_argument("--address", type=int, default=300)
    parser.add_argument("--bit", type=int, default=17)
    parser.add_argument("--stuck", type=int, choices=[0, 1], default=1)
    parser.add_argument("--polls", type=int, default=40, help="status reads before giving up (8.6 us each)")
    args = parser.parse_args()

    failed = 0
    try:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"{args.netlist} does not exist")
        work = args.work or os.path.join(os.path.dirname(args.netlist), "checks", "bist")
        os.makedirs(work, exist_ok=True)
        models = kit_models(work)
        planted, planted_models = plant_fault(args.netlist, work, args.macro, args.address, args.bit, args.stuck)
        runs = [("good", args.netlist, [], None),
                ("planted", planted, planted_models, (args.macro, args.address))]
        for name, netlist, extra, expected in runs:
            (status, seen) = simulate(netlist, extra, models, work, name, args.polls)
            summary, problems = judge(name, status, seen, expected)
            print(f"{'FAIL' if problems else 'PASS'} {summary}")
            for problem in problems:
                print(f"  {problem}")
            failed += bool(problems)
    except (CheckError, OSError, KeyError, subprocess.TimeoutExpired, ValueError) as error:
        print(f"FAIL bist: {error}")
        return 1

    print(f"bist: {2 - failed} of 2 runs as expected on {args.netlist}, "
          f"planted {args.macro} address {args.address} bit {args.bit} stuck at {args.stuck}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
