#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import channel
import gen_cases
import wmbus

T, CA, CB = wmbus.MODE_T, wmbus.MODE_C_FORMAT_A, wmbus.MODE_C_FORMAT_B
SAMPLES_PER_CHIP = channel.SAMPLES_PER_CHIP
SAMPLES_PER_TICK = channel.SAMPLES_PER_WORD
QUIET_SAMPLES = 320
TAIL_SAMPLES = 400

# Shortest pattern that the T template matches (11 chip pairs and the sync word), with two
# chips after it. It claims a context like a frame but carries no data.
STUB_CHIPS = "01" * 11 + wmbus.SYNC_T + "10"

# The writer overruns a context 1008 words after its replay start, which is 71 words
# before its first detection.
OVERRUN_WORDS = 1008
REPLAY_LEAD = 71

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


def offset_of_bin(index, fraction=0.0):
    return gen_cases.bin_centre(index) + fraction * gen_cases.BIN_SPACING


@dataclass
class Burst:
    """One transmission: a frame, a frame with a broken 3-of-6 code word, or a stub."""
    kind: str  # frame, coding or stub
    mode: int
    length_field: int
    offset_hz: float
    amplitude: float
    start: float
    rate_error_ppm: float = 0.0
    corrupt_block: int | None = None
    payload_seed: int | None = None  # frames with one seed carry the same bytes


@dataclass
class Case:
    name: str
    seed: int
    bursts: list
    length: int | None = None
    split: int | None = None  # sample at which the file is cut into NAME_head and NAME_tail
    notes: list = field(default_factory=list)


# CHIP STREAMS
def build(burst, rng):
    if burst.kind == "stub":
        chips = np.array(wmbus.pattern_chips(STUB_CHIPS), dtype=np.uint8)
        transmission = wmbus.Transmission(T, b"", b"", chips, len(STUB_CHIPS) - 2, len(STUB_CHIPS))
        spec = gen_cases.FrameSpec(T, 0, burst.offset_hz, burst.amplitude, burst.start,
                                   burst.rate_error_ppm, corrupt_block=-1)
    else:
        payload_rng = rng if burst.payload_seed is None else np.random.default_rng(burst.payload_seed)
        spec = gen_cases.FrameSpec(burst.mode, burst.length_field, burst.offset_hz, burst.amplitude,
                                   burst.start, burst.rate_error_ppm, burst.corrupt_block)
        frame = gen_cases.build_frame(spec, payload_rng)
        transmission = frame.transmission
        if burst.kind == "coding":
            # 000000 is no 3-of-6 code word: replace the high nibble of byte 4
            chips = transmission.chips.copy()
            first = transmission.data_start + 12 * 4
            chips[first:first + 6] = 0
            transmission = wmbus.Transmission(transmission.mode, transmission.stored, transmission.raw,
                                              chips, transmission.sync_end, transmission.data_start)
            spec.corrupt_block = -1
    phase = float(rng.uniform(0.0, 2.0 * math.pi))
    air = channel.Burst(transmission.chips, burst.start, burst.offset_hz, burst.amplitude,
                        burst.rate_error_ppm, phase)
    return gen_cases.Frame(spec, transmission, air)


def sync_tick(frame):
    return channel.word_of_edge(frame.burst.edge(frame.transmission.sync_end))


def chips_to_samples(chips):
    return chips * SAMPLES_PER_CHIP


# CASES
def stub(start_chip, index, amplitude=40.0):
    return Burst("stub", T, 0, offset_of_bin(index, 0.1), amplitude, chips_to_samples(start_chip))


