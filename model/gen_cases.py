#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import channel
import receiver
import wmbus

BIN_COUNT = receiver.BINS
BIN_SPACING = channel.SAMPLE_RATE * 328 / 2**16
OFFSET_UNIT = channel.SAMPLE_RATE / 2**14
OFFSET_LIMIT = 48_000.0
CHAIN_SPACING = 12_000.0
QUIET_SAMPLES = 320
TAIL_SAMPLES = 800
RECORD_WORDS = 72
PAYLOAD_WORDS = 64
HEADER_MASK = 0x000007FF
TICK_TOLERANCE = 2
BIN_TOLERANCE = 2

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class FrameSpec:
    mode: int
    length_field: int
    offset_hz: float
    amplitude: float
    start: float  # samples from the first sample of the file to the first preamble chip
    rate_error_ppm: float = 0.0
    corrupt_block: int | None = None  # flip one data bit of this block after its CRC is made
    receivable: bool = True  # False for a frame that another one overlaps and destroys
    preamble_pairs: int | None = None  # more pairs than the mode's least


@dataclass
class Preamble:
    """Preamble pairs 01 alone, with no sync word behind them: on air, but no frame."""
    pairs: int
    offset_hz: float
    amplitude: float
    start: float


@dataclass
class Case:
    name: str
    seed: int
    frames: list
    noise_sigma: float = 3.0
    length: int | None = None  # samples; by default the last frame's end plus a tail
    notes: list = field(default_factory=list)
    chained: bool = False  # frames overlap only in header and postamble
    others: list = field(default_factory=list)  # preambles on air beside the frames
    carrier_header: bool = False  # header fields from the carrier rather than from the model
    tail: int = TAIL_SAMPLES
    quiet: int = QUIET_SAMPLES  # noise alone before the first burst, more than the 256 of the fill


@dataclass
class Frame:
    spec: FrameSpec
    transmission: wmbus.Transmission
    burst: channel.Burst

    @property
    def expected(self):
        return self.spec.corrupt_block is None and self.spec.receivable


# CASES
def near_centre(index, fraction):
    return bin_centre(index) + fraction * BIN_SPACING


def chain(specs, first_start, gap=0.375):
    """Start each frame at the end of the previous frame's last data chip, plus a fraction of a sample."""
    start = first_start
    for spec in specs:
        spec.start = start
        form = wmbus.frame_format(spec.mode)
        header = 2 * (spec.preamble_pairs or wmbus.PREAMBLE_PAIRS[spec.mode]) + len(wmbus.SYNC_T)
        if spec.mode != wmbus.MODE_T:
            header += len(wmbus.SYNC_C_FORMAT_A)
        chips_per_byte = 12 if spec.mode == wmbus.MODE_T else 8
        data = chips_per_byte * wmbus.transmitted_length(spec.length_field, form)
        period = channel.SAMPLES_PER_CHIP / (1.0 + 1e-6 * spec.rate_error_ppm)
        start += (header + data) * period + gap
    return specs


