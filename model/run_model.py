#!/usr/bin/env python3
import argparse
import math
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

import channel
import gen_cases
import receiver
import wmbus

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
RECORD_WORDS = 72
PAYLOAD_WORDS = 64


# DIRECT FORMULATION
# Written from the formulas alone: full-circle sine table, complex arithmetic, floor division
# and a sliding window over whole ticks, with no history layout.
def direct_channelizer(samples):
    samples = np.asarray(samples, dtype=np.float64)
    count = len(samples) - len(samples) % 4
    n = np.arange(count) % 65536
    k = np.arange(receiver.BINS)
    theta = np.mod(np.outer(n, 328 * k - 164 * (receiver.BINS - 1)), 65536)
    p = theta // 256
    table = np.floor(127 * np.sin(2 * np.pi * np.arange(256) / 256) + 0.5)
    phasor = table[(p + 64) % 256] - 1j * table[p]
    x = samples[:count, 0] + 1j * samples[:count, 1]
    rotated = (x[:, None] * phasor).reshape(count // 4, 4, receiver.BINS).sum(axis=1)
    out = np.stack((rotated.real, rotated.imag), axis=2)
    return np.clip(np.floor((out + 256) / 512), -128, 127).astype(np.int64)


def direct_template(chips):
    signs = np.repeat([1.0 if chip == "1" else -1.0 for chip in chips], 2)
    psi = (np.pi / 2) * (np.cumsum(signs) - signs) + (np.pi / 4) * signs
    return 5 * (np.sign(np.cos(psi)) + 1j * np.sign(np.sin(psi)))


def direct_correlator(bins):
    """C (template, tick, bin) as complex, E (tick, bin) and P (template, tick, bin), exact integers."""
    h = bins[..., 0] + 1j * bins[..., 1]
    padded = np.concatenate((np.zeros((receiver.HISTORY_TICKS - 1, receiver.BINS)), h))
    window = np.lib.stride_tricks.sliding_window_view(padded, receiver.HISTORY_TICKS, axis=0)
    templates = [direct_template(receiver.TEMPLATE_T_CHIPS), direct_template(receiver.TEMPLATE_C_CHIPS)]
    c = np.stack([(window * np.conj(t)).sum(axis=2) for t in templates])
    energy = (np.abs(window) ** 2).sum(axis=2).round().astype(np.int64)
    c_re = c.real.round().astype(np.int64)
    c_im = c.imag.round().astype(np.int64)
    return c_re, c_im, energy, c_re * c_re + c_im * c_im


def direct_level(x):
    if x == 0:
        return 0
    exponent = 0
    while 2 ** (exponent + 1) <= x:
        exponent += 1
    return 8 * exponent + (8 * (x - 2 ** exponent)) // 2 ** exponent


def direct_detections(bins, threshold):
    c_re, c_im, energy, power = direct_correlator(bins)
    found = []
    for tick in range(receiver.FILL_WORDS - 1, len(bins)):
        for k in range(receiver.BINS):
            hits = [power[m, tick, k] // 16 > threshold * energy[tick, k] for m in (0, 1)]
            if not any(hits):
                continue
            mode = 1 if hits[1] and (not hits[0] or power[1, tick, k] > power[0, tick, k]) else 0
            found.append((tick, k, mode, direct_level(int(power[mode, tick, k] // 16))))
    return found


def check_inputs():
    """Full-scale noise at THRESHOLD 0 and 3, and a tone at a bin centre that saturates the bins."""
    rng = np.random.default_rng(2024)
    noise = rng.integers(-128, 128, size=(4 * 300, 2)).astype(np.int8)
    n = np.arange(4 * 300)
    tone = 200 * np.exp(2j * np.pi * (n * (328 * 21 - 164 * (receiver.BINS - 1)) / 65536 + 0.125))
    loud, _ = channel.quantize(tone)
    return [("full-scale noise", noise, 0), ("full-scale noise", noise, 3), ("full-scale tone", loud, 1)]


def self_check(samples, threshold=receiver.THRESHOLD_RESET):
    """Channelizer, correlator sums and detections of the model against the direct formulation."""
    bins = receiver.channelize(samples)
    assert np.array_equal(bins, direct_channelizer(samples)), "channelizer outputs differ"

    c_re, c_im, energy, power = direct_correlator(bins)
    correlator = receiver.Correlator(threshold)
    model = []
    for tick in range(len(bins)):
        correlator.write(tick, bins[tick])
        sums = correlator.sweep(tick)
        assert np.array_equal(sums[0], c_re[:, tick]), f"C_re differs at tick {tick}"
        assert np.array_equal(sums[1], c_im[:, tick]), f"C_im differs at tick {tick}"
        assert np.array_equal(sums[2], energy[tick]), f"E differs at tick {tick}"
        assert np.array_equal(sums[3], power[:, tick]), f"P differs at tick {tick}"
        model += [(d.tick, d.bin, d.mode, d.level) for d in correlator.detect(tick, tick + 1)]

    assert np.abs(c_re).max() < 2 ** 17 and np.abs(c_im).max() < 2 ** 17, "C exceeds 18 bits"
    assert energy.max() < 2 ** 22 and power.max() >> 4 < 2 ** 32, "E or P exceeds its width"
    expected = direct_detections(bins, threshold)
    assert model == expected, f"detections differ: {len(model)} from the model, {len(expected)} direct"
    return len(bins), len(model), int(np.count_nonzero(np.abs(bins) >= 127))


# EXPECTED RECORDS
def read_expected(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0]
            words += [int(token, 16) for token in text.split()]
    frames = []
    for number in range(words[0]):
        record = words[1 + RECORD_WORDS * number:1 + RECORD_WORDS * (number + 1)]
        length = record[4]
        payload = b"".join(word.to_bytes(4, "little") for word in record[8:])[:length]
        frames.append({"header": record[0], "mask": record[1], "tick": record[2], "tick_tolerance": record[3],
                       "length": length, "bin": record[5], "bin_tolerance": record[6],
                       "carrier_hz": receiver.signed(record[7], 32), "stored": payload})
    return frames


def compare(result, expected):
    """Matches records to expected frames; returns (missing, extra, mismatch lines)."""
    found = [None] * len(expected)
    extra = []
    lines = []
    for record in result.records:
        best = None
        for number, frame in enumerate(expected):
            if found[number] is not None:
                continue
            if (record.header0 ^ frame["header"]) & frame["mask"] or record.stored != frame["stored"]:
                continue
            if best is None or abs(record.tick - frame["tick"]) < abs(record.tick - expected[best]["tick"]):
                best = number
        if best is None:
            extra.append(record)
            continue
        found[best] = record
        frame = expected[best]
        if abs(record.tick - frame["tick"]) > frame["tick_tolerance"]:
            lines.append(f"frame {best}: tick {record.tick}, expected {frame['tick']}")
        if abs(record.bin - frame["bin"]) > frame["bin_tolerance"]:
            lines.append(f"frame {best}: bin {record.bin}, expected {frame['bin']}")
    missing = [number for number, record in enumerate(found) if record is None]
    return missing, extra, lines


# REPORT
def describe_record(record):
    return (f"ctx {record.context}  {wmbus.MODE_NAMES[record.mode]:10s}  length {len(record.stored):3d}  "
            f"bin {record.bin:2d}  offset {record.offset:+4d}  level {record.level:3d}  tick {record.tick:5d}  "
            f"claimed {record.claim_tick:5d}  committed {record.commit_tick:5d}  "
            f"header 0x{record.header0:08x}  bytes {record.stored[:12].hex()}{'...' if len(record.stored) > 12 else ''}")


def summarize_detections(detections):
    """One line for each run of detections handled by one context (or lost)."""
    groups = []
    for detection in detections:
        key = (detection.context, detection.action == "lost")
        if groups and groups[-1]["key"] == key and detection.action != "claim":
            group = groups[-1]
        else:
            group = {"key": key, "items": []}
            groups.append(group)
        group["items"].append(detection)
    lines = []
    for group in groups:
        items = group["items"]
        first = items[0]
        best = max(items, key=lambda d: d.level)
        modes = "".join(sorted({"T" if d.mode == 0 else "C" for d in items}))
        who = "lost" if group["key"][1] else f"{first.action} ctx {first.context}"
        lines.append(f"{who:12s} ticks {first.tick:5d}..{items[-1].tick:5d}  bins "
                     f"{min(d.bin for d in items):2d}..{max(d.bin for d in items):2d}  templates {modes:2s}  "
                     f"{len(items):3d} detections  best bin {best.bin:2d} mode {best.mode} level {best.level}")
    return lines


def run_case(name, directory, settings, verbose):
    path = directory / f"{name}.smp"
    samples = channel.read_samples(path)
    started = time.perf_counter()
    result = receiver.receive(samples, **settings)
    elapsed = time.perf_counter() - started
    print(f"{name}: {len(samples)} samples ({len(samples) / 800:.2f} ms), model {elapsed:.2f} s")

    for line in summarize_detections(result.detections):
        print(f"  detect  {line}")
    if verbose:
        for d in result.detections:
            print(f"    tick {d.tick:5d} bin {d.bin:2d} mode {d.mode} level {d.level:3d} {d.action} {d.context}")
    for record in result.records:
        print(f"  frame   {describe_record(record)}")
    for event in result.events:
        if event.kind != "frame":
            print(f"  event   ctx {event.context} claimed {event.claim_tick} released {event.tick}: {event.kind}")
    if result.contexts_busy_at_end:
        print(f"  busy at the end: contexts {result.contexts_busy_at_end}")
    print(f"  counts  frames {len(result.records)}  lost {result.lost}  "
          f"crc {result.count('crc') + result.count('coding') + result.count('length')}  "
          f"overruns {result.count('overrun')}  no_sync {result.count('nosync')}")

    expected_path = directory / f"{name}.exp"
    if not expected_path.exists():
        print("  no .exp file")
        return False
    expected = read_expected(expected_path)
    missing, extra, lines = compare(result, expected)
    for line in lines:
        print(f"  MISMATCH {line}")
    for number in missing:
        print(f"  MISSING expected frame {number} (length {expected[number]['length']}, tick {expected[number]['tick']})")
    for record in extra:
        print(f"  EXTRA   record of ctx {record.context}, length {len(record.stored)}, tick {record.tick}")
    passed = not (missing or extra or lines)
    print(f"  {'PASS' if passed else 'FAIL'}: {len(expected) - len(missing)} of {len(expected)} expected frames, "
          f"{len(extra)} extra records")
    return passed


# OVERLAPPING FRAMES
def overlap_trial(arguments):
    """N frames on air together, one strong and the others weaker by difference_db; what is received."""
    count, difference_db, seed = arguments
    rng = np.random.default_rng(seed)
    bins = rng.choice(np.arange(1, receiver.BINS, 3), size=count, replace=False)
    specs = []
    for number in range(count):
        amplitude = 40.0 if number == 0 else 40.0 * 10 ** (-difference_db / 20)
        mode = int(rng.integers(0, 3))
        offset = gen_cases.near_centre(int(bins[number]), float(rng.uniform(-0.1, 0.1)))
        start = 500.0 + float(rng.uniform(0.0, 16.0))
        specs.append(gen_cases.FrameSpec(mode, 20, offset, amplitude, start, float(rng.uniform(-50.0, 50.0))))
    frames = [gen_cases.build_frame(spec, rng) for spec in specs]
    length = math.ceil(max(frame.burst.end for frame in frames)) + 800
    length += -length % 4
    samples, _ = channel.quantize(channel.render([frame.burst for frame in frames], length, 3.0, rng))
    result = receiver.receive(samples)
    return [any(record.stored == frame.transmission.stored for record in result.records) for frame in frames]


def capture(count, differences, trials):
    print(f"{count} frames start within 2 chips of each other, L = 20, offsets 3 bins apart or more, each within 0.1 bin of a centre;")
    print(f"frame 0 at amplitude 40, the other {count - 1} weaker by the given difference, noise 3 ({trials} trials)")
    print("difference dB   strongest received   others received")
    margin = None
    with Pool(4) as pool:
        for difference in differences:
            jobs = [(count, difference, 7000 + 100 * int(difference * 10) + trial) for trial in range(trials)]
            outcomes = pool.map(overlap_trial, jobs)
            strongest = sum(outcome[0] for outcome in outcomes)
            others = sum(sum(outcome[1:]) for outcome in outcomes)
            print(f"{difference:13.1f}   {strongest:8d} of {trials:3d}      {others:5d} of {trials * (count - 1)}")
            if strongest == trials and margin is None:
                margin = difference
            elif strongest < trials:
                margin = None
    print(f"capture margin: {'none in range' if margin is None else f'{margin:g} dB'}")


def main(argv):
    parser = argparse.ArgumentParser(description="Run the receiver model on test cases.")
    parser.add_argument("cases", nargs="*", help="case names (all .smp files in the directory by default)")
    parser.add_argument("--dir", type=Path, default=CASE_DIRECTORY)
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=receiver.THRESHOLD_RESET)
    parser.add_argument("--window", type=int, default=receiver.MATCH_TICKS, help="merge window in ticks")
    parser.add_argument("--fixed", dest="sliding", action="store_false",
                        help="measure the merge window from the first detection, as the first plan did")
    parser.add_argument("--verbose", action="store_true", help="list every detection")
    parser.add_argument("--self-check", action="store_true",
                        help="compare channelizer and correlator with the direct formulation")
    parser.add_argument("--capture", action="store_true",
                        help="receive overlapping frames over a range of level differences")
    parser.add_argument("--frames", type=int, default=2, help="frames on air together, with --capture")
    parser.add_argument("--trials", type=int, default=12, help="trials a level difference, with --capture")
    parser.add_argument("--differences", default="0:13:1", help="first:stop:step in dB, with --capture")
    arguments = parser.parse_args(argv)

    if arguments.capture:
        first, stop, step = (float(value) for value in arguments.differences.split(":"))
        capture(arguments.frames, list(np.arange(first, stop, step)), arguments.trials)
        return 0

    if arguments.self_check:
        for name, samples, threshold in check_inputs():
            ticks, detections, saturated = self_check(samples, threshold)
            print(f"self check, {name} at THRESHOLD {threshold}: {ticks} ticks, {detections} detections, "
                  f"{saturated} saturated bin samples: match")
        for name in arguments.cases or ["tmode"]:
            samples = channel.read_samples(arguments.dir / f"{name}.smp")
            ticks, detections, saturated = self_check(samples, arguments.threshold)
            print(f"self check, {name}: {ticks} ticks, {detections} detections: match")
        return 0

    names = arguments.cases or sorted(path.stem for path in arguments.dir.glob("*.smp"))
    settings = {"threshold": arguments.threshold, "window": arguments.window, "sliding": arguments.sliding}
    failures = [name for name in names if not run_case(name, arguments.dir, settings, arguments.verbose)]
    print(f"{len(names) - len(failures)} of {len(names)} cases match their .exp")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
