import sys

import numpy as np

import channel
import receiver
import run_model
import wmbus

CASES = run_model.CASE_DIRECTORY

# cmode_a lies 0.34 bin from the nearest bin centre, where the reset threshold is not reached
CASE_THRESHOLDS = {"tmode": receiver.THRESHOLD_RESET, "cmode_b": receiver.THRESHOLD_RESET, "cmode_a": 0x30}

BIN_HZ = channel.SAMPLE_RATE * receiver.BIN_STEP / 2 ** 16
OFFSET_UNIT_HZ = channel.SAMPLE_RATE / 2 ** 14
CARRIER_TOLERANCE_HZ = 1000.0   # a quarter bin
SPECIFIED_TOLERANCE_HZ = 2000.0  # the interface note's bound at the nominal rate and deviation
OWN_BIN_CASES = ("workload", "follow_edge", "follow_weak", "follow_far11", "follow_far12",
                 "chain_1", "chain_2", "chain_3", "chain_4", "false_claim", "side_preamble")

# A listed miss: chain_1's record lies 1.29 kHz from its carrier since the carrier loop steers on
# chips after a transition alone. Here it is held to the specified bound, and --misses holds it
# to a quarter bin, which fails.
QUARTER_BIN_MISSES = ("chain_1",)


# CHECKS
def check_blocks(rng):
    """The demodulator's byte path passes good frames and stops at the first bad CRC byte."""
    for mode, lengths in ((wmbus.MODE_T, (9, 20, 25, 26, 255)),
                          (wmbus.MODE_C_FORMAT_B, (12, 30, 127, 130, 255))):
        form = wmbus.frame_format(mode)
        for length_field in lengths:
            stored = wmbus.make_stored(length_field, form, rng)
            raw = wmbus.insert_crcs(stored, form)
            demodulator = receiver.Demodulator(0)
            demodulator.mode = mode
            outcomes = [demodulator.data_byte(value) for value in raw]
            assert outcomes[-1] == "frame" and outcomes.count("frame") == 1, (mode, length_field)
            assert bytes(demodulator.stored) == stored

            bad = bytearray(raw)
            bad[-3] ^= 0x10
            demodulator = receiver.Demodulator(0)
            demodulator.mode = mode
            outcomes = [demodulator.data_byte(value) for value in bad]
            assert "frame" not in outcomes and outcomes[-1] == "crc", (mode, length_field)

    for mode, length_field in ((wmbus.MODE_T, 8), (wmbus.MODE_C_FORMAT_B, 11), (wmbus.MODE_C_FORMAT_B, 128)):
        demodulator = receiver.Demodulator(0)
        demodulator.mode = mode
        assert demodulator.data_byte(length_field) == "length"


def check_tables():
    assert receiver.QUARTER[0] == 0 and receiver.QUARTER[64] == 127 and receiver.QUARTER[32] == 90
    assert receiver.sine(192) == -127 and receiver.sine(128) == 0 and receiver.sine(0 + 64) == 127
    assert [receiver.level_of(x) for x in (0, 1, 8, 15, 16, 2 ** 31, 2 ** 32 - 1)] == [0, 0, 24, 31, 32, 248, 255]
    for value in np.random.default_rng(7).integers(1, 2 ** 32, size=200):
        assert receiver.level_of(int(value)) == run_model.direct_level(int(value))

    # Bin 0 turns back by 164 (BINS - 1) a sample, and bin k + 1 is 328 ahead of bin k
    last = receiver.BINS - 1
    phases = receiver.channel_phases(3, 65535)
    assert phases[0, 0] == (65535 * -164 * last) % 65536
    assert phases[2, 5] == (1 * (328 * 5 - 164 * last)) % 65536

    # A full match: E = 64 |h|^2 and P / E = 3200
    for index, chips in enumerate((receiver.TEMPLATE_T_CHIPS, receiver.TEMPLATE_C_CHIPS)):
        correlator = receiver.Correlator()
        h = receiver.TEMPLATES[index] // 5 * 30
        for tick in range(64, 128):
            correlator.write(tick, np.repeat(h[tick - 64][None, :], receiver.BINS, axis=0))
        _, _, energy, power = correlator.sweep(127)
        assert np.all(power[index] == 3200 * energy), chips


def check_samples():
    words = [0x05, 0xFB, 0x07, 0x01, 0x02, 0x80, 0x03]
    flags = [1, 0, 0, 1, 1, 0, 1]
    assert receiver.pair_words(words, flags).tolist() == [[5, -5], [2, -128]]
    samples = np.random.default_rng(3).integers(-128, 128, size=(16, 2)).astype(np.int8)
    packed = receiver.ring_words(samples)
    assert int(packed[0]) & 0xFF == int(samples[0, 0]) & 0xFF
    assert (int(packed[0]) >> 56) & 0xFF == int(samples[3, 1]) & 0xFF
    assert np.array_equal(receiver.ring_samples(packed), samples)