def case_list():
    T, CA, CB = wmbus.MODE_T, wmbus.MODE_C_FORMAT_A, wmbus.MODE_C_FORMAT_B

    # Eight of the shortest frames in a chain, each starting in the postamble of the one before.
    # Offsets are three bins (12 kHz) apart, and the fractions rise with the bin so that no two
    # come closer.
    workload = chain([
        FrameSpec(T, 9, near_centre(22, 0.10), 40, 0.0, 35.0),
        FrameSpec(CA, 9, near_centre(7, -0.03), 18, 0.0, -40.0),
        FrameSpec(CB, 12, near_centre(16, 0.03), 25, 0.0, 10.0),
        FrameSpec(CA, 9, near_centre(1, -0.10), 32, 0.0, 60.0),
        FrameSpec(T, 9, near_centre(13, 0.0), 15, 0.0, -25.0),
        FrameSpec(CB, 12, near_centre(4, -0.06), 22, 0.0, -60.0),
        FrameSpec(CA, 9, near_centre(19, 0.06), 28, 0.0, 45.0),
        FrameSpec(CB, 12, near_centre(10, -0.01), 20, 0.0, 0.0),
    ], QUIET_SAMPLES + 0.25)

    # A weak T-mode frame, then a frame 10 dB stronger whose header lands in its data
    weak = FrameSpec(T, 20, near_centre(9, 0.05), 40 / math.sqrt(10), 505.5, 20.0, receivable=False)
    strong = FrameSpec(CA, 20, near_centre(21, -0.08), 40, 505.5 + 8 * 60 + 3.25, -30.0)

    return [
        Case("tmode", 101, [FrameSpec(T, 20, 10_150.0, 40, 517.375, 20.0)]),
        Case("cmode_a", 102, [FrameSpec(CA, 20, -23_400.0, 38, 509.625, -30.0)]),
        Case("cmode_b", 103, [FrameSpec(CB, 30, 41_700.0, 36, 533.125, 50.0)]),
        Case("workload", 104, workload, chained=True),
        Case("maxlen", 105, [FrameSpec(CA, 255, -4_800.0, 40, 521.500, -45.0)]),
        Case("crcfail", 106, [FrameSpec(T, 20, -31_200.0, 40, 512.750, 15.0, corrupt_block=1)],
             notes=["one CRC failure expected (CRC_ERRORS = 1) and no frame queued"]),
        Case("strong_c", 107, [FrameSpec(CA, 20, 18_600.0, 124, 526.875, 25.0)]),
        Case("collide", 108, [weak, strong],
             notes=["the C-mode frame is 10 dB stronger and its signal covers the T-mode frame's data,",
                    "so only the C-mode frame is expected and the T-mode frame fails (CRC_ERRORS = 1)"]),
    ] + claim_cases()


