from dataclasses import dataclass

import numpy as np

MODE_T = 0
MODE_C_FORMAT_A = 1
MODE_C_FORMAT_B = 2
MODE_NAMES = {MODE_T: "T", MODE_C_FORMAT_A: "C format A", MODE_C_FORMAT_B: "C format B"}

FORMAT_A = "A"
FORMAT_B = "B"

CRC_POLYNOMIAL = 0x3D65

# EN 13757-4 3-of-6 code, indexed by nibble, sent most significant chip first
THREE_OF_SIX = (0x16, 0x0D, 0x0E, 0x0B, 0x1C, 0x19, 0x1A, 0x13,
                0x2C, 0x25, 0x26, 0x23, 0x34, 0x31, 0x32, 0x29)
SIX_TO_NIBBLE = {code: nibble for nibble, code in enumerate(THREE_OF_SIX)}

SYNC_T = "0000111101"
SYNC_C_FORMAT_A = "0101010000111101"
SYNC_C_FORMAT_B = "0101010011001101"

PREAMBLE_PAIRS = {MODE_T: 19, MODE_C_FORMAT_A: 16, MODE_C_FORMAT_B: 16}
POSTAMBLE_CHIPS = 4
LONGEST_STORED = 256


class FrameError(ValueError):
    pass


class CrcError(FrameError):
    pass


class CodingError(FrameError):
    pass


def frame_format(mode):
    return FORMAT_B if mode == MODE_C_FORMAT_B else FORMAT_A


# CRC-16
def crc16_bitwise(data, crc=0):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ CRC_POLYNOMIAL) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def _crc_table():
    table = []
    for byte in range(256):
        table.append(crc16_bitwise([byte]))
    return tuple(table)


CRC_TABLE = _crc_table()


def crc16_update(crc, byte):
    return ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]


def crc16(data):
    crc = 0
    for byte in data:
        crc = crc16_update(crc, byte)
    return crc ^ 0xFFFF


def crc_bytes(data):
    value = crc16(data)
    return bytes((value >> 8, value & 0xFF))


# BLOCK STRUCTURE
def crc_segments(length_field, form):
    """Data bytes covered by each CRC, in transmission order."""
    total = length_field + 1
    if form == FORMAT_A:
        if length_field < 9:
            raise FrameError(f"format A needs L >= 9, got {length_field}")
        segments = [10]
        rest = total - 10
        while rest > 0:
            segments.append(min(16, rest))
            rest -= segments[-1]
        return segments

    # Format B counts its CRCs in L, and blocks 1 and 2 together end at byte 128.
    if length_field < 12 or length_field in (128, 129):
        raise FrameError(f"format B has no block layout for L = {length_field}")
    if total <= 128:
        return [total - 2]
    return [126, total - 128 - 2]


def transmitted_length(length_field, form):
    if form == FORMAT_B:
        return length_field + 1
    return length_field + 1 + 2 * len(crc_segments(length_field, form))


def stored_length(length_field, form):
    return sum(crc_segments(length_field, form))


def length_field_for(stored_count, form):
    if form == FORMAT_A:
        return stored_count - 1
    if stored_count <= 126:
        return stored_count + 1
    return stored_count + 3


def insert_crcs(stored, form):
    stored = bytes(stored)
    segments = crc_segments(stored[0], form)
    if sum(segments) != len(stored):
        raise FrameError(f"L = {stored[0]} in format {form} stores {sum(segments)} bytes, got {len(stored)}")
    raw = bytearray()
    position = 0
    for count in segments:
        block = stored[position:position + count]
        raw += block + crc_bytes(block)
        position += count
    return bytes(raw)


def strip_crcs(raw, form):
    """Stored bytes of a received frame, or CrcError naming the first bad block."""
    raw = bytes(raw)
    if not raw:
        raise FrameError("empty frame")
    segments = crc_segments(raw[0], form)
    if len(raw) < transmitted_length(raw[0], form):
        raise FrameError(f"frame cut short at {len(raw)} bytes")
    stored = bytearray()
    position = 0
    for index, count in enumerate(segments):
        block = raw[position:position + count]
        check = raw[position + count:position + count + 2]
        if crc_bytes(block) != check:
            raise CrcError(f"block {index} fails its CRC")
        stored += block
        position += count + 2
    return bytes(stored)