def check_record():
    record = receiver.Record(3, wmbus.MODE_C_FORMAT_B, 26, -2, 185, 217, bytes(range(1, 8)))
    assert record.header0 == 7 | 2 << 9 | 26 << 11 | 0xFE << 16 | 185 << 24
    assert record.words() == [record.header0, 217, 0x04030201, 0x00070605]


def check_exact(samples, threshold):
    ticks, _, _ = run_model.self_check(samples, threshold)
    assert ticks == len(samples) // 4


def check_received(name, expected=None):
    result = receiver.receive(channel.read_samples(CASES / f"{name}.smp"), threshold=CASE_THRESHOLDS[name])
    expected = expected or run_model.read_expected(CASES / f"{name}.exp")
    assert len(expected) == 1 and result.records, f"{name}: nothing received"
    frame = expected[0]
    for record in result.records:
        assert record.stored == frame["stored"], f"{name}: bytes differ"
        assert (record.header0 ^ frame["header"]) & frame["mask"] == 0, f"{name}: length or mode differ"
        assert abs(record.tick - frame["tick"]) <= frame["tick_tolerance"], f"{name}: tick {record.tick}"
        assert abs(record.bin - frame["bin"]) <= frame["bin_tolerance"], f"{name}: bin {record.bin}"
    # False detections may end in CRC or coding failures; the frame itself arrives once.
    assert len(result.records) == 1, f"{name}: {len(result.records)} records"


def check_own_bins(name, tolerance=CARRIER_TOLERANCE_HZ):
    """Every record's bin and offset give its own carrier, whichever context received it."""
    result = receiver.receive(channel.read_samples(CASES / f"{name}.smp"))
    for frame in run_model.read_expected(CASES / f"{name}.exp"):
        records = [record for record in result.records if record.stored == frame["stored"]]
        assert records, f"{name}: a frame is missing"
        for record in records:
            carrier = (record.bin - (receiver.BINS - 1) / 2) * BIN_HZ + record.offset * OFFSET_UNIT_HZ
            assert abs(carrier - frame["carrier_hz"]) <= tolerance, \
                f"{name}: bin {record.bin} and offset {record.offset} give {carrier:.0f} Hz, " \
                f"the carrier is at {frame['carrier_hz']} Hz"


def check_crc_failure():
    result = receiver.receive(channel.read_samples(CASES / "crcfail.smp"))
    assert not result.records and result.count("crc") == 1


def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} accepted a bad input")


def main(argv):
    if argv == ["--misses"]:
        for name in QUARTER_BIN_MISSES:
            check_own_bins(name)
        print("test_receiver: the listed misses hold a quarter bin")
        return 0
    rng = np.random.default_rng(13757)
    check_blocks(rng)
    check_tables()
    check_samples()
    check_record()
    for _, samples, threshold in run_model.check_inputs():
        check_exact(samples, threshold)
    check_exact(channel.read_samples(CASES / "cmode_b.smp"), receiver.THRESHOLD_RESET)
    for name in CASE_THRESHOLDS:
        check_received(name)
    check_crc_failure()
    for name in OWN_BIN_CASES:
        check_own_bins(name, SPECIFIED_TOLERANCE_HZ if name in QUARTER_BIN_MISSES else CARRIER_TOLERANCE_HZ)

    wrong = run_model.read_expected(CASES / "tmode.exp")
    wrong[0]["stored"] = bytes([wrong[0]["stored"][0] ^ 1]) + wrong[0]["stored"][1:]
    expect_failure(check_received, "tmode", wrong)

    # With the 13-bin span of a synced frame also for hunting contexts, no hunt
    # span and no context ever stale, a context claimed by a frame's last
    # detections or a tone takes the next frame at its own bin. follow_weak is
    # received at its own bin even so under the present rules.
    spans = receiver.HUNT_BINS, receiver.LIVE_TICKS, receiver.HUNT_SPAN
    receiver.HUNT_BINS, receiver.LIVE_TICKS, receiver.HUNT_SPAN = receiver.ABSORB_BINS, 1 << 30, 1 << 30
    for name in ("follow_edge", "chain_2"):
        expect_failure(check_own_bins, name)
    receiver.HUNT_BINS, receiver.LIVE_TICKS, receiver.HUNT_SPAN = spans
    print("test_receiver: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
