#!/usr/bin/env python3
import argparse
import hashlib
import importlib.util
import math
import multiprocessing
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import channel
import gen_cases
import wmbus

T, CA, CB = wmbus.MODE_T, wmbus.MODE_C_FORMAT_A, wmbus.MODE_C_FORMAT_B
EVERY_MODE = (T, CA, CB)
C_MODES = (CA, CB)

LENGTH_FIELD = 20
NOISE_SIGMA = 3.0
NOMINAL_PPM = 100.0
NEAR_BINS = 0.1
START_SPREAD = 64.0       # samples after the quiet time, so every chip and word phase occurs
NOMINAL_DEVIATION = channel.DEVIATION
ARRIVAL_TICKS = 1
CARRIER_BOUND = 2_000.0
WORKERS = 4
RESULT_TIMEOUT = 600.0    # seconds for any one frame, so a dead worker ends the run

# A detection counts as the frame's own when it lies within DETECTION_BINS of the carrier's
# bin, between the T template's match at the sync word and the C template's 16 chips later.
DETECTION_BINS = 2
DETECTION_TICKS = (-8, 40)

MODEL_FILE = Path(__file__).resolve().parent / "receiver.py"
model = None


def load_model(path):
    global model
    spec = importlib.util.spec_from_file_location("receiver", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    model = module


# ROWS
@dataclass
class Setting:
    label: str
    count: int
    modes: tuple
    placement: str            # centre, edge, any, or outside the band
    amplitude: tuple          # lowest and highest, in codes
    rate: tuple = (1.0, 1.0)  # chip rate over nominal, lowest and highest; 1.0 is within 100 ppm
    deviation: tuple = (NOMINAL_DEVIATION, NOMINAL_DEVIATION)
    corrupt: bool = False     # one flipped data bit in the first block, after its CRC is made


@dataclass
class Row:
    name: str
    seed: int
    settings: list


def fixed(value):
    return (value, value)


def rate_settings(modes, count):
    settings = []
    for percent in (2, 3, 4, 6, 8, 10):
        for sign, word in ((1, "fast"), (-1, "slow")):
            settings.append(Setting(f"{percent}% {word}", count, modes, "centre", fixed(40.0),
                                    fixed(1.0 + sign * percent / 100)))
    return settings


def limit_rows():
    return [
        Row("weakest frame, near a centre", 11,
            [Setting(f"amplitude {amplitude}", 90, EVERY_MODE, "centre", fixed(float(amplitude)))
             for amplitude in (6, 8, 10, 12, 15, 20)]),
        Row("weakest frame, any offset", 12,
            [Setting(f"amplitude {amplitude}", 90, EVERY_MODE, "any", fixed(float(amplitude)))
             for amplitude in (15, 20, 30, 40, 50)]),
        Row("weakest frame, at an edge", 13,
            [Setting(f"amplitude {amplitude}", 90, EVERY_MODE, "edge", fixed(float(amplitude)))
             for amplitude in (20, 40, 60, 80, 100, 120)]),
        Row("chip rate, T mode, near a centre", 14, rate_settings((T,), 60)),
        Row("chip rate, C mode, near a centre", 15, rate_settings(C_MODES, 60)),
        Row("deviation, near a centre", 16,
            [Setting(f"{deviation} kHz", 60, EVERY_MODE, "centre", fixed(40.0),
                     deviation=fixed(1e3 * deviation))
             for deviation in (20, 25, 40, 50, 60, 70, 80, 85, 90)]),
        Row("deviation, any offset", 17,
            [Setting(f"{deviation} kHz", 600, EVERY_MODE, "any", (40.0, 100.0), deviation=fixed(1e3 * deviation))
             for deviation in (40, 80)]),
        Row("T mode, 90 to 110% chip rate, 50 kHz", 18,
            [Setting("near a centre", 300, (T,), "centre", (40.0, 100.0), (0.9, 1.1)),
             Setting("any offset", 300, (T,), "any", (40.0, 100.0), (0.9, 1.1))]),
        Row("T mode, 90 to 110% chip rate, 40 to 80 kHz", 19,
            [Setting("any offset", 600, (T,), "any", (40.0, 100.0), (0.9, 1.1), (40e3, 80e3))]),
        Row("T mode, 80 kHz, at an edge", 20,
            [Setting("amplitude 60 to 100", 400, (T,), "edge", (60.0, 100.0), deviation=fixed(80e3))]),
    ]


# Carrier groups: rows by name, and the settings taken (all when None)
CARRIER_GROUPS = [
    ("nominal rate and deviation", [("weakest frame, near a centre", None), ("weakest frame, any offset", None),
                                    ("weakest frame, at an edge", None)]),
    ("off rate, near a centre", [("chip rate, T mode, near a centre", None),
                                 ("chip rate, C mode, near a centre", None)]),
    ("off rate, any offset", [("T mode, 90 to 110% chip rate, 50 kHz", "any offset")]),
    ("off deviation, near a centre", [("deviation, near a centre", None)]),
    ("off deviation, any offset", [("deviation, any offset", None)]),
    ("off rate and deviation, any offset", [("T mode, 90 to 110% chip rate, 40 to 80 kHz", None)]),
]


# Frames the model must lose, and frames whose carrier lies outside the band, so the frame
# builder refuses them and the row cannot complete.
def self_test_rows():
    return [
        Row("self-test, CRC error in the first block", 90,
            [Setting("amplitude 40", 6, EVERY_MODE, "centre", fixed(40.0), corrupt=True)]),
        Row("self-test, carrier outside the band", 91,
            [Setting("amplitude 40", 3, EVERY_MODE, "outside", fixed(40.0))]),
    ]


def shortened(rows, divisor):
    for row in rows:
        for setting in row.settings:
            kinds = len(setting.modes)
            setting.count = max(kinds, setting.count // divisor // kinds * kinds)
    return rows


# ONE FRAME
@dataclass
class Outcome:
    row: int
    setting: int
    index: int
    mode: int = 0
    offset_hz: float = 0.0
    rate: float = 1.0
    received: bool = False
    carrier_error: float | None = None
    arrival_error: int | None = None
    copies: int = 0
    wrong_mode: int = 0
    strangers: int = 0
    failures: int = 0
    detected: bool = False
    error: str | None = None


def carrier_of(setting, rng):
    spacing = gen_cases.BIN_SPACING
    fraction = rng.uniform(-NEAR_BINS, NEAR_BINS)
    if setting.placement == "centre":
        return gen_cases.bin_centre(int(rng.integers(0, model.BINS))) + fraction * spacing
    if setting.placement == "edge":
        return gen_cases.bin_centre(int(rng.integers(0, model.BINS - 1))) + (0.5 + fraction) * spacing
    if setting.placement == "any":
        return rng.uniform(-gen_cases.OFFSET_LIMIT, gen_cases.OFFSET_LIMIT)
    return gen_cases.OFFSET_LIMIT + spacing + fraction * spacing


def run_frame(job):
    row_number, setting_number, index, setting, seed = job
    outcome = Outcome(row_number, setting_number, index)
    try:
        measure(setting, seed, outcome)
    except Exception as error:
        outcome.error = f"{type(error).__name__}: {error}"
    return outcome


def measure(setting, seed, outcome):
    rng = np.random.default_rng(seed)
    mode = setting.modes[outcome.index % len(setting.modes)]
    offset_hz = carrier_of(setting, rng)
    if abs(offset_hz) > gen_cases.OFFSET_LIMIT:
        raise ValueError(f"carrier {offset_hz:.0f} Hz is outside the band")
    rate = rng.uniform(*setting.rate)
    if setting.rate == (1.0, 1.0):
        ppm = rng.uniform(-NOMINAL_PPM, NOMINAL_PPM)
    else:
        ppm = 1e6 * (rate - 1.0)
    amplitude = rng.uniform(*setting.amplitude)
    deviation = rng.uniform(*setting.deviation)
    start = gen_cases.QUIET_SAMPLES + rng.uniform(0.0, START_SPREAD)

    spec = gen_cases.FrameSpec(mode, LENGTH_FIELD, offset_hz, amplitude, start, ppm,
                               corrupt_block=0 if setting.corrupt else None)
    frame = gen_cases.build_frame(spec, rng)
    frame.burst.deviation_hz = deviation
    length = math.ceil(frame.burst.end) + gen_cases.TAIL_SAMPLES
    length = -(-length // channel.SAMPLES_PER_WORD) * channel.SAMPLES_PER_WORD
    samples, _ = channel.quantize(channel.render([frame.burst], length, NOISE_SIGMA, rng))
    result = model.receive(samples)

    outcome.mode, outcome.offset_hz, outcome.rate = mode, offset_hz, 1.0 + 1e-6 * ppm
    stored = frame.transmission.stored
    arrival = gen_cases.arrival_tick(frame)
    matches = []
    for record in result.records:
        if record.stored != stored:
            outcome.strangers += 1
        elif record.mode != mode:
            outcome.wrong_mode += 1
        else:
            matches.append(record)
    if matches:
        first = matches[0]
        carrier = gen_cases.bin_centre(first.bin) + first.offset * gen_cases.OFFSET_UNIT
        outcome.received = True
        outcome.carrier_error = abs(carrier - offset_hz)
        outcome.arrival_error = first.tick - arrival
        outcome.copies = len(matches) - 1
    outcome.failures = result.count("crc") + result.count("coding") + result.count("length")

    own_bin = gen_cases.nearest_bin(offset_hz)
    outcome.detected = any(abs(detection.bin - own_bin) <= DETECTION_BINS
                           and DETECTION_TICKS[0] <= detection.tick - arrival <= DETECTION_TICKS[1]
                           for detection in result.detections)


# SUMMARIES
def carrier_text(outcomes):
    errors = [outcome.carrier_error for outcome in outcomes if outcome.received]
    if not errors:
        return "carrier -"
    over = sum(1 for error in errors if error > CARRIER_BOUND)
    return f"carrier worst {max(errors) / 1e3:.2f} kHz, over 2 kHz {over}"


def setting_line(setting, outcomes):
    received = sum(outcome.received for outcome in outcomes)
    lost = [outcome for outcome in outcomes if not outcome.received]
    detected = sum(outcome.detected for outcome in lost)
    late = sum(1 for outcome in outcomes if outcome.received and abs(outcome.arrival_error) > ARRIVAL_TICKS)
    copies = sum(outcome.copies for outcome in outcomes)
    failures = sum(outcome.failures for outcome in outcomes)
    return (f"  {setting.label:<22} {received:4d} of {len(outcomes):4d}   {carrier_text(outcomes)}, "
            f"arrival off {late}, copies {copies}, CRC or coding failures {failures}, "
            f"lost but detected {detected} of {len(lost)}")


def report(rows, collected, expected_counts, rows_only):
    complete = True
    unfinished = set()
    for row_number, row in enumerate(rows):
        print(row.name)
        for setting_number, setting in enumerate(row.settings):
            outcomes = sorted(collected.get((row_number, setting_number), []), key=lambda outcome: outcome.index)
            good = [outcome for outcome in outcomes if outcome.error is None]
            errors = [outcome for outcome in outcomes if outcome.error is not None]
            if len(good) != expected_counts[(row_number, setting_number)]:
                complete = False
                unfinished.add((row_number, setting_number))
                reasons = sorted({outcome.error for outcome in errors}) or ["no result"]
                print(f"  {setting.label:<22} INCOMPLETE, {len(good)} of "
                      f"{expected_counts[(row_number, setting_number)]} frames run ({'; '.join(reasons)})")
                continue
            print(setting_line(setting, good))
    if rows_only:
        return complete

    print("carrier error, bin and offset against the carrier")
    names = {row.name: row_number for row_number, row in enumerate(rows)}
    for label, members in CARRIER_GROUPS:
        outcomes = []
        partial = False
        for name, wanted in members:
            row_number = names[name]
            for setting_number, setting in enumerate(rows[row_number].settings):
                if wanted is None or setting.label == wanted:
                    outcomes += collected.get((row_number, setting_number), [])
                    partial |= (row_number, setting_number) in unfinished
        records = [outcome for outcome in outcomes if outcome.received]
        if partial:
            print(f"  {label:<36} INCOMPLETE")
            continue
        if not records:
            print(f"  {label:<36} no records")
            continue
        over = [outcome for outcome in records if outcome.carrier_error > CARRIER_BOUND]
        slow = sum(1 for outcome in over if outcome.rate < 1.0 - 1e-3)
        print(f"  {label:<36} {len(records):5d} records, worst {max(o.carrier_error for o in records) / 1e3:.2f} kHz, "
              f"over 2 kHz {len(over)} ({slow} of them over 0.1% slow)")

    outcomes = [outcome for group in collected.values() for outcome in group if outcome.error is None]
    records = [outcome for outcome in outcomes if outcome.received]
    late = [outcome for outcome in records if abs(outcome.arrival_error) > ARRIVAL_TICKS]
    spread = [outcome.arrival_error for outcome in records]
    if unfinished:
        print("arrival: INCOMPLETE")
        return complete
    print(f"arrival: {len(records)} records, {len(late)} outside one tick "
          f"(range {min(spread, default=0):+d} to {max(spread, default=0):+d}); "
          f"frames queued twice {sum(1 for outcome in records if outcome.copies)}; "
          f"records of the wrong mode {sum(outcome.wrong_mode for outcome in outcomes)}; "
          f"records of no frame sent {sum(outcome.strangers for outcome in outcomes)}")
    return complete


# RUN
def jobs_of(rows):
    jobs = []
    counts = {}
    for row_number, row in enumerate(rows):
        for setting_number, setting in enumerate(row.settings):
            counts[(row_number, setting_number)] = setting.count
            for index in range(setting.count):
                jobs.append((row_number, setting_number, index, setting, (row.seed, setting_number, index)))
    return jobs, counts


def main(argv):
    parser = argparse.ArgumentParser(description="Measure the reception limits of the receiver model.")
    parser.add_argument("--receiver", type=Path, default=MODEL_FILE,
                        help="receiver model to measure (model/receiver.py by default)")
    parser.add_argument("--quick", action="store_true", help="a fifteenth of the frames of each row")
    parser.add_argument("--row", action="append", help="run only rows whose name contains this text")
    parser.add_argument("--workers", type=int, default=WORKERS, help=f"processes, at most {WORKERS}")
    parser.add_argument("--self-test", action="store_true",
                        help="frames the model must lose and a row that cannot complete; the run must fail")
    arguments = parser.parse_args(argv)
    workers = max(1, min(WORKERS, arguments.workers))

    rows = self_test_rows() if arguments.self_test else limit_rows()
    if arguments.row:
        rows = [row for row in rows if any(text in row.name for text in arguments.row)]
        if not rows:
            print("no row matches", file=sys.stderr)
            return 1
    if arguments.quick:
        rows = shortened(rows, 15)

    path = arguments.receiver.resolve()
    load_model(path)
    digest = hashlib.sha1(path.read_bytes()).hexdigest()[:12]
    jobs, counts = jobs_of(rows)
    print(f"receiver model {path} (sha1 {digest}), {len(jobs)} frames, L = {LENGTH_FIELD}, "
          f"noise {NOISE_SIGMA:g} codes rms, {workers} workers{', quick' if arguments.quick else ''}")

    began = time.time()
    collected = {}
    finished = True
    with multiprocessing.Pool(workers, initializer=load_model, initargs=(path,)) as pool:
        results = pool.imap_unordered(run_frame, jobs)
        for _ in jobs:
            try:
                outcome = results.next(timeout=RESULT_TIMEOUT)
            except (multiprocessing.TimeoutError, StopIteration) as error:
                print(f"frame results stopped: {type(error).__name__}", file=sys.stderr)
                finished = False
                break
            collected.setdefault((outcome.row, outcome.setting), []).append(outcome)
        if not finished:
            pool.terminate()

    complete = report(rows, collected, counts, arguments.self_test or bool(arguments.row)) and finished
    print(f"run time {time.time() - began:.0f} s")

    if arguments.self_test:
        corrupt = [outcome for outcome in collected.get((0, 0), []) if outcome.error is None]
        if len(corrupt) != counts[(0, 0)] or any(outcome.received for outcome in corrupt):
            print("self-test: a frame with a CRC error was not run or was counted as received")
        elif any(outcome.failures == 0 for outcome in corrupt):
            print("self-test: a frame with a CRC error gave no CRC failure")
        else:
            print(f"self-test: {len(corrupt)} frames with a CRC error counted lost, each with a CRC failure")
    if not complete:
        print("FAIL: a row did not complete")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
