#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import channel
import gen_cases
import receiver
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

ADDRESS_CONTROL = 0x02
ADDRESS_THRESHOLD = 0x03
CONTROL_RX_EN = 0x01

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


# Offsets are placed on the receiver's own bin grid, within 0.15 bin of a centre where a frame
# must be detected at the reset THRESHOLD.
def offset_of_bin(index, fraction=0.0):
    return (index - (receiver.BINS - 1) / 2 + fraction) * gen_cases.BIN_SPACING


@dataclass
class Burst:
    """One transmission: a frame, a frame with a broken 3-of-6 code word, a C-mode frame that
    starts at its last three preamble pairs, or a stub."""
    kind: str  # frame, coding, c_header or stub
    mode: int
    length_field: int
    offset_hz: float
    amplitude: float
    start: float
    rate_error_ppm: float = 0.0
    corrupt_block: int | None = None
    payload_seed: int | None = None  # frames with one seed carry the same bytes
    cut_chips: int | None = None  # chips sent; the rest of the frame never goes on air
    deviation_hz: float = channel.DEVIATION
    preamble_pairs: int | None = None  # more pairs than the mode's least


@dataclass
class Checkpoint:
    """BUSY and LOST that the host must see at the end of a tick of the case."""
    tick: int
    busy: int
    lost: int  # -1 for at least one


@dataclass
class Case:
    name: str
    seed: int
    bursts: list
    length: int | None = None
    split: int | None = None  # sample at which the file is cut into NAME_head and NAME_tail
    threshold: int = receiver.THRESHOLD_RESET
    checkpoints: list = field(default_factory=list)
    overruns: int = 0
    sweep_claims: int = 1  # claims that the model must show in one sweep
    clamped: int = 0  # claims, from the first, that come before 72 words are written and replay from 0
    c_only: bool = False  # the frame is detected by the C template alone
    full_load: tuple | None = None  # first and last tick that must end with every context busy
    model_headers: bool = False  # header fields of the records from the receiver model
    carrier_header: bool = False  # header fields from the carrier; the model's outcome is only noted
    pause: tuple | None = None  # first and last tick of the case over which the bench holds PAUSE
    writes: list = field(default_factory=list)  # (tick, address, value) that the host writes at that tick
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
                                   burst.start, burst.rate_error_ppm, burst.corrupt_block,
                                   preamble_pairs=burst.preamble_pairs)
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
        if burst.cut_chips is not None:
            transmission = wmbus.Transmission(transmission.mode, transmission.stored, transmission.raw,
                                              transmission.chips[:burst.cut_chips], transmission.sync_end,
                                              transmission.data_start)
            spec.corrupt_block = -1
        if burst.kind == "c_header":
            # Only the last three preamble pairs, which the C template covers, are sent
            cut = 2 * (wmbus.PREAMBLE_PAIRS[burst.mode] - 3)
            transmission = wmbus.Transmission(transmission.mode, transmission.stored, transmission.raw,
                                              transmission.chips[cut:], transmission.sync_end - cut,
                                              transmission.data_start - cut)
    phase = float(rng.uniform(0.0, 2.0 * math.pi))
    air = channel.Burst(transmission.chips, burst.start, burst.offset_hz, burst.amplitude,
                        burst.rate_error_ppm, phase, burst.deviation_hz)
    return gen_cases.Frame(spec, transmission, air)


def sync_tick(frame):
    return channel.word_of_edge(frame.burst.edge(frame.transmission.sync_end))


def chips_to_samples(chips):
    return chips * SAMPLES_PER_CHIP


# CASES
def stub(start_chip, index, amplitude=40.0):
    return Burst("stub", T, 0, offset_of_bin(index, 0.05), amplitude, chips_to_samples(start_chip))


def stub_sync_tick(start_chip):
    return 2 * (start_chip + len(STUB_CHIPS) - 2) - 1


