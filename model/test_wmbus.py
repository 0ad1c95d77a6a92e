import math
import sys

import numpy as np

import channel
import gen_cases
import receiver
import wmbus

# C-mode frame format B example of EN 13757-4: L = 0x14, one CRC over blocks 1 and 2
PUBLISHED_FRAME = bytes.fromhex("1444AE0C7856341201078C2027780B13436587" "7AC5")

# CRC-16/EN-13757 in the catalogue of parametrised CRC algorithms
CHECK_VALUE = 0xC2B7
RESIDUE = 0xA366


def crc16_division(data):
    """Remainder of data x^16 divided by the generator, by plain long division."""
    generator = (1 << 16) | wmbus.CRC_POLYNOMIAL
    remainder = int.from_bytes(bytes(data), "big") << 16
    while remainder.bit_length() > 16:
        remainder ^= generator << (remainder.bit_length() - 17)
    return remainder ^ 0xFFFF


def random_bytes(rng, count):
    return rng.integers(0, 256, size=count, dtype=np.uint8).tobytes()


# CHECKS
def check_crc(rng):
    assert wmbus.crc16(b"123456789") == CHECK_VALUE
    assert crc16_division(b"123456789") == CHECK_VALUE
    for _ in range(300):
        data = random_bytes(rng, int(rng.integers(0, 40)))
        assert wmbus.crc16(data) == crc16_division(data) == wmbus.crc16_bitwise(data) ^ 0xFFFF
        assert wmbus.crc16_bitwise(data + wmbus.crc_bytes(data)) == RESIDUE


def check_published_frame(frame):
    assert wmbus.strip_crcs(frame, wmbus.FORMAT_B) == frame[:-2]
    assert wmbus.insert_crcs(frame[:-2], wmbus.FORMAT_B) == frame


def check_three_of_six():
    assert len(set(wmbus.THREE_OF_SIX)) == 16
    assert all(bin(code).count("1") == 3 for code in wmbus.THREE_OF_SIX)

    every_byte = bytes(range(256))
    chips = wmbus.encode_3of6(every_byte)
    assert len(chips) == 12 * 256
    assert wmbus.decode_3of6(chips) == every_byte
    assert wmbus.encode_3of6(b"\x0f") == [0, 1, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1]

    for word in range(64):
        if word in wmbus.THREE_OF_SIX:
            continue
        bad = [(word >> (5 - bit)) & 1 for bit in range(6)] + wmbus.encode_3of6(b"\x00")[:6]
        try:
            wmbus.decode_3of6(bad)
        except wmbus.CodingError:
            continue
        raise AssertionError(f"{word:06b} decoded as a 3-of-6 code")


def check_block_splitting(rng):
    layouts = [
        (9, wmbus.FORMAT_A, [10], 12),
        (20, wmbus.FORMAT_A, [10, 11], 25),
        (25, wmbus.FORMAT_A, [10, 16], 30),
        (26, wmbus.FORMAT_A, [10, 16, 1], 33),
        (255, wmbus.FORMAT_A, [10] + [16] * 15 + [6], 290),
        (12, wmbus.FORMAT_B, [11], 13),
        (30, wmbus.FORMAT_B, [29], 31),
        (127, wmbus.FORMAT_B, [126], 128),
        (130, wmbus.FORMAT_B, [126, 1], 131),
        (255, wmbus.FORMAT_B, [126, 126], 256),
    ]
    for length_field, form, segments, transmitted in layouts:
        assert wmbus.crc_segments(length_field, form) == segments, (length_field, form)
        assert wmbus.transmitted_length(length_field, form) == transmitted, (length_field, form)
        assert wmbus.length_field_for(sum(segments), form) == length_field, (length_field, form)
    assert wmbus.stored_length(255, wmbus.FORMAT_A) == wmbus.LONGEST_STORED

    for form, fields in ((wmbus.FORMAT_A, range(9, 256)),
                         (wmbus.FORMAT_B, [field for field in range(12, 256) if field not in (128, 129)])):
        for length_field in fields:
            stored = wmbus.make_stored(length_field, form, rng)
            raw = wmbus.insert_crcs(stored, form)
            assert len(raw) == wmbus.transmitted_length(length_field, form)
            assert wmbus.strip_crcs(raw, form) == stored

            # One flipped bit in the last block must be caught by that block's CRC
            segments = wmbus.crc_segments(length_field, form)
            corrupted = bytearray(raw)
            corrupted[len(raw) - 3] ^= 0x01
            try:
                wmbus.strip_crcs(bytes(corrupted), form)
            except wmbus.CrcError as error:
                assert f"block {len(segments) - 1} " in str(error)
            else:
                raise AssertionError(f"flipped bit passed the CRC, L = {length_field}, format {form}")

    # Format B: the first 128 bytes end in the CRC over blocks 1 and 2
    raw = wmbus.insert_crcs(wmbus.make_stored(200, wmbus.FORMAT_B, rng), wmbus.FORMAT_B)
    assert raw[126:128] == wmbus.crc_bytes(raw[:126])
    assert raw[-2:] == wmbus.crc_bytes(raw[128:-2])