# Frames that reach a context which another detection claimed: the last detections of a committed
# frame, a tone 50 kHz from a carrier, a side bin or a false detection. Each follower starts two
# chips after the data of the frame before it, and every header is checked against the carrier.
def claim_cases():
    T, CA, CB = wmbus.MODE_T, wmbus.MODE_C_FORMAT_A, wmbus.MODE_C_FORMAT_B
    follower_gap = 2 * channel.SAMPLES_PER_CHIP
    seed_note = "the seed was chosen for a frame that reaches a context which another detection claimed"

    # A T-mode frame with 20 preamble pairs, then a frame at the edge of bins 13 and 14 whose tone
    # in bin 1 is detected before its own bins
    edge = chain([FrameSpec(T, 12, -46_000.0, 46, 0.0, preamble_pairs=20),
                  FrameSpec(CB, 29, 8_000.0, 92, 0.0)], 340.0, follower_gap)

    # A follower 7.5 dB weaker than the frame before it, 10 bins away
    weak = chain([FrameSpec(CA, 24, 46_300.0, 116, 0.0),
                  FrameSpec(T, 16, 5_400.0, 49, 0.0, preamble_pairs=20)], 308.0, follower_gap)

    # Followers 11 and 12 bins from the frame before them
    far_11 = chain([FrameSpec(CB, 40, 10_000.0, 50, 0.0),
                    FrameSpec(CB, 40, -34_000.0, 55, 0.0)], 308.0, follower_gap)
    far_12 = chain([FrameSpec(CB, 40, 10_000.0, 50, 0.0),
                    FrameSpec(CB, 40, bin_centre(2), 55, 0.0)], 308.0, follower_gap)

    # The workload's conditions: eight short frames within 0.15 bin of a bin centre, at least
    # 12 kHz apart, amplitudes 15 to 40. Frames 1 and 2 start at samples 2104 and 3416.
    workload = chain([
        FrameSpec(T, 9, 2_000.0, 30, 0.0),
        FrameSpec(CB, 12, 38_200.0, 18, 0.0),
        FrameSpec(CB, 13, -10_600.0, 35, 0.0, 40.0),
        FrameSpec(CA, 9, -46_640.0, 25, 0.0, -30.0),
        FrameSpec(CB, 12, 14_030.0, 15, 0.0, 55.0),
        FrameSpec(CA, 9, -34_620.0, 40, 0.0, -60.0),
        FrameSpec(CA, 10, 26_030.0, 22, 0.0, 20.0),
        FrameSpec(CA, 9, -22_610.0, 28, 0.0, -15.0),
    ], 552.0, follower_gap)

    # A short preamble at bin 12 with no sync word, detected some 30 ticks before a frame 6 bins
    # away starts
    lone = FrameSpec(CA, 34, 26_400.0, 99, 1201.0)
    decoy = Preamble(8, bin_centre(12), 4.0, 885.0)

    # Five preambles that claim contexts 0 to 4 under PAUSE, then a T-mode frame 0.1 bin below the
    # centre of bin 10 with a preamble 3 dB weaker at the centre of bin 12 that starts 6 chips
    # after the frame and ends 10 chips before its sync word does
    holders = [Preamble(6, bin_centre(index), 20.0, 400.0 + 256 * number)
               for number, index in enumerate((0, 15, 3, 18, 6))]
    beside = FrameSpec(T, 9, near_centre(10, -0.1), 40, 1776.0)
    side = Preamble(16, bin_centre(12), 28.0, 1824.0)

    # A preamble of 4 pairs alone, ending in word 115
    stale = Preamble(4, bin_centre(12), 20.0, 400.0)

    return [
        Case("follow_edge", 322, edge, noise_sigma=0.0, chained=True, carrier_header=True, tail=320,
             notes=["no noise; frame 0 has 20 preamble pairs, so frame 1 starts at sample 2388",
                    "with these bytes and phases frame 1's tone 50 kHz below its carrier (bin 1)",
                    "is detected before its own bins 13 and 14", seed_note]),
        Case("follow_weak", 417, weak, quiet=300, chained=True, carrier_header=True, tail=320,
             notes=["frame 1 has 20 preamble pairs and is 7.5 dB weaker than frame 0", seed_note]),
        Case("follow_far11", 500, far_11, quiet=300, chained=True, carrier_header=True, tail=320,
             notes=["frame 1 is 11 bins from frame 0", seed_note]),
        Case("follow_far12", 538, far_12, quiet=300, chained=True, carrier_header=True, tail=320,
             notes=["frame 1 is 12 bins from frame 0", seed_note]),
    ] + [
        Case(f"chain_{index}", seed, workload, chained=True, carrier_header=True, tail=320, notes=[seed_note])
        for index, seed in enumerate((628, 621, 739, 608), 1)
    ] + [
        Case("false_claim", 700, [lone], others=[decoy], carrier_header=True, tail=320,
             notes=["the false detection comes from a preamble of 8 pairs with no sync word, at the",
                    "centre of bin 12, amplitude 4, from sample 885; the T template detects it some",
                    "60 ticks before the frame's first detection, and the context it claims hunts",
                    "through the frame's sync word",
                    "noise alone gives such a detection only by chance, so the preamble makes it at a",
                    "known tick and the frame starts at sample 1201 rather than after long noise", seed_note]),
        Case("side_preamble", 5, [beside], others=holders + [side], carrier_header=True, tail=320,
             notes=["preambles of 6 pairs with no sync word, amplitude 20, at the centres of bins 0, 15, 3,",
                    "18 and 6, from samples 400, 656, 912, 1168 and 1424, claim contexts 0 to 4 while",
                    "the bench holds PAUSE, so the frame claims context 5 in tick 471",
                    "a preamble of 16 pairs with no sync word at the centre of bin 12, amplitude 28, from",
                    "sample 1824 to 2080, overlaps the frame's preamble and ends 10 chips before its sync",
                    "word; its detections in bin 12 join the frame's hunting context but stay below",
                    "the frame's own, so the frame keeps its bin",
                    "the seed was chosen for claims in that order with no noise detection among them"]),
        Case("stale_preamble", 1, [], others=[stale], length=1280,
             notes=["a preamble of 4 pairs with no sync word at the centre of bin 12, amplitude 20, from",
                    "sample 400 to 464 (its last sample in word 115); the context that it claims is",
                    "released without a sync word once no detection has joined it for 63 ticks"]),
    ]


