#!/usr/bin/env python3
import argparse
import math
import sys
from multiprocessing import Pool

import numpy as np

import channel
import gen_bench_cases as bench
import gen_cases
import receiver
import wmbus
from gen_bench_cases import CA, CB, T, Burst, cut_frame

SPACING = bench.chips_to_samples(bench.CUT_CHIPS + bench.CUT_GAP)
CARRIER_LIMIT_HZ = 2000.0


# FAMILIES
# Each family draws the varying part of a bench case from the run's index, so
# run k of a family plays the same samples in every model.
def full_tmode(index):
    """Seven cut frames, then a T-mode frame at +8.0 kHz as the eighth in progress."""
    carriers = (-33_700.0, 42_200.0, -29_700.0, 41_900.0, -38_200.0, 34_100.0, -34_400.0)
    amplitudes = (68.0, 58.0, 72.0, 68.0, 60.0, 63.0, 78.0)
    bursts = [cut_frame(carrier, amplitude, 265.5 + k * SPACING)
              for k, (carrier, amplitude) in enumerate(zip(carriers, amplitudes))]
    bursts.append(Burst("frame", T, 11, 8_000.0, 72.0, 265.5 + 7 * SPACING))
    return bursts, None


def full_tmode_edge(index):
    """As full_tmode with the cut frames anywhere in the band and the T-mode frame on any bin edge."""
    rng = np.random.default_rng(2000 + index)
    carriers = rng.uniform(-44_000.0, 44_000.0, 7)
    amplitudes = rng.uniform(55.0, 80.0, 7)
    edge = float(rng.integers(1, 23)) * gen_cases.BIN_SPACING - 44_000.0
    bursts = [cut_frame(float(carrier), float(amplitude), 265.5 + k * SPACING)
              for k, (carrier, amplitude) in enumerate(zip(carriers, amplitudes))]
    bursts.append(Burst("frame", T, 11, edge, 72.0, 265.5 + 7 * SPACING))
    return bursts, None


def full_random(index):
    """The seven cut frames of the earlier full-load cases, then a whole C-mode frame at a random
    offset as the eighth in progress."""
    rng = np.random.default_rng(3000 + index)
    case = bench.full_tone("full_random", index, float(rng.uniform(-gen_cases.OFFSET_LIMIT, gen_cases.OFFSET_LIMIT)))
    return case.bursts, None


def cut_pair(index):
    """A cut frame near the centre of bins 2 to 7, then 4 chips later a frame exactly 50 kHz above."""
    rng = np.random.default_rng(1000 + index)
    first = bench.offset_of_bin(2 + index % 6, float(rng.uniform(-0.15, 0.15)))
    cut_amplitude = float(rng.uniform(60.0, 89.0))
    whole_amplitude = float(rng.uniform(80.0, 109.0))
    return [cut_frame(first, cut_amplitude, 308.0),
            Burst("frame", CB, 12, first + 50_000.0, whole_amplitude, 308.0 + SPACING)], None


def pause_side(index):
    return [Burst("frame", CA, 9, 32_000.0, 98.0, 265.0), Burst("frame", CA, 9, 40_040.0, 52.0, 1737.0)], (0, 878)


def pause_retry(index):
    return [Burst("frame", CB, 12, 41_700.0, 59.0, 265.0), Burst("frame", CA, 9, -32_400.0, 89.0, 1800.0)], (0, 890)


def pause_stale(index):
    return [Burst("frame", CB, 12, 40_040.0, 66.0, 350.0), Burst("frame", CA, 9, 8_010.0, 99.0, 1886.0)], (32, 913)


def full_tmode_quiet(index):
    """As full_tmode_edge with a T-mode frame of L = 20 and 19 to 26 preamble pairs, whose own bins
    can go quiet in the preamble."""
    rng = np.random.default_rng(5000 + index)
    carriers = rng.uniform(-44_000.0, 44_000.0, 7)
    amplitudes = rng.uniform(50.0, 80.0, 7)
    edge = (float(rng.integers(0, 23)) - 11.0) * gen_cases.BIN_SPACING
    bursts = [cut_frame(float(carrier), float(amplitude), 265.5 + k * SPACING)
              for k, (carrier, amplitude) in enumerate(zip(carriers, amplitudes))]
    bursts.append(Burst("frame", T, 20, edge, float(rng.uniform(50.0, 80.0)), 265.5 + 7 * SPACING,
                        preamble_pairs=int(rng.integers(19, 27))))
    return bursts, None