def case_list():
    cases = []

    cases.append(Case("short_c", 201, [
        Burst("frame", CA, 9, offset_of_bin(14, 0.1), 40.0, QUIET_SAMPLES + 2.5, 20.0)]))
    cases.append(Case("short_t", 202, [
        Burst("frame", T, 9, offset_of_bin(8, -0.1), 40.0, QUIET_SAMPLES + 5.25, -30.0)]))

    # Two records of different formats and lengths for the host side
    cases.append(Case("spi_pair", 203, [
        Burst("frame", CA, 14, offset_of_bin(5, 0.1), 40.0, QUIET_SAMPLES + 1.0, 15.0),
        Burst("frame", CB, 14, offset_of_bin(19, -0.1), 36.0, QUIET_SAMPLES + 1.0 + chips_to_samples(216), -20.0)]))

    # A broken 3-of-6 code word, then a C-mode frame whose second block fails its CRC
    cases.append(Case("coding", 204, [
        Burst("coding", T, 9, offset_of_bin(3, 0.1), 40.0, QUIET_SAMPLES + 3.0, 10.0),
        Burst("frame", CA, 12, offset_of_bin(20, -0.1), 40.0, QUIET_SAMPLES + 3.0 + chips_to_samples(204), 0.0,
              corrupt_block=1)],
        notes=["neither frame is queued: an invalid 3-of-6 code word, then a failed CRC"]))

    # At THRESHOLD 0x60 a stub is detected in its own bin alone, from 4 ticks before the end of
    # its sync word to 8 after. Two stubs at once claim two contexts when they lie more than 13
    # bins apart, so stubs go in pairs at bins 2 and 21. Pairs 96 ticks or more apart leave the
    # 40-tick window of the pair before. At bins 1 and 22 one stub of a pair passes 0x60 four
    # ticks before the other, which splits the pair's claims over two sweeps.
    edges = (2, receiver.BINS - 3)
    middle = receiver.BINS // 2

    # PAUSE set from rst_n: four pairs claim all eight contexts, lowest first, and a ninth stub is
    # lost. The sync words of the first pair end in tick 65, so both of its claims come while 71
    # or fewer words are written and its replay starts at word 0. The head ends when the first
    # pair is 1018 words behind the writer and the second 896, so exactly two contexts overrun.
    spacing = 64
    starts = [1 + spacing * pair for pair in range(5)]
    bursts = []
    for start in starts[:4]:
        bursts += [stub(start, edges[0]), stub(start, edges[1])]
    bursts.append(stub(starts[4], middle))
    checkpoints = [Checkpoint(stub_sync_tick(start) + 32, (1 << 2 * (pair + 1)) - 1, 0)
                   for pair, start in enumerate(starts[:4])]
    checkpoints.append(Checkpoint(stub_sync_tick(starts[4]) + 32, 0xFF, -1))
    checkpoints.append(Checkpoint(OVERRUN_WORDS - 4, 0xFF, -1))
    head = (OVERRUN_WORDS + 10) * SAMPLES_PER_TICK
    cases.append(Case("pause", 205, bursts, length=head + 400, split=head, threshold=0x60,
                      checkpoints=checkpoints, overruns=2, clamped=2, notes=[
        "play NAME_head from the first sample after rst_n with PAUSE set, and clear PAUSE at its end:",
        "the first pair overruns and the last stub counts in LOST"]))

    # R1: three pairs and a seventh stub hold seven contexts under PAUSE. A C-mode frame then
    # claims the eighth, and its C-template detections 32 ticks later must stay with it. The
    # head ends after the frame, when the first stub is some 700 words behind the writer.
    spacing = 48
    starts = [40 + spacing * pair for pair in range(4)]
    for name, seed, mode, length_field in (("r1_a", 206, CA, 9), ("r1_b", 207, CB, 12)):
        bursts = []
        for start in starts[:3]:
            bursts += [stub(start, edges[0]), stub(start, edges[1])]
        bursts.append(stub(starts[3], edges[0]))
        frame_start = starts[3] + len(STUB_CHIPS) + 4
        bursts.append(Burst("frame", mode, length_field, offset_of_bin(middle, 0.05), 44.0,
                            chips_to_samples(frame_start) + 0.75, 20.0))
        frame_sync = 2 * (frame_start + 2 * wmbus.PREAMBLE_PAIRS[mode] + len(wmbus.SYNC_T)) - 1
        checkpoints = [Checkpoint(stub_sync_tick(starts[3]) + 32, 0x7F, 0),
                       Checkpoint(frame_sync + 32 + 24, 0xFF, 0)]
        frame_chips = (2 * wmbus.PREAMBLE_PAIRS[mode] + len(wmbus.SYNC_T) + len(wmbus.SYNC_C_FORMAT_A)
                       + 8 * wmbus.transmitted_length(length_field, wmbus.frame_format(mode)))
        frame_end = 2 * (frame_start + frame_chips)
        head = (frame_end + 24) * SAMPLES_PER_TICK
        cases.append(Case(name, seed, bursts, length=head + 800, split=head, threshold=0x60,
                          checkpoints=checkpoints, notes=[
            "play NAME_head with PAUSE set and clear PAUSE at its end"]))

    # R2: a pair of stubs whose sync words end in the same tick claims two contexts from
    # detections of one sweep. A frame follows on its own.
    cases.append(Case("r2", 211, [
        stub(40, edges[0]), stub(40, edges[1]),
        Burst("frame", CA, 9, offset_of_bin(11, 0.05), 44.0, chips_to_samples(40 + 100) + 3.0, 0.0)],
        threshold=0x60, checkpoints=[Checkpoint(stub_sync_tick(40) + 32, 0x03, 0)], sweep_claims=2,
        notes=["the two stubs reach the end of the T-mode sync word in the same tick"]))

    # A C-mode frame that starts at its last three preamble pairs. At THRESHOLD 0x6D only the C
    # template detects it: the T template reaches half of its full match at the sync word and
    # 0.8 of the C template's where the C-mode sync word ends.
    cases.append(Case("c_header", 302, [
        Burst("c_header", CA, 9, offset_of_bin(12, 0.03), 40.0, QUIET_SAMPLES + 1.5, 10.0)],
        threshold=0x6D, c_only=True,
        notes=["the frame is sent from its last three preamble pairs, so the C template alone detects it"]))

    # Second review: one strong frame at sub-chip shifts, and again at the first shift with
    # other noise. All four carry the same bytes.
    strong = []
    start = QUIET_SAMPLES
    for shift in (0.0, 3.0, 5.0, 0.0):
        strong.append(Burst("frame", CA, 9, offset_of_bin(16, 0.1), 124.0, start + shift, 25.0,
                            payload_seed=2081))
        start += chips_to_samples(200)
    cases.append(Case("strong_shift", 208, strong, notes=[
        "identical strong frames shifted by 0, 3/8, 5/8 and 0 chips"]))

    cases.append(full_load_case())
    cases += held_context_cases()
    cases += tmode_tolerance_cases()
    cases += quiet_preamble_cases()
    return cases


# Seven C-mode format B frames are cut off after their L field, each where the next one starts, so
# each context that they claim decodes whatever is on air until its block of L - 1 bytes fails its
# CRC. Their bins alternate between the low and the high end, more than 13 apart, so no two merge.
# A whole frame follows after a pause that lets every earlier merge window close, so that it
# claims the eighth context in its own bin. The L fields end every block a few chips after it.
FULL_LOAD_SPACING = 66  # chips: preamble, both sync words and the L field
FULL_LOAD_PAUSE = 40  # chips
FULL_LOAD_MARGIN = 12  # chips from the end of the whole frame to the first block end
FULL_LOAD_SLACK = 8  # ticks of every context busy that the model must show beyond each end of the window


def full_load_case():
    header_chips = 2 * wmbus.PREAMBLE_PAIRS[CB] + len(wmbus.SYNC_T) + len(wmbus.SYNC_C_FORMAT_B)
    whole_chips = (2 * wmbus.PREAMBLE_PAIRS[CA] + len(wmbus.SYNC_T) + len(wmbus.SYNC_C_FORMAT_A)
                   + 8 * wmbus.transmitted_length(9, wmbus.frame_format(CA)) + wmbus.POSTAMBLE_CHIPS)
    whole_start = 7 * FULL_LOAD_SPACING + FULL_LOAD_PAUSE
    last_block_end = whole_start + whole_chips + FULL_LOAD_MARGIN
    first = QUIET_SAMPLES + 0.5
    bursts = []
    for k, (index, amplitude, rate) in enumerate([(1, 40.0, -30.0), (17, 28.0, 20.0), (3, 36.0, 45.0),
                                                  (19, 24.0, -10.0), (5, 44.0, 0.0), (21, 32.0, 60.0),
                                                  (7, 30.0, -50.0)]):
        length_field = math.ceil((last_block_end - k * FULL_LOAD_SPACING - header_chips) / 8) - 1
        bursts.append(Burst("frame", CB, length_field, offset_of_bin(index, 0.05), amplitude,
                            first + chips_to_samples(k * FULL_LOAD_SPACING), rate, cut_chips=FULL_LOAD_SPACING))
    bursts.append(Burst("frame", CA, 9, offset_of_bin(22, 0.05), 36.0, first + chips_to_samples(whole_start), 20.0))
    return Case("full_load", 209, bursts, full_load=(1121, 1383), model_headers=True, notes=[
        "seven C-mode format B frames cut after their L field claim seven contexts, and a whole",
        "C-mode frame the eighth; each cut frame's block fails its CRC after the whole frame ends"])