def case_list():
    cases = []

    cases.append(Case("short_c", 201, [
        Burst("frame", CA, 9, offset_of_bin(18, 0.2), 40.0, QUIET_SAMPLES + 2.5, 20.0)]))
    cases.append(Case("short_t", 202, [
        Burst("frame", T, 9, offset_of_bin(11, -0.3), 40.0, QUIET_SAMPLES + 5.25, -30.0)]))

    # Two records of different formats and lengths for the host side
    cases.append(Case("spi_pair", 203, [
        Burst("frame", CA, 14, offset_of_bin(9, 0.1), 40.0, QUIET_SAMPLES + 1.0, 15.0),
        Burst("frame", CB, 14, offset_of_bin(23, -0.2), 36.0, QUIET_SAMPLES + 1.0 + chips_to_samples(210), -20.0)]))

    # A broken 3-of-6 code word, then a good frame in another bin
    cases.append(Case("coding", 204, [
        Burst("coding", T, 9, offset_of_bin(6, 0.25), 40.0, QUIET_SAMPLES + 3.0, 10.0),
        Burst("frame", CA, 9, offset_of_bin(24, -0.1), 40.0, QUIET_SAMPLES + 3.0 + chips_to_samples(240), 0.0)],
        notes=["the T-mode frame carries an invalid 3-of-6 code word: CRC_ERRORS = 1, no record"]))

    # PAUSE set: seven stubs, a frame and a stub that finds no context. The head ends when the
    # first stub is between 1008 and 1080 words behind the writer and the others are not.
    bins = [1, 5, 9, 13, 17, 21, 25]
    bursts = [stub(40 + 36 * k, bins[k]) for k in range(7)]
    bursts.append(Burst("frame", CA, 9, offset_of_bin(29, 0.1), 40.0, chips_to_samples(294) + 1.5, 10.0))
    bursts.append(stub(456, 3))
    first_detection = 2 * (40 + len(STUB_CHIPS) - 2)
    head = (first_detection - REPLAY_LEAD + OVERRUN_WORDS + 36) * SAMPLES_PER_TICK
    cases.append(Case("pause", 205, bursts, length=head + 800, split=head, notes=[
        "play NAME_head with PAUSE set and clear PAUSE at its end: stub 0 overruns, stubs 1 to 6 resume,",
        "the frame is received and the last stub counts in LOST"]))

    # R1: six stubs hold contexts under PAUSE, then C-mode frames of formats A and B claim the
    # last two; each must merge its later C detection into its own context.
    bins = [0, 4, 8, 12, 20, 24]
    bursts = [stub(40 + 36 * k, bins[k]) for k in range(6)]
    bursts.append(Burst("frame", CA, 9, offset_of_bin(28, -0.2), 44.0, chips_to_samples(258) + 0.75, 20.0))
    bursts.append(Burst("frame", CB, 12, offset_of_bin(16, 0.15), 44.0, chips_to_samples(420) + 2.25, -15.0))
    c_detection = 2 * (420 + len(wmbus.SYNC_T) + 32 + 16)
    cases.append(Case("r1", 206, bursts, split=(c_detection + 12) * SAMPLES_PER_TICK, notes=[
        "play NAME_head with PAUSE set and clear PAUSE at its end, after the C detection of format B"]))

    # R2: a frame and a stub whose T-mode sync words end in the same tick, far apart in offset.
    # Their detections leave one sweep in adjacent cycles. The stub is 6 dB weaker and ends
    # with the sync word, so the frame's data is clean.
    a_start = QUIET_SAMPLES + 4.0
    cases.append(Case("r2", 207, [
        Burst("frame", CA, 9, offset_of_bin(3, 0.1), 60.0, a_start, 0.0),
        Burst("stub", T, 0, offset_of_bin(28, -0.1), 30.0, a_start + chips_to_samples(10))],
        notes=["the frame and the stub reach the end of the T-mode sync word in the same tick"]))

    # Second review: one strong frame at sub-chip shifts, and again at the first shift with
    # other noise. All four carry the same bytes.
    strong = []
    start = QUIET_SAMPLES
    for shift in (0.0, 3.0, 5.0, 0.0):
        strong.append(Burst("frame", CA, 9, offset_of_bin(20, 0.3), 124.0, start + shift, 25.0,
                            payload_seed=2081))
        start += chips_to_samples(200)
    cases.append(Case("strong_shift", 208, strong, notes=[
        "identical strong frames shifted by 0, 3/8, 5/8 and 0 chips; each claims one context"]))

    # R5: eight frames of the longest length end within a millisecond
    offsets = [-52_300.0, 37_800.0, -8_100.0, 51_600.0, -23_700.0, 22_900.0, -37_400.0, 7_300.0]
    amplitudes = [40, 18, 25, 32, 15, 22, 28, 20]
    starts = [480.25, 680.625, 880.0, 1060.5, 1230.875, 1400.125, 1580.375, 1750.75]
    rates = [35.0, -40.0, 10.0, 60.0, -25.0, -60.0, 45.0, 0.0]
    cases.append(Case("maxlen8", 209, [
        Burst("frame", CA, 255, offsets[k], amplitudes[k], starts[k], rates[k]) for k in range(8)],
        notes=["eight records of 66 words need 528 of the 512 queue words"]))
    return cases


