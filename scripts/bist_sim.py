import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from scan_shift import kit_models

BENCH = "tests/bist/bist_tb.sv"
PROCEDURE = "doc/test.rst"
CYCLE_LIMIT = 50000
PASS_CYCLES = 5125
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

# One stuck bit in each macro type, as macro, word, bit and stuck value
FAULTS = [("history", 300, 17, 1), ("context", 41, 50, 0), ("queue1", 450, 9, 0)]

# Resets pulsed this many tck into the wait of step 6
RESET_AT = 200


class CheckError(Exception):
    pass


def procedure_steps(path):
    """tck counts of the numbered steps in the sequence table of the BIST procedure."""
    steps, in_table = {}, False
    with open(path) as text:
        for line in text:
            if re.match(r"^step\s+.*\btck\s*$", line):
                in_table = True
            elif in_table and (found := re.match(r"^(\d+)\s.*\s(\d+)\s*$", line)):
                steps[int(found.group(1))] = int(found.group(2))
            elif in_table and not line.strip():
                break
    if sorted(steps) != list(range(1, 8)):
        raise CheckError(f"{path} has no sequence table of steps 1 to 7 with their tck counts")
    return steps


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
        "word": int(status, 2),
    }


def plant_fault(netlist, work, macro, address, bit, value):
    """A netlist copy whose one macro instance uses a model copy with one stuck cell."""
    instance, cell, words, width = MACROS[macro]
    if not 0 <= address < words or not 0 <= bit < width:
        raise CheckError(f"{macro} has {words} words of {width} bits, so address {address} bit {bit} does not exist")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    core_file, core_module, writes = CORES["2P" if "_2P_" in cell else "1P"]
    suffix = f"stuck_{macro}"

    # Core model: every write to the planted word keeps the stuck bit
    with open(os.path.join(sram, core_file)) as text:
        core = text.read()
    core, renamed = re.subn(rf"\bmodule {core_module}\b", f"module {core_module}_{suffix}", core)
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
    model, renamed = re.subn(rf"\bmodule {cell}\b", f"module {cell}_{suffix}", model)
    model, used = re.subn(rf"\b{core_module}\b(?=\s*#)", f"{core_module}_{suffix}", model)
    if renamed != 1 or used < 1:
        raise CheckError(f"the kit's {cell}.v does not instantiate {core_module}")
    with open(netlist) as text:
        design = text.read()
    design, swapped = re.subn(rf"^(\s*){cell}(\s+\\{re.escape(instance)}\s)", rf"\1{cell}_{suffix}\2", design, flags=re.M)
    if swapped != 1:
        raise CheckError(f"{netlist} has no instance {instance} of {cell}")

    files = []
    for name, content in ((f"{core_module}_{suffix}.v", core), (f"{cell}_{suffix}.v", model), (f"{suffix}.v", design)):
        files.append(os.path.join(work, name))
        with open(files[-1], "w") as text:
            text.write(content)
    return files[2], files[:2]


def simulate(run, models, work, wait):
    """Compiles and runs the bench; returns what it printed, parsed."""
    name, netlist, extra, plusargs = run["name"], run["netlist"], run["models"], run["plusargs"]
    program = os.path.join(work, f"{name}.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bist_tb", "-o", program, BENCH, netlist]
                              + models + extra, capture_output=True, text=True, timeout=SECONDS)
    if compiled.returncode:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "sorry: ifnone" not in line]
        raise CheckError(f"{name}: the bench does not compile: {' '.join(errors[-5:])}")
    finished = subprocess.run(["vvp", "-n", program, f"+wait={wait}"] + plusargs,
                              capture_output=True, text=True, timeout=SECONDS)
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        log.write(finished.stdout + finished.stderr)
    printed = {"ir": [], "steps": {}, "resets": []}
    for line in finished.stdout.splitlines():
        if found := re.match(r"^IR ([01]{4}) ([01xz]{4})$", line):
            printed["ir"].append(found.groups())
        elif found := re.match(r"^STEP (\d) (\d+)$", line):
            printed["steps"][int(found.group(1))] = int(found.group(2))
        elif found := re.match(r"^IDCODE ([01xz]{32})$", line):
            printed["idcode"] = found.group(1)
        elif found := re.match(r"^STATUS ([01xz]{80})$", line):
            printed["status"] = found.group(1)
        elif found := re.match(r"^PINS ([01xz]{8}) ([01xz]) ([01xz])$", line):
            printed["pins"] = found.groups()
        elif found := re.match(r"^RESET (\w+)$", line):
            printed["resets"].append(found.group(1))
        elif found := re.match(r"^END (\d+)$", line):
            printed["end"] = int(found.group(1))
    if finished.returncode or "end" not in printed or "status" not in printed:
        raise CheckError(f"{name}: the simulation ended early, see {work}/{name}.log")
    return printed