# FRAMES BEHIND A HELD OR CLAIMED CONTEXT
# A cut frame is C format B with L = 127, sent up to its third data byte, so the context that
# receives it decodes whatever is on air until its first CRC, 1,024 chips after the mode word.
# Its block fails there. The headers of these cases come from the carrier, and the model's
# outcome, which shows each fault, is only noted in the case file.
CUT_CHIPS = 2 * wmbus.PREAMBLE_PAIRS[CB] + len(wmbus.SYNC_T) + len(wmbus.SYNC_C_FORMAT_B) + 3 * 8
CUT_GAP = 4  # chips from the end of one burst to the start of the next


def cut_frame(offset_hz, amplitude, start):
    return Burst("frame", CB, 127, offset_hz, amplitude, start, cut_chips=CUT_CHIPS)


def cut_series(carriers, amplitudes, first=265.5):
    spacing = chips_to_samples(CUT_CHIPS + CUT_GAP)
    return [cut_frame(carrier, amplitude, first + k * spacing)
            for k, (carrier, amplitude) in enumerate(zip(carriers, amplitudes))]


def full_tone(name, seed, carrier_hz):
    """Seven cut frames hold seven contexts, and a whole frame follows as the eighth frame in progress."""
    carriers = (29_700.0, -41_900.0, 42_400.0, -30_400.0, 34_400.0, -29_900.0, 42_300.0)
    amplitudes = (69.0, 68.0, 60.0, 63.0, 55.0, 55.0, 54.0)
    bursts = cut_series(carriers, amplitudes)
    bursts.append(Burst("frame", CB, 12, carrier_hz, 67.0, 265.5 + 7 * chips_to_samples(CUT_CHIPS + CUT_GAP)))
    return Case(name, seed, bursts, carrier_header=True, notes=[
        f"seven cut frames, each starting {CUT_GAP} chips after the one before ends, then a whole frame",
        f"at {carrier_hz / 1e3:+.1f} kHz, a bin edge, whose tone 50 kHz off lies on a bin centre 12 and 13 bins",
        "from its own bins; the cut frames' contexts fail their CRCs 11 to 16 ms after the case starts",
        "the seed was chosen for a frame whose tone is detected before its own bins"])


def full_tone_first(name, seed, carrier_hz):
    """As full_tone, with an eighth cut frame ahead of the seven whose block is short, so that
    context 0 is released just before the whole frame and is the last free one."""
    case = full_tone(name, seed, carrier_hz)
    spacing = chips_to_samples(CUT_CHIPS + CUT_GAP)
    for burst in case.bursts:
        burst.start += spacing
    first = Burst("frame", CB, FIRST_CUT_LENGTH, -10_000.0, 60.0, 265.5, cut_chips=CUT_CHIPS)
    case.bursts.insert(0, first)
    case.notes = [
        f"eight cut frames, each starting {CUT_GAP} chips after the one before ends, then a whole frame",
        f"at {carrier_hz / 1e3:+.1f} kHz; the first cut frame has L = {FIRST_CUT_LENGTH}, so its context fails its CRC",
        "after the eighth has claimed its own, and context 0 is the last free one when the whole frame",
        "arrives; the seed was chosen for a frame whose tone takes context 0 and that the model receives",
        "only through the hunt at the alternate bin"]
    return case


# A T-mode frame of L = 11 as the eighth in progress, on the edge of bins 13 and 14. The T
# template fires near the sync word, so its first context waits through most of the preamble.
FULL_TMODE_CARRIERS = (-33_700.0, 42_200.0, -29_700.0, 41_900.0, -38_200.0, 34_100.0, -34_400.0)
FULL_TMODE_AMPLITUDES = (68.0, 58.0, 72.0, 68.0, 60.0, 63.0, 78.0)


def full_tmode(name, seed):
    bursts = cut_series(FULL_TMODE_CARRIERS, FULL_TMODE_AMPLITUDES)
    bursts.append(Burst("frame", T, 11, 8_000.0, 72.0, 265.5 + 7 * chips_to_samples(CUT_CHIPS + CUT_GAP)))
    return Case(name, seed, bursts, carrier_header=True, notes=[
        f"seven cut frames, each starting {CUT_GAP} chips after the one before ends, then a T-mode frame",
        "at +8.0 kHz, the edge of bins 13 and 14, as the eighth frame in progress",
        "the seed was chosen for a frame that the model of cc896c0 loses, as in 4 of seeds 1 to 59, and its",
        "RTL lost it too"])


# As full_tmode_13 with an eighth cut frame whose block ends just before the T-mode frame, so that
# its context is the last free one and the frame's tone takes it. The whole case is moved so that
# the frame's sync word ends just before ring word 2048 and the hunt at the tone fails after the
# ring has wrapped. The retry must replay from the alternate's own start at the strongest
# detection's bin, as ring word 0 then lies after the sync word.
WRAP_LEAD = 4 * 485  # samples
WRAP_CUT_LENGTH = 55  # a third cut frame's block ends 678 chips after the first cut frame starts
ORDINALS = ("first", "second", "third")


def full_tmode_wrap(name, seed, short=2, short_length=WRAP_CUT_LENGTH):
    carriers = list(FULL_TMODE_CARRIERS)
    amplitudes = list(FULL_TMODE_AMPLITUDES)
    carriers.insert(short, -10_000.0)
    amplitudes.insert(short, 60.0)
    bursts = cut_series(carriers, amplitudes, 265.5 + WRAP_LEAD)
    bursts[short].length_field = short_length
    bursts.append(Burst("frame", T, 11, 8_000.0, 72.0, 265.5 + WRAP_LEAD + 8 * chips_to_samples(CUT_CHIPS + CUT_GAP)))
    return Case(name, seed, bursts, carrier_header=True, notes=[
        f"eight cut frames from sample {265.5 + WRAP_LEAD:.1f}, each starting {CUT_GAP} chips after the one before ends,",
        f"then a T-mode frame at +8.0 kHz, the edge of bins 13 and 14; the {ORDINALS[short]} cut frame has L = {short_length},",
        f"so context {short} is the last free one when the frame arrives and its tone takes it",
        "the frame's sync word ends just before ring word 2048 and the hunt at the tone fails after the",
        "ring has wrapped, so the retry at the alternate bin must replay from the alternate's own start"])