# CASE FILES
def generate(case, directory, seed=None):
    seed = case.seed if seed is None else seed
    rng = np.random.default_rng(seed)
    frames = [build(burst, rng) for burst in case.bursts]
    last_end = max(frame.burst.end for frame in frames)
    length = case.length if case.length is not None else math.ceil(last_end) + TAIL_SAMPLES
    length = -(-length // SAMPLES_PER_TICK) * SAMPLES_PER_TICK
    if last_end > length:
        raise ValueError(f"{case.name}: a burst runs past the end of the file")

    signal = channel.render([frame.burst for frame in frames], length, 3.0, rng)
    samples, clipped = channel.quantize(signal)

    notes = list(case.notes)
    for frame, burst in zip(frames, case.bursts):
        notes.append(f"{burst.kind} bin {gen_cases.nearest_bin(burst.offset_hz)}, "
                     f"start sample {burst.start:.2f}, sync end tick {sync_tick(frame)}, "
                     f"end tick {math.ceil(frame.burst.end / SAMPLES_PER_TICK)}")
    if clipped:
        notes.append(f"{clipped} of {2 * length} I and Q values saturated")

    command = f"model/gen_bench_cases.py --case {case.name} --seed {seed}"
    directory.mkdir(parents=True, exist_ok=True)
    if case.split is None:
        header = f"generated by {command}"
        channel.write_samples(directory / f"{case.name}.smp", samples, header)
        gen_cases.write_expected(directory / f"{case.name}.exp", header, frames, notes)
    else:
        if case.split % SAMPLES_PER_TICK:
            raise ValueError(f"{case.name}: the split is not on a tick")
        header = f"generated by {command} (samples 0 to {case.split - 1})"
        channel.write_samples(directory / f"{case.name}_head.smp", samples[:case.split], header)
        gen_cases.write_expected(directory / f"{case.name}_head.exp", header, frames, notes)
        header = f"generated by {command} (samples {case.split} to {length - 1})"
        channel.write_samples(directory / f"{case.name}_tail.smp", samples[case.split:], header)
        gen_cases.write_expected(directory / f"{case.name}_tail.exp", header, [],
                                 [f"continues {case.name}_head; its frames are listed there"])
    expected = [frame for frame in frames if frame.expected]
    return frames, expected, samples, clipped


def main(argv):
    parser = argparse.ArgumentParser(description="Write the testbench's own receiver cases.")
    names = [case.name for case in case_list()]
    parser.add_argument("--case", action="append", choices=names,
                        help="case to write (repeatable; all cases by default)")
    parser.add_argument("--seed", type=int, help="replace the case's own seed")
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY, help="output directory")
    arguments = parser.parse_args(argv)

    for case in case_list():
        if arguments.case and case.name not in arguments.case:
            continue
        frames, expected, samples, clipped = generate(case, arguments.out, arguments.seed)
        print(f"{case.name}: {len(samples)} samples ({gen_cases.milliseconds(len(samples)):.2f} ms), "
              f"{len(frames)} bursts, {len(expected)} expected, {clipped} values saturated")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