def make_stored(length_field, form, rng, control=0x44, control_information=0x7A):
    """A stored frame with the given L: link header, CI field and random payload."""
    count = sum(crc_segments(length_field, form))
    body = bytearray(rng.integers(0, 256, size=count, dtype=np.uint8).tobytes())
    body[0] = length_field
    body[1] = control
    if count > 10:
        body[10] = control_information
    return bytes(body)


# LINE CODES
def byte_chips(data):
    chips = []
    for byte in data:
        chips.extend((byte >> (7 - bit)) & 1 for bit in range(8))
    return chips


def chips_to_bytes(chips):
    if len(chips) % 8:
        raise CodingError(f"{len(chips)} chips is not a whole number of bytes")
    data = bytearray()
    for start in range(0, len(chips), 8):
        value = 0
        for chip in chips[start:start + 8]:
            value = (value << 1) | int(chip)
        data.append(value)
    return bytes(data)


def encode_3of6(data):
    chips = []
    for byte in data:
        for nibble in (byte >> 4, byte & 0xF):
            code = THREE_OF_SIX[nibble]
            chips.extend((code >> (5 - bit)) & 1 for bit in range(6))
    return chips


def decode_3of6(chips):
    if len(chips) % 12:
        raise CodingError(f"{len(chips)} chips is not a whole number of 3-of-6 bytes")
    data = bytearray()
    nibbles = []
    for start in range(0, len(chips), 6):
        code = 0
        for chip in chips[start:start + 6]:
            code = (code << 1) | int(chip)
        if code not in SIX_TO_NIBBLE:
            raise CodingError(f"chips {start} to {start + 5} are no 3-of-6 code ({code:06b})")
        nibbles.append(SIX_TO_NIBBLE[code])
        if len(nibbles) == 2:
            data.append((nibbles[0] << 4) | nibbles[1])
            nibbles = []
    return bytes(data)


def pattern_chips(text):
    return [int(character) for character in text]


# TRANSMISSION
@dataclass
class Transmission:
    mode: int
    stored: bytes
    raw: bytes
    chips: np.ndarray
    sync_end: int  # chip index just after the T-mode sync word
    data_start: int  # chip index of the first chip of the L field

    @property
    def form(self):
        return frame_format(self.mode)


def transmission(stored, mode, preamble_pairs=None, postamble=POSTAMBLE_CHIPS, raw=None):
    """Chips on air for one frame. A given raw frame replaces the one built from stored."""
    form = frame_format(mode)
    if raw is None:
        raw = insert_crcs(stored, form)
    if preamble_pairs is None:
        preamble_pairs = PREAMBLE_PAIRS[mode]
    if preamble_pairs < PREAMBLE_PAIRS[mode]:
        raise FrameError(f"mode {MODE_NAMES[mode]} needs at least {PREAMBLE_PAIRS[mode]} preamble pairs")

    chips = pattern_chips("01" * preamble_pairs + SYNC_T)
    sync_end = len(chips)
    if mode == MODE_T:
        data_start = len(chips)
        chips += encode_3of6(raw)
    else:
        chips += pattern_chips(SYNC_C_FORMAT_A if mode == MODE_C_FORMAT_A else SYNC_C_FORMAT_B)
        data_start = len(chips)
        chips += byte_chips(raw)

    # Postamble alternates, starting against the last data chip
    last = chips[-1]
    chips += [(last + 1 + index) % 2 for index in range(postamble)]
    return Transmission(mode, bytes(stored), bytes(raw), np.array(chips, dtype=np.uint8), sync_end, data_start)


def receive_chips(chips, mode):
    """Stored bytes from the chips that follow the sync words, checked block by block."""
    chips = [int(chip) for chip in chips]
    form = frame_format(mode)
    chips_per_byte = 12 if mode == MODE_T else 8
    decode = decode_3of6 if mode == MODE_T else chips_to_bytes
    if len(chips) < chips_per_byte:
        raise FrameError("no L field")
    length_field = decode(chips[:chips_per_byte])[0]
    count = transmitted_length(length_field, form) * chips_per_byte
    if len(chips) < count:
        raise FrameError(f"frame cut short: {len(chips)} of {count} chips")
    return strip_crcs(decode(chips[:count]), form)


def mode_from_chips(chips):
    """Mode from the 16 chips after the T-mode sync word."""
    text = "".join(str(int(chip)) for chip in chips[:16])
    if text == SYNC_C_FORMAT_A:
        return MODE_C_FORMAT_A
    if text == SYNC_C_FORMAT_B:
        return MODE_C_FORMAT_B
    return MODE_T