# Run 1 of the model's full_tmode_edge draw: the cut frames anywhere in the band and the T-mode
# frame 3 bins above the lower band edge, 43 Hz above the edge of bins 3 and 4
def full_tmode_stale(name, seed):
    draw = np.random.default_rng(2001)
    carriers = [float(carrier) for carrier in draw.uniform(-44_000.0, 44_000.0, 7)]
    amplitudes = [round(float(amplitude), 1) for amplitude in draw.uniform(55.0, 80.0, 7)]
    edge = float(draw.integers(1, 23)) * gen_cases.BIN_SPACING - 44_000.0
    bursts = cut_series(carriers, amplitudes)
    bursts.append(Burst("frame", T, 11, edge, 72.0, 265.5 + 7 * chips_to_samples(CUT_CHIPS + CUT_GAP)))
    return Case(name, seed, bursts, carrier_header=True, notes=[
        f"seven cut frames, each starting {CUT_GAP} chips after the one before ends, then a T-mode frame",
        f"at {edge / 1e3:+.2f} kHz, on the edge of bins 3 and 4, as the eighth frame in progress; a context",
        "that a cut frame's last detection claimed holds the T-mode frame's detections as alternates",
        "the seed was chosen for a frame that the model of 6568f3f loses, as with 25 of seeds 1 to 60, and",
        "that the model of c3742d9, whose retry starts from the alternate's replay start, receives with each"])


FULL_TMODE_SEED = 14
AFTER_CUT_TONE_SEED = 138
AFTER_CUT_PAIR_SEED = 7
PAUSE_SIDE_SEED = 6
PAUSE_RETRY_SEED = 11
PAUSE_STALE_SEED = 312
FULL_TMODE_STALE_SEED = 1
PAUSE_NOISE_SEED = 3
FULL_TMODE_WRAP_SEED = 6
FULL_TMODE_FIRST_SEED = 1


# The first cut frame's block ends 58 + 8 (L + 1) chips after its start: 682 chips for L = 77,
# between the eighth cut frame's claim and the whole frame's start at 688.
FIRST_CUT_LENGTH = 77
FULL_TONE_FIRST_SEED = 1


def held_context_cases():
    cases = [full_tone("full_tone_13", 13, 8_000.0), full_tone("full_tone_12", 24, 4_000.0),
             full_tone_first("full_tone_0", FULL_TONE_FIRST_SEED, 8_000.0)]

    # A frame that starts 4 chips after a cut frame ends, while the cut frame's context decodes
    cut_end = 308.0 + chips_to_samples(CUT_CHIPS + CUT_GAP)
    for name, carrier_hz in (("after_cut", 2_000.0), ("after_cut_13", -14_000.0)):
        cases.append(Case(name, 1, [cut_frame(38_400.0, 73.0, 308.0), Burst("frame", CB, 12, carrier_hz, 64.0, cut_end)],
                          carrier_header=True, notes=[
            f"a cut frame at +38.4 kHz (bin 21), then a whole frame {21 - gen_cases.nearest_bin(carrier_hz)} bins away",
            f"from {cut_end:.0f} samples, {CUT_GAP} chips after the cut frame's last chip; the two do not overlap"]))

    cases.append(full_tmode("full_tmode_13", FULL_TMODE_SEED))

    # A frame 4 chips after a cut frame, whose upper tone lies on the cut frame's bin
    cases.append(Case("after_cut_tone", AFTER_CUT_TONE_SEED,
                      [cut_frame(29_900.0, 76.0, 264.0),
                       Burst("frame", CB, 19, -19_800.0, 66.0, 264.0 + chips_to_samples(CUT_CHIPS + CUT_GAP))],
                      carrier_header=True, notes=[
        "a cut frame at +29.9 kHz (bin 19), then a whole frame at -19.8 kHz, between bins 6 and 7, whose",
        "upper tone lies on the cut frame's bin; it starts 4 chips after the cut frame's last chip",
        "the seed was chosen for a frame that the model of cc896c0 loses, which only seed 138 of 1 to 199 did"]))

    # The same with the cut frame near the centre of bin 4 and the whole frame exactly 50 kHz above,
    # so that its lower tone lies on the cut frame's bin
    pair_hz = offset_of_bin(4, 0.05)
    cases.append(Case("after_cut_pair", AFTER_CUT_PAIR_SEED,
                      [cut_frame(pair_hz, 75.0, 264.0),
                       Burst("frame", CB, 19, pair_hz + 50_000.0, 95.0, 264.0 + chips_to_samples(CUT_CHIPS + CUT_GAP))],
                      carrier_header=True, notes=[
        f"a cut frame at {pair_hz / 1e3:+.2f} kHz (bin 4), then a whole frame exactly 50 kHz above it, whose",
        "lower tone lies on the cut frame's bin; it starts 4 chips after the cut frame's last chip",
        "the model of cc896c0 lost the frame with 17 of seeds 1 to 60; its RTL received it with seed 1 and",
        "lost it with the next eight of them, and seed 7 was taken"]))

    # PAUSE over the sync words. The bench sets PAUSE at the first tick and clears it at the second.
    cases.append(Case("pause_sync", 25, [Burst("frame", CB, 12, -34_200.0, 59.0, 265.0),
                                         Burst("frame", CB, 12, 27_600.0, 75.0, 1801.0)],
                      length=4000, pause=(0, 906), carrier_header=True, notes=[
        "PAUSE from before the case to tick 906, some 120 ticks after frame 1 ends; frame 0's sync word",
        "ends in word 150, and both frames stay well inside the ring",
        "the seed was chosen for a frame that the model loses after PAUSE"]))
    cases.append(Case("pause_preamble", 3, [Burst("frame", CA, 12, -36_000.0, 59.0, 265.0)],
                      pause=(100, 300), carrier_header=True, notes=[
        "PAUSE from tick 100, in the frame's preamble, to tick 300, past its sync word (word 150); the",
        "carrier lies on the edge of bins 2 and 3"]))

    # Two frames held under PAUSE from before the case, where a context that is not the frame's own
    # tag meets the second frame's sync word
    cases.append(Case("pause_side", PAUSE_SIDE_SEED, [Burst("frame", CA, 9, 32_000.0, 98.0, 265.0),
                                                      Burst("frame", CA, 9, 40_040.0, 52.0, 1737.0)],
                      length=4000, pause=(0, 878), carrier_header=True, notes=[
        "PAUSE from before the case to tick 878; frame 1 lies on the edge of bins 21 and 22, and its",
        "side detections 3 bins off may be stronger than its own",
        "the seed was chosen for frame 1 queued at bin 19 in the model of cc896c0, as in 21 of seeds 1 to 60"]))
    cases.append(Case("pause_retry", PAUSE_RETRY_SEED, [Burst("frame", CB, 12, 41_700.0, 59.0, 265.0),
                                                        Burst("frame", CA, 9, -32_400.0, 89.0, 1800.0)],
                      length=4000, pause=(0, 890), carrier_header=True, notes=[
        "PAUSE from before the case to tick 890; the frames, their tones and side detections fill every",
        "context, and frame 1's side detection becomes the alternate of its tone's context",
        "the seed was chosen for frame 1 queued at bin 6 in the model of cc896c0; 3 of seeds 1 to 79 went",
        "wrong, the other two losing frame 0"]))
    cases.append(Case("pause_stale", PAUSE_STALE_SEED, [Burst("frame", CB, 12, 40_040.0, 66.0, 262.0),
                                                        Burst("frame", CA, 9, 8_010.0, 99.0, 1798.0)],
                      length=4000, pause=(0, 891), carrier_header=True, notes=[
        "PAUSE from before the case to tick 891; a late detection of frame 0 claims a context whose",
        "hunt spans frame 1's sync word, and PAUSE keeps it from the stale release",
        "the seed was chosen for frame 1 queued at frame 0's bin 22 in the model of cc896c0; 5 of seeds",
        "1 to 399 went wrong, two of them in that way"]))

    cases.append(full_tmode_stale("full_tmode_stale", FULL_TMODE_STALE_SEED))
    cases.append(full_tmode_wrap("full_tmode_wrap", FULL_TMODE_WRAP_SEED))
    cases.append(full_tmode_wrap("full_tmode_first", FULL_TMODE_FIRST_SEED, 0, FIRST_CUT_LENGTH))

    # pause_retry's frames on other noise, where a context that frame 0's first detection claimed
    # finds a false sync word before the frame and fails on its first byte once PAUSE clears
    cases.append(Case("pause_noise", PAUSE_NOISE_SEED, [Burst("frame", CB, 12, 41_700.0, 59.0, 265.0),
                                                        Burst("frame", CA, 9, -32_400.0, 89.0, 1800.0)],
                      length=4000, pause=(0, 890), carrier_header=True, notes=[
        "PAUSE from before the case to tick 890; a context claimed by frame 0's first detection finds a",
        "sync word in the noise before the frame, and the frame's detections join that context",
        "the seed was chosen for frame 0 lost in that way in the model of 6568f3f; 10 of seeds 1 to 1600",
        "lost one frame so and none both, and the model of c3742d9, where a T-mode first byte that is no",
        "3-of-6 code resumes the hunt, receives both frames with each of the ten"]))
    return cases