def check_transmission(rng):
    stored = wmbus.make_stored(20, wmbus.FORMAT_A, rng)
    frame = wmbus.transmission(stored, wmbus.MODE_T)
    text = "".join(str(chip) for chip in frame.chips)
    assert text.startswith("01" * 19 + wmbus.SYNC_T)
    assert frame.sync_end == frame.data_start == 48
    assert len(frame.chips) == 48 + 12 * 25 + wmbus.POSTAMBLE_CHIPS
    assert wmbus.receive_chips(frame.chips[frame.data_start:], wmbus.MODE_T) == stored
    assert wmbus.mode_from_chips(frame.chips[frame.sync_end:]) == wmbus.MODE_T

    for mode, form, length_field, sync in ((wmbus.MODE_C_FORMAT_A, wmbus.FORMAT_A, 20, wmbus.SYNC_C_FORMAT_A),
                                           (wmbus.MODE_C_FORMAT_B, wmbus.FORMAT_B, 30, wmbus.SYNC_C_FORMAT_B)):
        stored = wmbus.make_stored(length_field, form, rng)
        frame = wmbus.transmission(stored, mode)
        text = "".join(str(chip) for chip in frame.chips)
        assert text.startswith("01" * 16 + wmbus.SYNC_T + sync)
        assert frame.sync_end == 42 and frame.data_start == 58
        assert wmbus.mode_from_chips(frame.chips[frame.sync_end:]) == mode
        assert wmbus.receive_chips(frame.chips[frame.data_start:], mode) == stored

    postamble = frame.chips[-wmbus.POSTAMBLE_CHIPS:]
    assert postamble[0] != frame.chips[-wmbus.POSTAMBLE_CHIPS - 1]
    assert all(postamble[k] != postamble[k + 1] for k in range(len(postamble) - 1))


def check_modulation():
    # Chip 1 turns the phase forward by half a turn a chip, chip 0 backward
    burst = channel.Burst(np.array([1, 1, 0, 0, 1], dtype=np.uint8), 3.25, 0.0, 50.0)
    signal = channel.modulate(burst, 64)
    steps = np.angle(signal[1:] * np.conj(signal[:-1]))
    step = 2 * math.pi * channel.DEVIATION / channel.SAMPLE_RATE
    assert np.allclose(steps[4:19], step) and np.allclose(steps[20:35], -step)
    assert abs(steps[19] + 0.5 * step) < 1e-9 and abs(steps[35] - 0.5 * step) < 1e-9
    assert np.count_nonzero(signal) == 40 and abs(abs(signal[4]) - 50.0) < 1e-9

    # Carrier offset adds its own phase step
    shifted = channel.modulate(channel.Burst(burst.chips, 3.25, 20_000.0, 50.0), 64)
    extra = np.angle(shifted[5:40] * np.conj(signal[5:40]) * np.conj(shifted[4:39] * np.conj(signal[4:39])))
    assert np.allclose(extra, 2 * math.pi * 20_000.0 / channel.SAMPLE_RATE)

    # Chip-rate error stretches the burst
    assert abs(channel.Burst(burst.chips, 0.0, 0.0, 1.0, 100.0).end - 40 / 1.0001) < 1e-9

    samples, clipped = channel.quantize(np.array([200 - 3j, -128.4 + 127.4j, -129 + 0.5j]))
    assert samples.tolist() == [[127, -3], [-128, 127], [-128, 0]] and clipped == 2

    first = channel.render([burst], 64, 2.0, np.random.default_rng(5))
    second = channel.render([burst], 64, 2.0, np.random.default_rng(5))
    assert np.array_equal(first, second)


def check_case_record(rng):
    spec = gen_cases.FrameSpec(wmbus.MODE_C_FORMAT_B, 30, 41_700.0, 36, 533.125, 0.0)
    frame = gen_cases.build_frame(spec, rng)
    words = gen_cases.record_words(frame)
    assert len(words) == gen_cases.RECORD_WORDS
    header = words[0]
    assert header & 0x1FF == 29 and (header >> 9) & 3 == 2
    assert (header >> 11) & 31 == 22 == words[5]  # 41.7 kHz / 4003.9 Hz + 11.5 = 21.9
    assert (533.125 + 42 * 8 - 1) // 4 == words[2] == 217
    stored = b"".join(word.to_bytes(4, "little") for word in words[8:])
    assert stored[:29] == frame.transmission.stored and not any(stored[29:])
    assert gen_cases.nearest_bin(-70_000.0) == 0 and gen_cases.nearest_bin(70_000.0) == receiver.BINS - 1


def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except (AssertionError, wmbus.FrameError):
        return
    raise AssertionError(f"{check.__name__} accepted a bad input")


def main():
    rng = np.random.default_rng(13757)
    check_crc(rng)
    check_published_frame(PUBLISHED_FRAME)
    check_three_of_six()
    check_block_splitting(rng)
    check_transmission(rng)
    check_modulation()
    check_case_record(rng)

    bad_frame = bytearray(PUBLISHED_FRAME)
    bad_frame[5] ^= 0x40
    expect_failure(check_published_frame, bytes(bad_frame))
    print("test_wmbus: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
