"""Clock table from the sessions of scripts/clock_report.tcl, one for each mode and corner."""
import argparse
import pathlib
import re
import sys

CLOCKS = ("clk", "spi_sclk", "tck")
NUMBER = r"-?\d+\.\d+"


def fields(text):
    """Key and value pairs after the first words of a CLOCK or BRANCH line."""
    return dict(re.findall(r"(\w+_ns|sinks|macros|port_registers) (\S+)", text))


def read_session(path, mode, corner):
    if not path.exists() or path.stat().st_size == 0:
        raise SystemExit(f"clock report: {path} is missing or empty")
    lines = path.read_text().splitlines()
    head = lines[0].split() if lines else []
    if head[:4] != ["MODE", mode, "CORNER", corner]:
        raise SystemExit(f"clock report: {path} is not the session of {mode} at {corner}")
    session = {"head": lines[0], "clock": {}, "branch": [], "lockup": [], "meet": [], "path": [], "sinks": []}
    for line in lines[1:]:
        word = line.split(" ", 1)[0]
        if word == "CLOCK":
            name = line.split()[1]
            session["clock"][name] = fields(line)
        elif word == "BRANCH":
            session["branch"].append(line)
        elif word == "LOCKUP":
            session["lockup"].append(line)
        elif word == "MEET":
            session["meet"].append(line)
        elif word in ("SETUP", "HOLD"):
            session["path"].append(line)
        elif word == "SINKS":
            session["sinks"].append(line)
        else:
            raise SystemExit(f"clock report: unread line in {path}: {line}")
    missing = [clock for clock in CLOCKS if clock not in session["clock"]]
    if missing:
        raise SystemExit(f"clock report: {path} has no line for {', '.join(missing)}")
    for clock, values in session["clock"].items():
        for key in ("insertion_min_ns", "insertion_max_ns", "skew_ns", "flop_skew_ns"):
            if not re.fullmatch(NUMBER, values.get(key, "")):
                raise SystemExit(f"clock report: {path} gives no {key} for {clock}")
    word = "HOLD" if corner == "fast" else "SETUP"
    if not any(line.startswith(word) for line in session["path"]):
        raise SystemExit(f"clock report: {path} has no {word.lower()} path")
    if not session["lockup"]:
        raise SystemExit(f"clock report: {path} has no lockup latch")
    if mode == "shift" and not any(line.split()[3] != "none" for line in session["meet"]):
        raise SystemExit(f"clock report: {path} has no path where clk and spi_sclk meet")
    return session


def short(line, keep):
    """A path line without its first words, names shortened."""
    return line.split(" ", keep)[keep].replace("u_core.", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    sessions = {}
    for corner in args.corners:
        for mode in args.modes:
            sessions[mode, corner] = read_session(args.folder / f"{mode}_{corner}.txt", mode, corner)

    first = sessions[args.modes[0], args.corners[0]]["head"].split()
    out = [f"Clock trees of {first[5]} with {first[7]} (estimates when it reads 'estimate')", ""]
    out.append("Latency is the late arrival of the rising source edge at a register clock pin, derate included.")
    out.append("Skew is the spread of latencies; port offset is the largest distance of a port register from the mean.")
    out.append("")
    header = (f"{'clock':9}{'mode':9}{'corner':7}{'sinks':>6}{'macro':>6}{'min':>8}{'max':>8}{'mean':>8}"
              f"{'skew':>8}{'flops':>8}{'ports':>6}{'p.skew':>8}{'p.off':>8}")
    out += ["CLOCKS (ns)", header, "-" * len(header)]
    for clock in CLOCKS:
        for mode in args.modes:
            for corner in args.corners:
                values = sessions[mode, corner]["clock"][clock]
                ports = int(values.get("port_registers", "0"))
                port_skew = values.get("port_skew_ns", "-") if ports else "-"
                port_off = values.get("port_offset_ns", "-") if ports else "-"
                out.append(f"{clock:9}{mode:9}{corner:7}{values['sinks']:>6}{values['macros']:>6}"
                           f"{values['insertion_min_ns']:>8}{values['insertion_max_ns']:>8}{values['mean_ns']:>8}"
                           f"{values['skew_ns']:>8}{values['flop_skew_ns']:>8}{ports:>6}{port_skew:>8}{port_off:>8}")
    out.append("")

    for corner in args.corners:
        session = sessions[args.modes[0], corner]
        out.append(f"EARLIEST AND LATEST SINKS, {args.modes[0]} at {corner}")
        out += ["  " + short(line, 1) for line in session["sinks"]]
        out.append("")
        out.append(f"BRANCHES OF clk, {args.modes[0]} at {corner} (sinks, min, mean, max in ns)")
        for line in session["branch"]:
            if line.split()[1] == "clk":
                out.append("  " + short(line, 2))
        out.append("")

    out.append("SCAN LOCKUP LATCHES (hold)")
    for (mode, corner), session in sessions.items():
        for line in session["lockup"]:
            out.append(f"  {mode:8}{corner:6}{short(line, 1)}")
    out.append("")
    out.append("WHERE clk AND spi_sclk MEET (hold, three worst each way)")
    for (mode, corner), session in sessions.items():
        for line in session["meet"]:
            if line.split()[3] != "none" or mode == "shift":
                out.append(f"  {mode:8}{corner:6}{short(line, 1)}")
    out.append("")
    for word, corner in (("SETUP", "slow"), ("HOLD", "fast")):
        if corner not in args.corners:
            continue
        out.append(f"WORST {word} PATHS at {corner}")
        for mode in args.modes:
            for line in sessions[mode, corner]["path"]:
                if line.startswith(word):
                    out.append(f"  {mode:8}{short(line, 1)}")
        out.append("")
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