# T-MODE METERS WITHIN EN 13757-4
# T-mode frames of L = 20, each sent alone, at chip rates from 90 to 110% of nominal and at
# deviations of 40 and 80 kHz.
TMODE_GAP = 24  # chips between frames


def tmode_series(specs):
    bursts = []
    start = QUIET_SAMPLES
    chips = 2 * wmbus.PREAMBLE_PAIRS[T] + len(wmbus.SYNC_T) + 12 * wmbus.transmitted_length(20, wmbus.FORMAT_A) \
        + wmbus.POSTAMBLE_CHIPS
    for offset_hz, amplitude, ppm, deviation, shift in specs:
        bursts.append(Burst("frame", T, 20, offset_hz, amplitude, start + shift, ppm, deviation_hz=deviation))
        start += chips_to_samples(chips) / (1.0 + 1e-6 * ppm) + chips_to_samples(TMODE_GAP)
    return bursts


TMODE_EDGE_SEED = 1
TMODE_CARRIER_SEED = 169


def tmode_tolerance_cases():
    rates = [(offset_of_bin(5, 0.05), 0.96), (offset_of_bin(18, -0.08), 1.04), (offset_of_bin(10, 0.1), 0.94),
             (offset_of_bin(15, -0.03), 1.06), (offset_of_bin(7, -0.1), 0.90), (offset_of_bin(20, 0.07), 1.10)]
    anywhere = np.random.default_rng(431).uniform(-gen_cases.OFFSET_LIMIT, gen_cases.OFFSET_LIMIT, 2)
    # At 80 kHz the sample phase of the chips decides whether a frame on a bin edge is lost, so the
    # edge frames start at other fractions of a sample, with chip rates within 100 ppm.
    deviations = [(-32_000.0, 60.0, 16.0, 80_000.0, 2.01), (4_000.0, 75.0, -30.0, 80_000.0, 7.57),
                  (20_000.0, 90.0, -3.0, 80_000.0, 1.51), (40_000.0, 100.0, -54.0, 80_000.0, 1.43),
                  (float(anywhere[0]), 60.0, 0.0, 40_000.0, 0.5), (float(anywhere[1]), 60.0, 0.0, 40_000.0, 0.5)]
    # Bin and offset of frames off the nominal deviation must give the carrier within 2.6 kHz,
    # which the loops miss now and then (narrow_top).
    carrier_specs = [(-8_000.0, 60.0, 0.0, 40_000.0, 0.5), (12_000.0, 70.0, 0.0, 40_000.0, 0.5),
                     (-28_000.0, 80.0, 0.0, 40_000.0, 0.5), (offset_of_bin(16, 0.3), 60.0, 0.0, 40_000.0, 0.5),
                     (offset_of_bin(6, -0.35), 90.0, 0.0, 40_000.0, 0.5), (offset_of_bin(9, 0.05), 70.0, 0.0, 25_000.0, 0.5),
                     (offset_of_bin(14, -0.08), 80.0, 0.0, 60_000.0, 0.5), (offset_of_bin(18, 0.1), 90.0, 0.0, 80_000.0, 0.5)]
    return [
        Case("tmode_rate", 431, tmode_series([(offset, 80.0, 1e6 * (rate - 1.0), channel.DEVIATION, 0.5)
                                              for offset, rate in rates]),
             carrier_header=True, notes=["six T-mode frames at 96, 104, 94, 106, 90 and 110% of the nominal chip rate,",
                                         "each within 0.1 bin of a bin centre, amplitude 80"]),
        Case("tmode_deviation", 432, tmode_series(deviations),
             carrier_header=True, notes=["T-mode frames at plus or minus 80 kHz deviation on the bin edges at -32.0, +4.0,",
                                         "+20.0 and +40.0 kHz, amplitudes 60 to 100, then two at plus or minus 40 kHz",
                                         "deviation at random offsets, amplitude 60"]),
        Case("tmode_edge", TMODE_EDGE_SEED, tmode_series([(-32_000.0, 99.0, 16.0, 80_000.0, 2.01)]),
             carrier_header=True, notes=["a T-mode frame at plus or minus 80 kHz deviation on the edge of bins 3 and 4,",
                                         "amplitude 99, with the start fraction and chip rate of tmode_deviation's frame",
                                         "there; the model lost it with each of seeds 1 to 40, and kept it with each of",
                                         "seeds 1 to 59 when it started at half a sample at the nominal chip rate"]),
        Case("tmode_carrier", TMODE_CARRIER_SEED, tmode_series(carrier_specs),
             carrier_header=True, notes=["T-mode frames at plus or minus 40 kHz deviation on the bin edges at -8.0, +12.0",
                                         "and -28.0 kHz and at two offsets between, then at 25, 60 and 80 kHz deviation",
                                         "within 0.1 bin of a bin centre, amplitudes 60 to 90",
                                         "the seed was chosen for a record over 2.6 kHz from its carrier in release 4.0's",
                                         "model, which 2 of seeds 1 to 199 gave"]),
    ]