def judge(run, printed, steps, idcode):
    """Problems in what one run printed, against the procedure and the result expected."""
    problems = []
    expected_steps = dict(steps)
    if run["reset"] == "trst_n":
        expected_steps[6] += 11
    elif run["reset"] == "rst_n":
        expected_steps[6] += 10
    if printed["steps"] != expected_steps:
        problems.append(f"tck per step {printed['steps']}, the procedure gives {expected_steps}")
    if printed["resets"] != ([run["reset"]] if run["reset"] else []):
        problems.append(f"resets pulsed in the march: {printed['resets'] or 'none'}")
    if printed.get("idcode") != f"{idcode:032b}":
        problems.append(f"IDCODE read {printed.get('idcode')}, expected {idcode:032b}")
    for code, captured in printed["ir"]:
        if captured != "0001":
            problems.append(f"the instruction register captured {captured} while {code} was loaded")
    if len(printed["ir"]) != (3 if run["reset"] else 2):
        problems.append(f"{len(printed['ir'])} instruction scans")
    if printed.get("pins") != ("00000000", "0", "0"):
        problems.append(f"status, irq and spi_miso read {printed.get('pins')} at the status read, expected all 0")
    if re.search(r"[xz]", printed["status"]):
        problems.append(f"the status holds unknown bits: {printed['status']}")
        return "status unknown", problems
    status = decode(printed["status"])

    # A march stopped by rst_n leaves a status of all zeros.
    if run["reset"] == "rst_n":
        if status["word"]:
            problems.append(f"BIST_STATUS {status['word']:020x} after rst_n in the march, expected 0")
        return f"BIST_STATUS {status['word']:020x}", problems

    flags = [NAMES[index] for index in range(6) if status["fail"][index]]
    want = [run["fault"][0]] if run["fault"] else []
    if flags != want:
        problems.append(f"fail flags {', '.join(flags) or 'none'}, expected {', '.join(want) or 'none'}")
    for index, macro in enumerate(NAMES):
        address = status["address"][index]
        if run["fault"] and macro == run["fault"][0]:
            if address != run["fault"][1]:
                problems.append(f"{macro} first failing address {address}, expected {run['fault'][1]}")
        elif address:
            problems.append(f"{macro} address {address} without a fault planted there")
    if not status["done"] or status["running"] or status["spare"]:
        problems.append(f"done {status['done']}, running {status['running']}, bits 63:62 {status['spare']}")
    if status["cycles"] != PASS_CYCLES or status["cycles"] >= CYCLE_LIMIT:
        problems.append(f"{status['cycles']} cycles, expected {PASS_CYCLES} (limit {CYCLE_LIMIT})")
    summary = (f"BIST_STATUS {status['word']:020x}, {status['cycles']} clk cycles, "
               f"fail flags {''.join(str(flag) for flag in status['fail'])} (ring0 first)")
    for index in range(6):
        if status["fail"][index]:
            summary += f", {NAMES[index]} first failing address {status['address'][index]}"
    return summary, problems


def main():
    parser = argparse.ArgumentParser(description="Runs the production BIST sequence through the TAP on a netlist, "
                                                 "clean, with a reset in the march, and with planted stuck bits.")
    parser.add_argument("netlist")
    parser.add_argument("--work", help="folder for the compiled benches and model copies")
    parser.add_argument("--procedure", default=PROCEDURE, help="document whose sequence table the bench must follow")
    parser.add_argument("--idcode", required=True, type=lambda value: int(value, 16),
                        help="the release's IDCODE, in hexadecimal")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    try:
        steps = procedure_steps(args.procedure)
        if not os.path.isfile(args.netlist):
            raise CheckError(f"{args.netlist} does not exist")
        work = args.work or os.path.join(os.path.dirname(args.netlist), "checks", "bist")
        os.makedirs(work, exist_ok=True)
        models = kit_models(work)
        runs = [{"name": "good", "netlist": args.netlist, "models": [], "plusargs": [], "fault": None, "reset": ""},
                {"name": "trst_n", "netlist": args.netlist, "models": [], "plusargs": [f"+trst_at={RESET_AT}"],
                 "fault": None, "reset": "trst_n"},
                {"name": "rst_n", "netlist": args.netlist, "models": [], "plusargs": [f"+rst_at={RESET_AT}"],
                 "fault": None, "reset": "rst_n"}]
        for macro, address, bit, value in FAULTS:
            planted, planted_models = plant_fault(args.netlist, work, macro, address, bit, value)
            runs.append({"name": f"planted_{macro}", "netlist": planted, "models": planted_models, "plusargs": [],
                         "fault": (macro, address, bit, value), "reset": ""})
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda run: simulate(run, models, work, steps[6]), runs))
    except (CheckError, OSError, KeyError, subprocess.TimeoutExpired, ValueError) as error:
        print(f"FAIL bist: {error}")
        return 1

    failed = 0
    for run, printed in zip(runs, results):
        summary, problems = judge(run, printed, steps, args.idcode)
        label = run["name"]
        if run["fault"]:
            label += f" (word {run['fault'][1]} bit {run['fault'][2]} stuck at {run['fault'][3]})"
        elif run["reset"]:
            label += f" pulsed {RESET_AT} tck into the wait"
        print(f"{'FAIL' if problems else 'PASS'} {label}: {summary}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    print(f"bist: {len(runs) - failed} of {len(runs)} runs as expected on {args.netlist}, "
          f"{sum(steps.values())} tck in the sequence")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