# FRAME CONSTRUCTION
def build_frame(spec, rng):
    form = wmbus.frame_format(spec.mode)
    stored = wmbus.make_stored(spec.length_field, form, rng)
    raw = wmbus.insert_crcs(stored, form)
    if spec.corrupt_block is not None:
        segments = wmbus.crc_segments(spec.length_field, form)
        block_start = sum(count + 2 for count in segments[:spec.corrupt_block])
        position = block_start + int(rng.integers(0, segments[spec.corrupt_block]))
        corrupted = bytearray(raw)
        corrupted[position] ^= 1 << int(rng.integers(0, 8))
        raw = bytes(corrupted)
    transmission = wmbus.transmission(stored, spec.mode, spec.preamble_pairs, raw=raw)
    burst = channel.Burst(transmission.chips, spec.start, spec.offset_hz, spec.amplitude,
                          spec.rate_error_ppm, float(rng.uniform(0.0, 2.0 * math.pi)))
    return Frame(spec, transmission, burst)


def nearest_bin(offset_hz):
    return min(BIN_COUNT - 1, max(0, round(offset_hz / BIN_SPACING + (BIN_COUNT - 1) / 2)))


def bin_centre(index):
    return (index - (BIN_COUNT - 1) / 2) * BIN_SPACING


def header_word(frame):
    bin_index = nearest_bin(frame.spec.offset_hz)
    fine = round((frame.spec.offset_hz - bin_centre(bin_index)) / OFFSET_UNIT)
    return (len(frame.transmission.stored)
            | frame.spec.mode << 9
            | bin_index << 11
            | (fine & 0xFF) << 16)


def arrival_tick(frame):
    return channel.word_of_edge(frame.burst.edge(frame.transmission.sync_end))


# A full match at a bin centre gives P / E = 3200 with E = 64 |h|^2, so x = P >> 4 = 12800 |h|^2.
# The channelizer passes 4 x 127 / 512 of the amplitude, and the 90 degree turn of a half-chip
# keeps 0.9 of that. The least level lies 15 dB (40 levels) below the full match, which leaves
# 7 dB for a bin edge and 8 dB for noise, timing and the template's coarse phases.
def least_level(amplitude):
    magnitude = 0.9 * amplitude * 4 * 127 / 512
    return receiver.level_of(round(12800 * magnitude ** 2)) - 40


def record_words(frame, model=None, carrier=False):
    """The .exp record; header fields from the receiver model's record where it has one.

    From the carrier, the bin is the one that holds it, within one, and the level field of the
    header holds the least level of the frame's own detections.
    """
    stored = frame.transmission.stored
    padded = stored + bytes(4 * PAYLOAD_WORDS - len(stored))
    payload = [int.from_bytes(padded[4 * k:4 * k + 4], "little") for k in range(PAYLOAD_WORDS)]
    bin_tolerance = BIN_TOLERANCE
    if carrier:
        header = header_word(frame) | least_level(frame.spec.amplitude) << 24
        tick, bin_index = arrival_tick(frame), nearest_bin(frame.spec.offset_hz)
        bin_tolerance = 1
    elif model is None:
        header, tick, bin_index = header_word(frame), arrival_tick(frame), nearest_bin(frame.spec.offset_hz)
    else:
        header, tick, bin_index = model.header0, model.tick, model.bin
    head = [
        header,
        HEADER_MASK,
        tick,
        TICK_TOLERANCE,
        len(stored),
        bin_index,
        bin_tolerance,
        round(frame.spec.offset_hz) & 0xFFFFFFFF,
    ]
    return head + payload