# FRAMES WHOSE OWN BINS GO QUIET, AND A CONTEXT CLAIMED LATE
# A T-mode frame of 26 preamble pairs as the eighth in progress, on the edge of bins 12 and 13.
# Its own bins are detected early in the preamble and then not for more than 63 ticks before
# its sync word ends, while its lower tone on the centre of bin 0 is held as the alternate of
# its context.
FULL_TMODE_LONG_SEED = 54
TMODE_WIDE_STALE_SEED = 2
TMODE_SLOW_TOP_SEED = 1
LATE_CLAIM_SEED = 7
NARROW_TOP_SEED = 4


def full_tmode_long(name, seed):
    carriers = (38_060.0, -38_080.0, 34_240.0, -41_780.0, 29_850.0, -38_070.0, 42_320.0)
    amplitudes = (75.0, 72.0, 67.0, 74.0, 50.0, 64.0, 76.0)
    bursts = cut_series(carriers, amplitudes)
    bursts.append(Burst("frame", T, 20, 4_004.0, 61.0, 265.5 + 7 * chips_to_samples(CUT_CHIPS + CUT_GAP),
                        preamble_pairs=26))
    return Case(name, seed, bursts, carrier_header=True, notes=[
        f"seven cut frames, each starting {CUT_GAP} chips after the one before ends, then a T-mode frame",
        "of L = 20 with 26 preamble pairs at +4.004 kHz, the edge of bins 12 and 13, as the eighth frame in",
        "progress; its lower tone lies on the centre of bin 0",
        "the seed was chosen for a frame whose own detection at bin 12 claims context 7 and whose own bins",
        "then go quiet for more than 63 ticks before its sync word ends, so that the model of 51097bc",
        "retries context 7 at the tone while the preamble is on air and loses the frame"])


# A C-mode frame whose context 0 finds the sync word. The host clears RX_EN two ticks later and
# sets it again 40 ticks on with THRESHOLD 0x08 for 20 ticks, so that detections in and beside
# the frame's bins claim contexts that replay from 28 ticks before the sync word and find it too.
def late_claim(name, seed):
    start = 264.875
    burst = Burst("frame", CB, 42, -31_420.0, 86.0, start)
    sync_chips = 2 * wmbus.PREAMBLE_PAIRS[CB] + len(wmbus.SYNC_T)
    sync = channel.word_of_edge(start + chips_to_samples(sync_chips))
    writes = [(sync + 2, ADDRESS_CONTROL, 0x06), (sync + 42, ADDRESS_THRESHOLD, 0x08),
              (sync + 42, ADDRESS_CONTROL, 0x07), (sync + 62, ADDRESS_THRESHOLD, 0x20)]
    return Case(name, seed, [burst], carrier_header=True, writes=writes, notes=[
        "a C-mode frame at -31.42 kHz, 1.39 kHz below the centre of bin 4; the host writes CONTROL 0x06",
        f"at tick {sync + 2}, THRESHOLD 0x08 and CONTROL 0x07 at tick {sync + 42} and THRESHOLD 0x20 at tick {sync + 62}",
        "(NAME.wr), so that contexts claimed after the sync word replay it",
        "the start and seed were chosen for a frame that a context claimed at bin 7 and moved to bin 9",
        "takes from context 0 at the sync word in the model of 51097bc, which queues it 17.4 kHz from its",
        "carrier; the RTL of 51097bc did the same, while with six other starts and seeds that the model",
        "got wrong it kept the frame at bin 4, as the sweep in which the writes land decides which",
        "detections claim"])


# T-mode frames alone: at 80 kHz deviation on the edge of bins 3 and 4, where one detection in
# the frame's own bins claims a context early in a preamble of 25 pairs, and at 92.3% of the
# chip rate near the top of the band, where the frame's own bins give no detection. Then a
# C-mode frame at 40 kHz deviation, 1.62 kHz above the centre of bin 23.
def quiet_preamble_cases():
    return [
        full_tmode_long("full_tmode_long", FULL_TMODE_LONG_SEED),
        late_claim("late_claim", LATE_CLAIM_SEED),
        Case("tmode_wide_stale", TMODE_WIDE_STALE_SEED,
             [Burst("frame", T, 20, -32_030.0, 99.0, 266.25, deviation_hz=80_000.0, preamble_pairs=25)],
             carrier_header=True, notes=[
            "a T-mode frame of L = 20 with 25 preamble pairs at plus or minus 80 kHz deviation and the",
            "nominal chip rate, at -32.03 kHz on the edge of bins 3 and 4, amplitude 99",
            "the start and seed were chosen for a frame whose one detection at bin 4 claims context 1, which",
            "the model of 51097bc releases 17 ticks before the sync word ends, and which it loses"]),
        Case("tmode_slow_top", TMODE_SLOW_TOP_SEED,
             [Burst("frame", T, 20, 47_540.0, 83.0, 267.5, -77_000.0, preamble_pairs=22)],
             carrier_header=True, notes=[
            "a T-mode frame of L = 20 with 22 preamble pairs at 92.3% of the nominal chip rate and 50 kHz",
            "deviation, at +47.54 kHz near the top of the band, amplitude 83",
            "the seed was chosen for a frame that the model of 51097bc detects only in bins 11 and 12, its",
            "lower tone's, and loses"]),
        Case("narrow_top", NARROW_TOP_SEED,
             [Burst("frame", CB, 30, 47_660.0, 63.0, 265.5, deviation_hz=40_000.0)],
             carrier_header=True, notes=[
            "a C-mode format B frame of L = 30 at plus or minus 40 kHz deviation and the nominal chip rate,",
            "at +47.66 kHz, 1.62 kHz above the centre of bin 23, amplitude 63",
            "the start and seed were chosen for a frame that the model of 51097bc queues 3.4 kHz from its",
            "carrier"]),
    ]


# RECEIVER MODEL
@dataclass
class ModelRun:
    result: receiver.Result
    claims: int
    busy: dict  # tick: busy flags
    lost: dict  # tick: LOST
    starts: list = field(default_factory=list)  # (words written, replay start) of each claim