def late_claim(index):
    """A C-mode frame alone, RX_EN cleared 2 ticks after its sync word and set again 30 to 44 ticks
    later with THRESHOLD 0x08 for 20 ticks, so that contexts claimed after the sync word find it."""
    rng = np.random.default_rng(8000 + index)
    start = 265.0 + float(rng.uniform(0.0, 1.0))
    burst = Burst("frame", CB, 42, float(rng.uniform(-44_000.0, 44_000.0)), float(rng.uniform(50.0, 99.0)), start)
    sync_chips = 2 * wmbus.PREAMBLE_PAIRS[CB] + len(wmbus.SYNC_T)
    sync = channel.word_of_edge(start + bench.chips_to_samples(sync_chips))
    gap = int(rng.integers(30, 45))
    writes = [(sync + 2, bench.ADDRESS_CONTROL, 0x06), (sync + gap, bench.ADDRESS_THRESHOLD, 0x08),
              (sync + gap, bench.ADDRESS_CONTROL, 0x07), (sync + gap + 20, bench.ADDRESS_THRESHOLD, 0x20)]
    return [burst], None, writes


FAMILIES = {
    "full_tmode": full_tmode,
    "full_tmode_edge": full_tmode_edge,
    "full_random": full_random,
    "cut_pair": cut_pair,
    "pause_side": pause_side,
    "pause_retry": pause_retry,
    "pause_stale": pause_stale,
    "full_tmode_quiet": full_tmode_quiet,
    "late_claim": late_claim,
}


# ONE RUN
def run(arguments):
    """Whole frames received once with bin and offset within 2 kHz of the carrier, and the run's
    outcome for each."""
    family, index = arguments
    bursts, pause, *writes = FAMILIES[family](index)
    rng = np.random.default_rng(index)
    frames = [bench.build(burst, rng) for burst in bursts]
    length = math.ceil(max(frame.burst.end for frame in frames)) + bench.TAIL_SAMPLES + bench.NOTE_TAIL_SAMPLES
    length = -(-length // 4) * 4
    samples, _ = channel.quantize(channel.render([frame.burst for frame in frames], length, 3.0, rng))
    result = bench.model_run(samples, receiver.THRESHOLD_RESET, pause or (0, 0), set(), writes[0] if writes else ()).result
    outcomes = []
    for burst, frame in zip(bursts, frames):
        if burst.cut_chips is not None:
            continue
        copies = [record for record in result.records
                  if record.stored == frame.transmission.stored and record.mode == frame.spec.mode]
        errors = [gen_cases.bin_centre(record.bin) + record.offset * gen_cases.OFFSET_UNIT - burst.offset_hz
                  for record in copies]
        if not copies:
            outcomes.append("lost")
        elif len(copies) > 1:
            outcomes.append("twice")
        elif abs(errors[0]) > CARRIER_LIMIT_HZ:
            outcomes.append(f"{errors[0] / 1e3:+.1f} kHz")
        else:
            outcomes.append("ok")
    return family, index, outcomes


def main(argv):
    parser = argparse.ArgumentParser(description="Random versions of the context cases on the receiver model.")
    parser.add_argument("--family", action="append", choices=sorted(FAMILIES), help="family (all by default)")
    parser.add_argument("--runs", type=int, default=40, help="runs a family")
    parser.add_argument("--first", type=int, default=0, help="index of the first run")
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args(argv)

    families = arguments.family or list(FAMILIES)
    jobs = [(family, index) for family in families for index in range(arguments.first, arguments.first + arguments.runs)]
    with Pool(arguments.workers) as pool:
        results = pool.map(run, jobs, chunksize=1)
    status = 0
    for family in families:
        runs = [(index, outcomes) for name, index, outcomes in results if name == family]
        if len(runs) != arguments.runs:
            print(f"{family}: {len(runs)} of {arguments.runs} runs completed")
            status = 1
        bad = [(index, outcomes) for index, outcomes in runs if any(outcome != "ok" for outcome in outcomes)]
        listed = ", ".join(f"{index} {'/'.join(outcomes)}" for index, outcomes in bad[:8])
        print(f"{family}: {len(runs) - len(bad)} of {len(runs)} runs with every frame received once within "
              f"2 kHz{f'; others: {listed}' if bad else ''}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