def describe(frame):
    spec = frame.spec
    return (f"{wmbus.MODE_NAMES[spec.mode]}, L = {spec.length_field}, "
            f"{len(frame.transmission.stored)} stored bytes, offset {spec.offset_hz / 1e3:+.2f} kHz, "
            f"amplitude {spec.amplitude:g}, {spec.rate_error_ppm:+g} ppm, start sample {spec.start:.3f}, "
            f"on air {milliseconds(spec.start):.3f} to {milliseconds(frame.burst.end):.3f} ms")


def milliseconds(samples):
    return 1e3 * samples / channel.SAMPLE_RATE


# CASE FILES
HEAD_LABELS = ("header word 0", "header mask", "arrival tick", "tick tolerance",
               "stored bytes", "bin", "bin tolerance", "carrier offset, Hz")
CARRIER_LABELS = ("header word 0, least level in bits 31:24",) + HEAD_LABELS[1:]


def write_expected(path, header, frames, notes, models=None, carrier=False):
    models = models or {}
    expected = sorted((frame for frame in frames if frame.expected), key=lambda frame: frame.burst.end)
    lines = [f"// {header}"]
    lines += [f"// {note}" for note in notes]
    if len(expected) > 1:
        lines.append("// records follow the order in which the frames end on air")
    lines.append(f"{len(expected):08x} // frames")
    for number, frame in enumerate(expected):
        lines.append(f"// frame {number}: {describe(frame)}")
        words = record_words(frame, models.get(id(frame)), carrier)
        assert len(words) == RECORD_WORDS
        labels = CARRIER_LABELS if carrier else HEAD_LABELS
        lines += [f"{word:08x} // {label}" for word, label in zip(words[:8], labels)]
        for row in range(8, RECORD_WORDS, 8):
            lines.append(" ".join(f"{word:08x}" for word in words[row:row + 8]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return expected


# RECEIVER MODEL
def model_records(frames, samples):
    """Receiver model's first record of each frame, and notes on what else it did."""
    result = receiver.receive(samples)
    models = {}
    used = set()
    for frame in frames:
        for number, record in enumerate(result.records):
            if record.stored == frame.transmission.stored and record.mode == frame.spec.mode:
                models[id(frame)] = record
                used.add(number)
                break

    notes = []
    missed = [str(number) for number, frame in enumerate(frames)
              if frame.expected and id(frame) not in models]
    if missed:
        notes.append(f"the receiver model at THRESHOLD 0x{receiver.THRESHOLD_RESET:02x} does not receive "
                     f"frame {', '.join(missed)} of the case (header fields nominal)")
    unexpected = [str(number) for number, frame in enumerate(frames)
                  if not frame.expected and id(frame) in models]
    if unexpected:
        notes.append(f"the receiver model receives frame {', '.join(unexpected)} of the case, "
                     f"which is not expected")
    copies = len(result.records) - len(used)
    if copies:
        notes.append(f"the receiver model queues {copies} more record(s), copies of frames above")
    failures = result.count("crc") + result.count("coding") + result.count("length")
    notes.append(f"receiver model: {len(result.records)} record(s), {failures} CRC or coding failure(s), "
                 f"{result.count('nosync')} context(s) without sync, {result.lost} lost detection(s)")
    return models, notes


def carrier_notes(frames, models):
    """Model records whose bin, carrier or level a header from the carrier does not allow."""
    notes = []
    for number, frame in enumerate(frames):
        record = models.get(id(frame))
        if record is None:
            continue
        carrier = bin_centre(record.bin) + record.offset * OFFSET_UNIT
        if (abs(record.bin - nearest_bin(frame.spec.offset_hz)) > 1
                or abs(carrier - frame.spec.offset_hz) > BIN_SPACING
                or record.level < least_level(frame.spec.amplitude)):
            notes.append(f"the receiver model queues frame {number} with bin {record.bin}, "
                         f"offset {record.offset} ({carrier / 1e3:+.1f} kHz) and level {record.level} "
                         f"(least {least_level(frame.spec.amplitude)})")
    return notes


def check_chain(frames):
    """No chip from the T-mode sync end to the last data chip overlaps another frame."""
    for frame in frames:
        chips = len(frame.transmission.chips)
        first = frame.burst.edge(frame.transmission.sync_end)
        last = frame.burst.edge(chips - wmbus.POSTAMBLE_CHIPS)
        for other in frames:
            if other is not frame and other.burst.start < last and other.burst.end > first:
                return False
    return True


def generate(case, directory, seed=None):
    seed = case.seed if seed is None else seed
    rng = np.random.default_rng(seed)
    frames = [build_frame(spec, rng) for spec in case.frames]
    for frame in frames:
        if frame.spec.start < case.quiet:
            raise ValueError(f"{case.name}: a frame starts inside the first {case.quiet} samples")
        if abs(frame.spec.offset_hz) > OFFSET_LIMIT:
            raise ValueError(f"{case.name}: offset {frame.spec.offset_hz:.0f} Hz is outside the band")

    others = [channel.Burst(np.array(wmbus.pattern_chips("01" * other.pairs), dtype=np.uint8), other.start,
                            other.offset_hz, other.amplitude, 0.0, float(rng.uniform(0.0, 2.0 * math.pi)))
              for other in case.others]
    if any(other.start < case.quiet for other in others):
        raise ValueError(f"{case.name}: a preamble starts inside the first {case.quiet} samples")

    length = case.length
    if length is None:
        length = math.ceil(max(frame.burst.end for frame in frames)) + case.tail
    length = -(-length // channel.SAMPLES_PER_WORD) * channel.SAMPLES_PER_WORD
    if max(burst.end for burst in [frame.burst for frame in frames] + others) > length:
        raise ValueError(f"{case.name}: a burst runs past the end of the file")

    signal = channel.render([frame.burst for frame in frames] + others, length, case.noise_sigma, rng)
    samples, clipped = channel.quantize(signal)

    notes = list(case.notes)
    if case.chained:
        if not check_chain(frames):
            raise ValueError(f"{case.name}: a frame's data overlaps another frame")
        offsets = sorted(frame.spec.offset_hz for frame in frames)
        if min(high - low for low, high in zip(offsets, offsets[1:])) < CHAIN_SPACING:
            raise ValueError(f"{case.name}: two offsets are less than {CHAIN_SPACING:.0f} Hz apart")
        notes.append(f"{len(frames)} frames on air from {milliseconds(frames[0].burst.start):.3f} to "
                     f"{milliseconds(max(frame.burst.end for frame in frames)):.3f} ms, each overlapping "
                     f"its neighbours only in preamble and postamble")
    elif len(frames) > 1:
        together = max(frame.burst.edge(frame.transmission.sync_end) for frame in frames)
        first_end = min(frame.burst.end for frame in frames)
        if first_end <= together:
            raise ValueError(f"{case.name}: the frames are never all in flight together")
        notes.append(f"all {len(frames)} frames are past their sync word and on air "
                     f"from {milliseconds(together):.3f} to {milliseconds(first_end):.3f} ms")
    if clipped:
        notes.append(f"{clipped} of {2 * length} I and Q values saturated")

    models, model_notes = model_records(frames, samples)
    notes += model_notes
    if case.carrier_header:
        notes += carrier_notes(frames, models)

    header = f"generated by model/gen_cases.py --case {case.name} --seed {seed}"
    directory.mkdir(parents=True, exist_ok=True)
    channel.write_samples(directory / f"{case.name}.smp", samples, header)
    expected = write_expected(directory / f"{case.name}.exp", header, frames, notes, models,
                              case.carrier_header)
    return frames, expected, samples, clipped


def main(argv):
    parser = argparse.ArgumentParser(description="Write the receiver's test cases.")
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
        print(f"{case.name}: {len(samples)} samples ({milliseconds(len(samples)):.2f} ms), "
              f"{len(frames)} frames, {len(expected)} expected, {clipped} values saturated")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