def model_run(samples, threshold, pause, watched, writes=()):
    """The receiver as the bench plays a case: no demodulator slot while PAUSE holds the head,
    and the host's CONTROL and THRESHOLD writes from the sweep of their tick on."""
    # receiver.receive has no PAUSE, so its loop is repeated here with the slots held off.
    samples = np.asarray(samples, dtype=np.int64)
    bins = receiver.channelize(samples)
    raw = samples[:4 * len(bins)].tolist()
    correlator = receiver.Correlator(threshold)
    synced = {}
    scheduler = receiver.Scheduler(synced=synced)
    contexts = [None] * receiver.CONTEXTS
    claimed_at = [0] * receiver.CONTEXTS
    run = ModelRun(receiver.Result(ticks=len(bins)), 0, {}, {})
    served = receiver.CONTEXTS - 1

    for tick in range(len(bins)):
        for when, address, value in writes:
            if when == tick and address == ADDRESS_CONTROL:
                correlator.rx_enable = bool(value & CONTROL_RX_EN)
            elif when == tick and address == ADDRESS_THRESHOLD:
                correlator.threshold = value
        correlator.write(tick, bins[tick])
        scheduler.age(tick, pause[0] <= tick < pause[1])
        for number in range(receiver.CONTEXTS):
            if contexts[number] is not None and scheduler.stale(number, tick, contexts[number].pointer):
                if scheduler.retry(number, tick):
                    run.result.events.append(receiver.Event(tick, number, "retry", claimed_at[number]))
                    contexts[number] = receiver.start_context(scheduler, synced, number, tick)
                    continue
                run.result.events.append(receiver.Event(tick, number, "nosync", claimed_at[number]))
                contexts[number] = None
                scheduler.release(number)
        for detection in correlator.detect(tick, tick + 1):
            number = scheduler.accept(detection, tick + 1)
            run.result.detections.append(detection)
            if number is not None:
                contexts[number] = receiver.start_context(scheduler, synced, number, tick)
                claimed_at[number] = tick
                run.claims += 1
                run.starts.append((tick + 1, scheduler.tags[number].start))
        if tick in watched:
            run.busy[tick] = sum(1 << number for number in range(receiver.CONTEXTS) if contexts[number])
            run.lost[tick] = scheduler.lost
        if pause[0] <= tick < pause[1]:
            continue

        for _ in range(receiver.SLOTS_PER_TICK):
            chosen = None
            for step in range(1, receiver.CONTEXTS + 1):
                number = (served + step) % receiver.CONTEXTS
                if contexts[number] is not None and contexts[number].pointer + 1 <= tick:
                    chosen = number
                    break
            if chosen is None:
                break
            served = chosen
            context = contexts[chosen]
            tag = scheduler.tags[chosen]
            if tick + 1 - context.pointer >= receiver.OVERRUN_WORDS:
                outcome = "overrun"
            else:
                word = context.pointer
                outcome = context.run(raw[4 * word:4 * word + 8], tag.bin)
            for number in context.replaced:
                run.result.events.append(receiver.Event(tick, number, "replaced", claimed_at[number]))
                contexts[number] = None
                scheduler.release(number)
            context.replaced = []
            if context.faded:
                scheduler.faded.add(chosen)
            elif context.state == "hunt":
                scheduler.faded.discard(chosen)
            if outcome is None:
                continue
            if outcome == "frame":
                run.result.records.append(receiver.Record(chosen, context.mode, context.bin, context.offset,
                                                          tag.level, context.arrival, bytes(context.stored),
                                                          tick, claimed_at[chosen]))
            if outcome == "nosync" and scheduler.retry(chosen, tick):
                run.result.events.append(receiver.Event(tick, chosen, "retry", claimed_at[chosen]))
                contexts[chosen] = receiver.start_context(scheduler, synced, chosen, tick)
                continue
            run.result.events.append(receiver.Event(tick, chosen, outcome, claimed_at[chosen]))
            contexts[chosen] = None
            synced.pop(chosen, None)
            scheduler.release(chosen)
    run.result.lost = scheduler.lost
    return run


NOTE_TAIL_SAMPLES = 8192  # noise after the file, where the bench keeps sending noise, so that cut frames' contexts end


def model_notes(case, frames, samples):
    """What the model does with a case whose headers come from the carrier, PAUSE as the bench holds it."""
    tail, _ = channel.quantize(channel.render([], NOTE_TAIL_SAMPLES, 3.0, np.random.default_rng(case.seed)))
    run = model_run(np.concatenate((samples, tail)), case.threshold, case.pause or (0, 0), set(), case.writes)
    result = run.result
    notes = []
    for number, frame in enumerate(frames):
        if not frame.expected:
            continue
        copies = [record for record in result.records
                  if record.stored == frame.transmission.stored and record.mode == frame.spec.mode]
        for record in copies:
            carrier = gen_cases.bin_centre(record.bin) + record.offset * gen_cases.OFFSET_UNIT
            notes.append(f"the receiver model queues burst {number} with bin {record.bin}, offset {record.offset} "
                         f"({carrier / 1e3:+.2f} kHz for {frame.spec.offset_hz / 1e3:+.2f} kHz) and level {record.level}")
        if not copies:
            notes.append(f"the receiver model does not queue burst {number}")
    failures = result.count("crc") + result.count("coding") + result.count("length")
    notes.append(f"receiver model over the file and {NOTE_TAIL_SAMPLES} samples of noise at THRESHOLD 0x{case.threshold:02x}"
                 f"{f', PAUSE from tick {case.pause[0]} to {case.pause[1]}' if case.pause else ''}"
                 f"{', with the host writes of the case' if case.writes else ''}: "
                 f"{len(result.records)} record(s), {run.claims} claim(s), {result.lost} lost, "
                 f"{failures} CRC or coding failure(s), {result.count('nosync')} without sync, "
                 f"{result.count('duplicate')} duplicate(s)")
    return notes


def check_run(case, frames, run):
    result = run.result
    problems = []
    for frame in frames:
        copies = [record for record in result.records
                  if record.stored == frame.transmission.stored and record.mode == frame.spec.mode
                  and abs(record.tick - sync_tick(frame)) <= gen_cases.TICK_TOLERANCE]
        if frame.expected and len(copies) != 1:
            problems.append(f"a {wmbus.MODE_NAMES[frame.spec.mode]} frame is received {len(copies)} times")
        if not frame.expected and copies:
            problems.append("a frame that must fail is received")
    expected = sum(frame.expected for frame in frames)
    if len(result.records) != expected:
        problems.append(f"{len(result.records)} records for {expected} frames")
    for point in case.checkpoints:
        lost = run.lost[point.tick]
        if run.busy[point.tick] != point.busy or (lost == 0 if point.lost < 0 else lost != point.lost):
            problems.append(f"tick {point.tick}: busy 0x{run.busy[point.tick]:02x} lost {lost}, "
                            f"expected 0x{point.busy:02x} and {'some' if point.lost < 0 else point.lost}")
    if case.split and run.claims != receiver.CONTEXTS:
        problems.append(f"{run.claims} claims, expected {receiver.CONTEXTS}")

    # Under PAUSE a frame's C-template detections come with every context busy and must stay
    # with the frame's own context.
    for record in result.records if case.split else []:
        if not any(detection.mode == 1 and detection.context == record.context and detection.action != "claim"
                   and detection.tick > record.claim_tick for detection in result.detections):
            problems.append("no C-template detection joins the frame's context")
    claim_ticks = [detection.tick for detection in result.detections if detection.action == "claim"]
    if max(claim_ticks.count(tick) for tick in claim_ticks) < case.sweep_claims:
        problems.append(f"fewer than {case.sweep_claims} claims in any one sweep")
    early = run.starts[:case.clamped]
    if len(early) < case.clamped or any(written > receiver.START_LEAD or start != 0 for written, start in early):
        problems.append(f"first claims (words written, replay start) {early}, {case.clamped} expected clamped to 0")
    if case.c_only and any(detection.mode == 0 for detection in result.detections):
        problems.append("the T template detects the frame")
    if result.count("overrun") != case.overruns:
        problems.append(f"{result.count('overrun')} overruns, expected {case.overruns}")
    if case.full_load:
        first, last = case.full_load
        short = [tick for tick in range(first - FULL_LOAD_SLACK, last + FULL_LOAD_SLACK + 1)
                 if run.busy[tick] != (1 << receiver.CONTEXTS) - 1]
        if short:
            problems.append(f"not every context busy at the end of tick {short[0]}"
                            f"{f' and {len(short) - 1} more' if len(short) > 1 else ''}")
    return problems


