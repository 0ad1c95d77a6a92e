import argparse
import json
import os
import re
import subprocess
import sys

from scan_shift import kit_models

BENCH = "tests/reset/reset_tb.sv"
OUTPUTS = 10
CONTROLS = 17
SECONDS = 900

# Icarus rejects a part-select after a variable index into a packed array, so
# the simulated copy takes the equivalent cast.
ICARUS_REWRITES = {
    "rtl/scheduler.sv": [(r"\btag_last\[i\]\[9:0\]", "10'(tag_last[i])")],
}


class CheckError(Exception):
    pass


def output_pads(models, work):
    """The kit's pad models with the output pads' pad pin as an output.

    The RTL top declares its outputs as variables, which Icarus will not
    connect to the kit's inout pad pin.
    """
    kit = next(path for path in models if os.path.basename(path) == "sg13g2_io.v")
    with open(kit) as text:
        model = text.read()

    def to_output(found):
        return found.group(0).replace("inout pad;", "output pad;")

    model, count = re.subn(r"module sg13g2_IOPadOut\w+ \(.*?endmodule", to_output, model, flags=re.S)
    if count == 0 or "output pad;" not in model:
        raise CheckError("the kit's pad models have no output pad to convert")
    copy = os.path.join(work, "sg13g2_io_outputs.v")
    with open(copy, "w") as text:
        text.write(model)
    return [copy if path == kit else path for path in models]


def icarus_copies(files, originals, work):
    """Each file with a construct that Icarus cannot read, replaced by a rewritten copy."""
    result = []
    for path, original in zip(files, originals):
        # A patched copy keeps the project's paths below its own folder.
        rewrites = next((value for key, value in ICARUS_REWRITES.items()
                         if original == key or original.endswith("/" + key)), None)
        if rewrites:
            with open(path) as text:
                source = text.read()
            for pattern, replacement in rewrites:
                source = re.sub(pattern, replacement, source)
            path = os.path.join(work, "rtl", os.path.basename(original))
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as text:
                text.write(source)
        result.append(path)
    return result


def simulate(name, sources, models, work, defines):
    program = os.path.join(work, f"{name}.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-s", "reset_tb", "-o", program, BENCH]
                              + sources + models, capture_output=True, text=True, timeout=SECONDS)
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "sorry: ifnone" not in line]
    if compiled.returncode:
        print("\n".join(messages[-20:]))
        raise CheckError(f"{name}: the bench does not compile")
    run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=SECONDS)
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    unknown, checked = [], None
    for line in run.stdout.splitlines():
        if line.startswith("UNKNOWN "):
            unknown.append(line[len("UNKNOWN "):])
        elif found := re.match(r"^CHECKED (\d+) outputs and (\d+) controls over (\d+) cycles, and tdo after trst_n, (\d+) unknown$", line):
            checked = [int(value) for value in found.groups()]
    if run.returncode or checked is None:
        raise CheckError(f"{name}: the simulation ended without its summary, see {work}/{name}.log")
    if checked[:2] != [OUTPUTS, CONTROLS] or checked[3] != len(unknown):
        raise CheckError(f"{name}: the bench watched {checked[0]} outputs and {checked[1]} controls "
                         f"and reported {len(unknown)} of {checked[3]} unknowns")
    return unknown, checked[2]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL and a netlist: "
                                                 "no output or memory control may stay unknown after rst_n.")
    parser.add_argument("--rtl", action="store_true", help="simulate the design description's files")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL")
    parser.add_argument("--netlist", action="append", default=[], help="simulate this netlist (repeatable)")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of an RTL file")
    parser.add_argument("--work", default="build/makalu/checks/reset")
    args = parser.parse_args()

    runs = []
    try:
        if not args.rtl and not args.netlist:
            raise CheckError("nothing to simulate: give --rtl, --netlist or both")
        os.makedirs(args.work, exist_ok=True)
        models = kit_models(args.work)
        if args.rtl:
            with open(args.design) as text:
                files = json_files = json.load(text)["files"]
            for pair in args.replace:
                original, copy = pair.split("=", 1)
                if original not in files or not os.path.isfile(copy):
                    raise CheckError(f"cannot put {copy} in place of {original}")
                files = [copy if path == original else path for path in files]
            files = icarus_copies(files, json_files, args.work)
            runs.append(("rtl", files, output_pads(models, args.work), []))
        for index, netlist in enumerate(args.netlist):
            if not os.path.isfile(netlist):
                raise CheckError(f"{netlist} does not exist")
            runs.append((f"netlist{index}" if len(args.netlist) > 1 else "netlist", [netlist], models, ["-DNETLIST"]))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL reset: {error}")
        return 1

    failed = 0
    for name, sources, run_models, defines in runs:
        label = "RTL" if name == "rtl" else sources[0]
        try:
            unknown, cycles = simulate(name, sources, run_models, args.work, defines)
        except (CheckError, OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL reset {label}: {error}")
            failed += 1
            continue
        print(f"{'FAIL' if unknown else 'PASS'} reset {label}: {len(unknown)} of {OUTPUTS + CONTROLS + 1} signals unknown "
              f"({OUTPUTS} outputs and {CONTROLS} memory controls in {cycles} clk cycles from the 8th after rst_n rises, "
              f"tdo after trst_n)")
        for line in unknown:
            print(f"  {line}")
        failed += bool(unknown)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