def check_case(case, frames, samples):
    """The model must give what the bench checks, also at THRESHOLD 10% off, or the case is wrong."""
    pause_ticks = 0 if case.split is None else case.split // SAMPLES_PER_TICK
    watched = {point.tick for point in case.checkpoints}
    if case.full_load:
        watched |= set(range(case.full_load[0] - FULL_LOAD_SLACK, case.full_load[1] + FULL_LOAD_SLACK + 1))
    for threshold in (case.threshold, case.threshold / 1.1, case.threshold * 1.1):
        run = model_run(samples, threshold, (0, pause_ticks), watched)
        problems = check_run(case, frames, run)
        if problems:
            raise ValueError(f"{case.name} at THRESHOLD {threshold:.1f}: " + "; ".join(problems))
        if threshold == case.threshold:
            nominal = run

    result = nominal.result
    failures = result.count("crc") + result.count("coding") + result.count("length")
    notes = []
    if case.full_load:
        notes.append(f"every context busy at the end of each tick from {case.full_load[0]} to {case.full_load[1]}, "
                     f"and {FULL_LOAD_SLACK} ticks beyond each end, in the model at the three thresholds")
    notes.append(f"receiver model at THRESHOLD 0x{case.threshold:02x}"
                 f"{', PAUSE over the head' if case.split else ''}: {len(result.records)} record(s), "
                 f"{nominal.claims} claim(s), {result.lost} lost, {failures} CRC or coding failure(s), "
                 f"{result.count('overrun')} overrun(s), {result.count('nosync')} without sync, "
                 f"{result.count('duplicate')} duplicate(s)")
    return notes, result


# CASE FILES
def generate(case, directory, seed=None):
    seed = case.seed if seed is None else seed
    rng = np.random.default_rng(seed)
    frames = [build(burst, rng) for burst in case.bursts]
    for burst in case.bursts:
        if abs(burst.offset_hz) > gen_cases.OFFSET_LIMIT:
            raise ValueError(f"{case.name}: offset {burst.offset_hz:.0f} Hz is outside the band")
    last_end = max(frame.burst.end for frame in frames)
    length = case.length if case.length is not None else math.ceil(last_end) + TAIL_SAMPLES
    length = -(-length // SAMPLES_PER_TICK) * SAMPLES_PER_TICK
    if last_end > length:
        raise ValueError(f"{case.name}: a burst runs past the end of the file")

    signal = channel.render([frame.burst for frame in frames], length, 3.0, rng)
    samples, clipped = channel.quantize(signal)

    notes = list(case.notes)
    for frame, burst in zip(frames, case.bursts):
        kind = burst.kind if burst.cut_chips is None else f"frame (L = {burst.length_field}) cut after {burst.cut_chips} chips,"
        if case.carrier_header:
            kind += (f" {wmbus.MODE_NAMES[burst.mode]} at {burst.offset_hz / 1e3:+.2f} kHz, amplitude {burst.amplitude:g},"
                     f" chip rate {burst.rate_error_ppm:+g} ppm, deviation {burst.deviation_hz / 1e3:g} kHz,")
        notes.append(f"{kind} bin {gen_cases.nearest_bin(burst.offset_hz)}, "
                     f"start sample {burst.start:.2f}, sync end tick {sync_tick(frame)}, "
                     f"end tick {math.ceil(frame.burst.end / SAMPLES_PER_TICK)}")
    for point in case.checkpoints:
        notes.append(f"at the end of tick {point.tick}: BUSY 0x{point.busy:02x}, "
                     f"LOST {'above 0' if point.lost < 0 else point.lost}")
    if clipped:
        notes.append(f"{clipped} of {2 * length} I and Q values saturated")
    if case.carrier_header:
        notes += model_notes(case, frames, samples)
        result = None
    else:
        case_notes, result = check_case(case, frames, samples)
        notes += case_notes
    models = {}
    if case.model_headers:
        for frame in frames:
            for record in result.records:
                if record.stored == frame.transmission.stored and record.mode == frame.spec.mode:
                    models[id(frame)] = record

    command = f"model/gen_bench_cases.py --case {case.name} --seed {seed}"
    directory.mkdir(parents=True, exist_ok=True)
    if case.split is None:
        header = f"generated by {command}"
        channel.write_samples(directory / f"{case.name}.smp", samples, header)
        gen_cases.write_expected(directory / f"{case.name}.exp", header, frames, notes, models, case.carrier_header)
    else:
        if case.split % SAMPLES_PER_TICK:
            raise ValueError(f"{case.name}: the split is not on a tick")
        if any(frame.expected and frame.burst.end > case.split for frame in frames):
            raise ValueError(f"{case.name}: a frame runs past the head")
        header = f"generated by {command} (samples 0 to {case.split - 1})"
        channel.write_samples(directory / f"{case.name}_head.smp", samples[:case.split], header)
        gen_cases.write_expected(directory / f"{case.name}_head.exp", header, frames, notes)
        header = f"generated by {command} (samples {case.split} to {length - 1})"
        channel.write_samples(directory / f"{case.name}_tail.smp", samples[case.split:], header)
        gen_cases.write_expected(directory / f"{case.name}_tail.exp", header, [],
                                 [f"continues {case.name}_head; its frames are listed there"])
    if case.writes:
        write_host_writes(directory / f"{case.name}.wr", f"generated by {command}", case.writes)
    expected = [frame for frame in frames if frame.expected]
    return frames, expected, samples, clipped


def write_host_writes(path, header, writes):
    lines = [f"// {header}",
             "// tick, address and value of each host write, made as the tick's ring word is written",
             f"{len(writes):08x} // writes"]
    lines += [f"{tick:08x} {address:08x} {value:08x}" for tick, address, value in sorted(writes, key=lambda write: write[0])]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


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
