import math
from dataclasses import dataclass, field

import numpy as np

import wmbus

LANES = 6
BINS = 4 * LANES
CONTEXTS = 8

PHASE_BITS = 16
PHASE_MASK = (1 << PHASE_BITS) - 1
BIN_STEP = 328
BASE_STEP = -164 * (BINS - 1)

HISTORY_TICKS = 64
WORDS_PER_BIN = HISTORY_TICKS // 4
THRESHOLD_RESET = 0x20
FILL_WORDS = 64

MATCH_BINS = 2
HUNT_BINS = 2             # bins either side of its tag that a hunting context takes
DUPLICATE_TICKS = 2
DUPLICATE_BITS = 16
ABSORB_BINS = 13
MATCH_TICKS = 40
HUNT_MATCH_TICKS = 63     # window of a hunting tag for detections within MATCH_BINS
LIVE_TICKS = 63
SCORE_TICKS = 1
WEAK_LIMIT = 64           # weak-chip average past which a synced frame has ended
MAGNITUDE_SHIFT = 3        # the chip magnitude's average spans about 2^3 chips
START_LEAD = 71
SETTLE_CHIPS = 16         # hunt chips before a sync, under which its fine offset says little

HUNT_CHIPS = 96
HUNT_SPAN = 2 * HUNT_CHIPS - START_LEAD     # ticks from a claim to the last word its hunt reaches
MODE_CHIPS = 16
FINE_LIMIT = 328
FINE_STEP = 4           # one unit of the header's offset; 328 is 82 steps
DATA_FINE_STEP = 8      # past the sync, where about half the chips steer
TIMING_UNIT = 32          # timing and rate count 1/32 of a raw sample
TIMING_LIMIT = 63
RATE_LIMIT = 31           # 1/32 sample a chip, 12% of the chip rate
HUNT_GAIN = 40            # proportional gains, 1/32 sample a chip
HUNT_RATE_GAIN = 2
EDGELESS_GAIN = 8         # hunt, chip without a transition
DATA_GAIN = 24
DATA_RATE_GAIN = 1
OVERRUN_WORDS = 1008

# Shortest tick less the writer's cycle, in 45-cycle slots
SLOTS_PER_TICK = (572 - 1) // 45

HUNT_PATTERN = [int(chip) for chip in "01" + wmbus.SYNC_T]
MODE_PATTERNS = {
    tuple(int(chip) for chip in wmbus.SYNC_C_FORMAT_A): wmbus.MODE_C_FORMAT_A,
    tuple(int(chip) for chip in wmbus.SYNC_C_FORMAT_B): wmbus.MODE_C_FORMAT_B,
}


def wrap32(value):
    return value & 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# SAMPLE INPUT
def pair_words(words, iq_flags):
    """Complex samples from bus words: a Q word completes the I word before it."""
    samples = []
    held = None
    for word, is_i in zip(words, iq_flags):
        value = signed(int(word), 8)
        if is_i:
            held = value
        elif held is not None:
            samples.append((held, value))
            held = None
    return np.array(samples, dtype=np.int8).reshape(-1, 2)


def ring_words(samples):
    """64-bit ring words, four complex samples each, I in the low byte of each 16-bit field."""
    codes = samples.astype(np.int64).reshape(-1, 4, 2) & 0xFF
    fields = codes[:, :, 0] | (codes[:, :, 1] << 8)
    words = np.zeros(len(fields), dtype=np.uint64)
    for j in range(4):
        words |= fields[:, j].astype(np.uint64) << np.uint64(16 * j)
    return words


def ring_samples(words):
    words = np.asarray(words, dtype=np.uint64)
    fields = [(words >> np.uint64(16 * j)) & np.uint64(0xFFFF) for j in range(4)]
    codes = np.stack(fields, axis=1).astype(np.int64)
    pairs = np.stack((codes & 0xFF, codes >> 8), axis=2).reshape(-1, 2)
    return np.where(pairs >= 128, pairs - 256, pairs).astype(np.int8)


# PHASORS
def quarter_table():
    return [math.floor(127 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(65)]


QUARTER = quarter_table()


def sine(index):
    index &= 0xFF
    fold = index & 0x7F
    magnitude = QUARTER[fold] if fold <= 64 else QUARTER[128 - fold]
    return -magnitude if index & 0x80 else magnitude


SINE = np.array([sine(index) for index in range(256)], dtype=np.int64)
COSINE = np.array([sine(index + 64) for index in range(256)], dtype=np.int64)


# CHANNELIZER
def channel_phases(count, first=0):
    """Phase of every bin for complex samples first .. first + count - 1, one accumulator."""
    number = (first + np.arange(count, dtype=np.int64)) & PHASE_MASK
    steps = np.empty((count, BINS), dtype=np.int64)
    steps[:, 0] = (number * BASE_STEP) & PHASE_MASK
    steps[:, 1:] = ((number * BIN_STEP) & PHASE_MASK)[:, None]
    return np.cumsum(steps, axis=1) & PHASE_MASK


def channelize(samples, first=0):
    """Bin samples h(k, T) of every tick, shape (ticks, BINS, 2), I then Q."""
    samples = np.asarray(samples, dtype=np.int64)
    count = len(samples) - len(samples) % 4
    x_i = samples[:count, 0][:, None]
    x_q = samples[:count, 1][:, None]
    index = channel_phases(count, first) >> 8
    cos, sin = COSINE[index], SINE[index]
    u = x_i * cos + x_q * sin
    v = x_q * cos - x_i * sin
    sums = np.stack((u, v), axis=2).reshape(count // 4, 4, BINS, 2).sum(axis=1)
    return np.clip((sums + 256) >> 9, -128, 127)


# TEMPLATES
TEMPLATE_T_CHIPS = "01" * 11 + wmbus.SYNC_T
TEMPLATE_C_CHIPS = "010101" + wmbus.SYNC_T + wmbus.SYNC_C_FORMAT_A


def template(chips):
    """Half-chip template, (64, 2) of I and Q, m = 0 the oldest."""
    # Phase in eighths of a turn: a half-chip turns it by two, and its middle lies one further.
    values = []
    phase = 0
    for chip in chips:
        step = 1 if chip == "1" else -1
        for _ in range(2):
            octant = (phase + step) & 7
            phase += 2 * step
            values.append((-5 if octant in (3, 5) else 5, -5 if octant in (5, 7) else 5))
    return np.array(values, dtype=np.int64)


TEMPLATES = np.stack((template(TEMPLATE_T_CHIPS), template(TEMPLATE_C_CHIPS)))


# CORRELATOR
@dataclass
class Detection:
    tick: int
    bin: int
    mode: int  # 0 the T template, 1 the C template
    level: int
    power: int
    energy: int
    action: str = ""
    context: int = -1


def level_of(x):
    if x <= 0:
        return 0
    top = x.bit_length() - 1
    below = (x >> (top - 3)) if top >= 3 else (x << (3 - top))
    return 8 * top + (below & 7)


class Correlator:
    def __init__(self, threshold=THRESHOLD_RESET, rx_enable=True):
        self.threshold = threshold
        self.rx_enable = rx_enable
        self.history = np.zeros((BINS, WORDS_PER_BIN, 4, 2), dtype=np.int64)
        slot = np.arange(HISTORY_TICKS)
        self.slot_templates = []
        for tick in range(HISTORY_TICKS):
            index = (slot - tick - 1) % HISTORY_TICKS
            self.slot_templates.append(TEMPLATES[:, index, :])

    def write(self, tick, values):
        self.history[:, (tick % HISTORY_TICKS) // 4, tick % 4, :] = values

    def sweep(self, tick):
        """C_re, C_im (template, bin), E (bin) and P (template, bin) of the history after tick."""
        h = self.history.reshape(BINS, HISTORY_TICKS, 2)
        t = self.slot_templates[tick % HISTORY_TICKS]
        h_i, h_q = h[None, :, :, 0], h[None, :, :, 1]
        t_i, t_q = t[:, None, :, 0], t[:, None, :, 1]
        c_re = (h_i * t_i + h_q * t_q).sum(axis=2)
        c_im = (h_q * t_i - h_i * t_q).sum(axis=2)
        energy = (h[:, :, 0] ** 2 + h[:, :, 1] ** 2).sum(axis=1)
        return c_re, c_im, energy, c_re ** 2 + c_im ** 2

    def detect(self, tick, words_written):
        c_re, c_im, energy, power = self.sweep(tick)
        if not self.rx_enable or words_written < FILL_WORDS:
            return []
        scaled = power >> 4
        hits = scaled > self.threshold * energy[None, :]
        detections = []
        for k in np.flatnonzero(hits[0] | hits[1]):
            mode = 1 if hits[1, k] and (not hits[0, k] or power[1, k] > power[0, k]) else 0
            detections.append(Detection(tick, int(k), mode, level_of(int(scaled[mode, k])),
                                        int(power[mode, k]), int(energy[k])))
        return detections


# SCHEDULER
@dataclass
class Tag:
    valid: bool = False
    bin: int = 0
    first_tick: int = 0
    level: int = 0
    start: int = 0
    last_tick: int = 0
    score: int = 0      # level that an update must pass; falls a level a tick before the sync
    live_tick: int = 0  # last claim, window move or second hunt
    alternate: int | None = None    # bin of the strongest detection held for a second hunt
    alternate_level: int = 0
    alternate_start: int = 0        # its replay start


class Scheduler:
    """Context tags; the window runs from the last detection that matched a tag."""

    def __init__(self, window=MATCH_TICKS, sliding=True, synced=None):
        self.tags = [Tag() for _ in range(CONTEXTS)]
        self.lost = 0
        self.window = window
        self.sliding = sliding
        self.synced = {} if synced is None else synced   # contexts past their sync word
        self.faded = set()      # synced contexts whose signal has gone
        self.fines = {}         # |fine| >> 2 of each synced context at its sync

    def matches(self, detection):
        """Contexts that take the detection, those within MATCH_BINS of their tag first."""
        near, far = [], []
        for number, tag in enumerate(self.tags):
            reference = tag.last_tick if self.sliding else tag.first_tick
            # A T-mode preamble's own bins can go quiet for longer than the window, so a
            # hunting tag keeps its near detections for HUNT_MATCH_TICKS within its hunt span.
            if (tag.valid and number not in self.synced and abs(detection.bin - tag.bin) <= MATCH_BINS
                    and wrap32(detection.tick - tag.first_tick) <= HUNT_SPAN
                    and wrap32(detection.tick - reference) <= HUNT_MATCH_TICKS):
                near.append(number)
                continue
            if not tag.valid or wrap32(detection.tick - reference) > self.window:
                continue
            distance = abs(detection.bin - tag.bin)
            if number in self.faded:
                if distance <= MATCH_BINS:
                    near.append(number)
                continue
            if number not in self.synced and wrap32(detection.tick - tag.first_tick) > HUNT_SPAN:
                continue
            if distance <= MATCH_BINS:
                near.append(number)
            elif distance <= (ABSORB_BINS if number in self.synced else HUNT_BINS):
                far.append(number)
        return near + far

    def live(self, number, tick):
        """A detection has claimed the context or moved its window within LIVE_TICKS."""
        tag = self.tags[number]
        return tag.valid and tick - tag.live_tick < LIVE_TICKS

    def accept(self, detection, words_written):
        found = self.matches(detection)
        number = found[0] if found else None
        if number is not None:
            tag = self.tags[number]
            detection.context = number
            near = abs(detection.bin - tag.bin) <= MATCH_BINS
            # A synced frame's far detections do not move its window, so it stops
            # absorbing once its own bin has gone quiet.
            if near and number not in self.faded:
                tag.last_tick = tag.live_tick = detection.tick
            if number not in self.synced and detection.level > tag.score and near:
                tag.bin, tag.level, tag.score = detection.bin, detection.level, detection.level
                detection.action = "update"
            else:
                detection.action = "drop"
            return None
        for number, tag in enumerate(self.tags):
            if not tag.valid:
                start = 0 if words_written <= START_LEAD else wrap32(detection.tick - START_LEAD)
                self.tags[number] = Tag(True, detection.bin, detection.tick, detection.level, start,
                                        detection.tick, detection.level, detection.tick)
                detection.action = "claim"
                detection.context = number
                return number
        # With every context busy, a detection within the absorb span of a hunting tag is
        # kept as that tag's alternate bin, so a frame whose tone claimed the last context is
        # hunted again at its own bin once the hunt at the tone fails.
        for number, tag in enumerate(self.tags):
            if (tag.valid and number not in self.synced and abs(detection.bin - tag.bin) <= ABSORB_BINS
                    and wrap32(detection.tick - tag.first_tick) <= HUNT_SPAN):
                if tag.alternate is None or detection.level > tag.alternate_level:
                    tag.alternate, tag.alternate_level = detection.bin, detection.level
                    tag.alternate_start = 0 if words_written <= START_LEAD else wrap32(detection.tick - START_LEAD)
                detection.action = "alternate"
                detection.context = number
                self.lost += 1
                return None
        detection.action = "lost"
        self.lost += 1
        return None

    def judge(self, number, others, tick, fine=0):
        """At a sync that other contexts found within two ticks, the slot's context takes the
        frame from each holder whose fine offset at its sync was larger, or, with equal offsets,
        that is not live while it is, or that it outranks, unless that holder is live and it is not."""
        mine = self.live(number, tick)
        level = self.tags[number].level
        for other in others:
            theirs = self.live(other, tick)
            if fine != self.fines.get(other, 0):
                if fine < self.fines.get(other, 0):
                    continue
                return False
            if not ((mine and not theirs) or (level > self.tags[other].level and (mine or not theirs))):
                return False
        return True

    def stale(self, number, tick, pointer):
        """A hunting context that no detection has joined for LIVE_TICKS, once its replay has
        passed the word LIVE_TICKS after its last detection."""
        if number in self.synced or self.live(number, tick):
            return False
        return pointer - self.tags[number].last_tick >= LIVE_TICKS

    def age(self, tick, paused=False):
        """A tick passes: a hunting tag's score falls every SCORE_TICKS ticks, so that its bin
        follows the frame's strongest recent detections rather than one early side detection.
        While PAUSE holds the replay the score stays."""
        if (tick + 1) % SCORE_TICKS or paused:
            return
        for number, tag in enumerate(self.tags):
            if tag.valid and number not in self.synced:
                tag.score = max(0, tag.score - 1)

    def retry(self, number, tick):
        """A hunt that ended without a sync starts again at the alternate bin, if the tag holds
        one, from the alternate detection's replay start, with a window and a hunt span that
        start now, as if a claim had come now."""
        tag = self.tags[number]
        if tag.alternate is None:
            return False
        tag.bin, tag.level, tag.score = tag.alternate, tag.alternate_level, tag.alternate_level
        tag.start, tag.last_tick = tag.alternate_start, tick
        tag.first_tick = tag.live_tick = tick
        tag.alternate = None
        return True

    def release(self, number):
        self.tags[number] = Tag()
        self.faded.discard(number)
        self.fines.pop(number, None)


# DEMODULATOR
class Failure(Exception):
    pass


@dataclass
class Record:
    context: int
    mode: int
    bin: int
    offset: int
    level: int
    tick: int
    stored: bytes
    commit_tick: int = 0
    claim_tick: int = 0

    @property
    def header0(self):
        return (len(self.stored) | self.mode << 9 | self.bin << 11
                | (self.offset & 0xFF) << 16 | self.level << 24)

    def words(self):
        padded = self.stored + bytes(-len(self.stored) % 4)
        payload = [int.from_bytes(padded[k:k + 4], "little") for k in range(0, len(padded), 4)]
        return [self.header0, self.tick] + payload


def block_layout(length_field, mode):
    """Data bytes of each CRC block, or Failure for an L that has no layout."""
    total = length_field + 1
    if mode != wmbus.MODE_C_FORMAT_B:
        if length_field < 9:
            raise Failure(f"L = {length_field} is too short for format A")
        blocks = [10]
        rest = total - 10
        while rest > 0:
            blocks.append(min(16, rest))
            rest -= blocks[-1]
        return blocks
    if length_field < 12 or length_field in (128, 129):
        raise Failure(f"L = {length_field} has no format B layout")
    if total <= 128:
        return [total - 2]
    return [126, total - 130]


def sign(value):
    return (value > 0) - (value < 0)


class Demodulator:
    """One context's datapath state, fed raw samples in ring order."""

    def __init__(self, start, synced=None, number=0):
        self.pointer = start
        self.synced = {} if synced is None else synced   # arrival ticks of contexts past their sync
        self.number = number
        self.bin = 0
        self.phase = 0
        self.fine = 0
        self.sum_i = self.sum_q = 0
        self.count = 0
        self.window = 4
        self.second_half = False
        self.a = (0, 0)
        self.previous_b = (0, 0)  # zero, so the first chip gives no timing error
        self.previous_chip = 0
        self.previous_d = 0       # D of the previous chip, shifted right by 8
        self.timing = 0           # 1/32 sample, within half a sample after each chip
        self.rate = 0             # 1/32 sample a chip
        self.chips_seen = 0
        self.hunt = []
        self.state = "hunt"
        self.mode_chips = []
        self.mode = None
        self.code = []
        self.nibble = None
        self.byte_bits = []
        self.blocks = None
        self.block = 0
        self.block_fill = 0
        self.crc = 0
        self.check = []
        self.stored = bytearray()
        self.arrival = None
        self.judge = None         # decides a sync that another context found within two ticks
        self.fines = None         # the scheduler's fine offsets of synced contexts
        self.replaced = []        # contexts whose frame this one took at its sync
        self.magnitude = 0        # average of |D| >> 8, 8 bits
        self.weak = 0             # average of 255 for a weak chip and 0 for another, 8 bits
        self.reference = 0        # half the average at the sync word, 7 bits
        self.recent = []          # last chips, for a sync word seen again past the sync
        self.resync = False

    # RAW SAMPLES
    def run(self, samples, bin_index):
        """Process the samples of words pointer and pointer + 1; a result when the frame ends."""
        # The bin is taken at the slot start, and a new bin clears the fine offset.
        if bin_index != self.bin:
            self.bin = bin_index
            self.fine = 0
        base = BIN_STEP * self.bin + BASE_STEP
        step = (base + self.fine) & PHASE_MASK
        first = 4 * self.pointer
        self.pointer += 2
        for offset in range(len(samples)):
            x_i, x_q = samples[offset]
            index = self.phase >> 8
            cos, sin = int(COSINE[index]), int(SINE[index])
            self.sum_i += x_i * cos + x_q * sin
            self.sum_q += x_q * cos - x_i * sin
            self.phase = (self.phase + step) & PHASE_MASK
            self.count += 1
            if self.count < self.window:
                continue
            value = (min(2047, max(-2048, self.sum_i >> 8)), min(2047, max(-2048, self.sum_q >> 8)))
            self.sum_i = self.sum_q = 0
            self.count = 0
            self.window = 4
            if not self.second_half:
                self.a = value
                self.second_half = True
                continue
            self.second_half = False
            result = self.chip(value, (first + offset) // 4)
            step = (base + self.fine) & PHASE_MASK
            if result is not None:
                return result
        return None

    # HALF-CHIPS
    def chip(self, b, word):
        a, previous = self.a, self.previous_b
        d = b[1] * a[0] - b[0] * a[1]
        chip = 1 if d > 0 else 0

        # Without a transition the hunt still steers by the change in D, which
        # removes the residual carrier's bias from a window pair astride an edge.
        boundary = a[1] * previous[0] - a[0] * previous[1]
        if chip != self.previous_chip:
            error = boundary if chip else -boundary
            gain, rate_gain = (HUNT_GAIN, HUNT_RATE_GAIN) if self.state == "hunt" else (DATA_GAIN, DATA_RATE_GAIN)
        elif self.state == "hunt":
            error = sign(boundary) * sign((d >> 8) - self.previous_d)
            gain, rate_gain = EDGELESS_GAIN, 0
        else:
            error, gain, rate_gain = 0, 0, 0
        self.previous_d = d >> 8

        # Second-order loop on the sign of the error. The timing sum takes the rate
        # before this chip's update, and a whole sample of it moves the next window.
        step = sign(error)
        timing = min(TIMING_LIMIT, max(-TIMING_LIMIT, self.timing + self.rate + gain * step))
        self.rate = min(RATE_LIMIT, max(-RATE_LIMIT, self.rate + rate_gain * step))
        if timing >= TIMING_UNIT:
            self.window, timing = 3, timing - TIMING_UNIT
        elif timing <= -TIMING_UNIT:
            self.window, timing = 5, timing + TIMING_UNIT
        self.timing = timing

        rotation = b[0] * a[0] + b[1] * a[1]
        error = -rotation if chip else rotation
        # Only a chip after a transition steers the carrier: those alternate between 1 and 0
        # whatever the data, so a deviation other than 50 kHz leaves no bias.
        if chip != self.previous_chip:
            step = FINE_STEP if self.state == "hunt" else DATA_FINE_STEP
            self.fine = min(FINE_LIMIT, max(-FINE_LIMIT, self.fine + step * sign(error)))

        self.previous_b = b
        self.previous_chip = chip
        self.track(d)
        return self.decode(chip, word)

    def track(self, d):
        """Average in-chip discriminator, whose half at the sync word is kept as the reference,
        and past the sync the rate of weak chips, whose discriminator lies under the reference."""
        magnitude = min(255, abs(d >> 8))
        if self.state != "hunt":
            target = 255 if magnitude < self.reference else 0
            self.weak += (target - self.weak) >> MAGNITUDE_SHIFT
        self.magnitude += (magnitude - self.magnitude) >> MAGNITUDE_SHIFT
        if self.state == "hunt":
            self.reference = self.magnitude >> 1

    @property
    def faded(self):
        """Past the sync word, weak chips have become common, or a sync word has come again:
        the frame's signal has ended or another frame has begun."""
        return self.state != "hunt" and (self.resync or self.weak > WEAK_LIMIT)

    # CHIPS
    def decode(self, chip, word):
        self.chips_seen += 1
        self.recent = (self.recent + [chip])[-len(HUNT_PATTERN):]
        if self.state == "data" and self.recent == HUNT_PATTERN:
            self.resync = True
        if self.state == "hunt":
            self.hunt = (self.hunt + [chip])[-len(HUNT_PATTERN):]
            if self.hunt == HUNT_PATTERN:
                # another context past its sync within two ticks, compared on the low bits
                others = [number for number, other in self.synced.items()
                          if (word - other + DUPLICATE_TICKS) % (1 << DUPLICATE_BITS) <= 2 * DUPLICATE_TICKS]
                if others:
                    if self.judge is None or not self.judge(self.number, others, self.sync_size()):
                        return "duplicate"
                    self.replaced = others
                    for number in others:
                        self.synced.pop(number)
                self.state = "mode"
                self.arrival = word
                self.synced[self.number] = word
                if self.fines is not None:
                    self.fines[self.number] = self.sync_size()
            elif self.chips_seen >= HUNT_CHIPS:
                return "nosync"
            return None

        if self.state == "mode":
            self.mode_chips.append(chip)
            if len(self.mode_chips) < MODE_CHIPS:
                return None
            self.mode = MODE_PATTERNS.get(tuple(self.mode_chips), wmbus.MODE_T)
            self.state = "data"
            if self.mode == wmbus.MODE_T:
                for early in self.mode_chips:
                    result = self.data_chip(early)
                    if result == "coding":
                        self.resume()
                        return None
                    if result is not None:
                        return result
            return None

        return self.data_chip(chip)

    def sync_size(self):
        """Fine offset size at the sync, or 127 after a hunt of under SETTLE_CHIPS chips before
        it, whose carrier loop has hardly run."""
        return 127 if self.chips_seen - 1 < SETTLE_CHIPS else abs(self.fine) >> 2

    def resume(self):
        """A T-mode first byte that is no 3-of-6 code: the sync word was noise, so the hunt goes
        on from here as if it had not been found."""
        self.state = "hunt"
        self.hunt = list(self.recent)
        self.chips_seen = 0
        self.mode = None
        self.mode_chips = []
        self.code = []
        self.nibble = None
        self.arrival = None
        self.weak = 0
        self.resync = False
        self.synced.pop(self.number, None)
        if self.fines is not None:
            self.fines.pop(self.number, None)

    def data_chip(self, chip):
        if self.mode == wmbus.MODE_T:
            self.code.append(chip)
            if len(self.code) < 6:
                return None
            code = int("".join(map(str, self.code)), 2)
            self.code = []
            if code not in wmbus.SIX_TO_NIBBLE:
                return "coding"
            if self.nibble is None:
                self.nibble = wmbus.SIX_TO_NIBBLE[code]
                return None
            value = self.nibble << 4 | wmbus.SIX_TO_NIBBLE[code]
            self.nibble = None
            return self.data_byte(value)

        self.byte_bits.append(chip)
        if len(self.byte_bits) < 8:
            return None
        value = int("".join(map(str, self.byte_bits)), 2)
        self.byte_bits = []
        return self.data_byte(value)

    # BLOCKS
    def data_byte(self, value):
        if self.blocks is None:
            try:
                self.blocks = block_layout(value, self.mode)
            except Failure:
                return "length"
        if self.block_fill < self.blocks[self.block]:
            self.stored.append(value)
            self.crc = wmbus.crc16_update(self.crc, value)
            self.block_fill += 1
            return None
        self.check.append(value)
        if len(self.check) < 2:
            return None
        expected = self.crc ^ 0xFFFF
        if self.check != [expected >> 8, expected & 0xFF]:
            return "crc"
        self.block += 1
        self.block_fill = 0
        self.crc = 0
        self.check = []
        return "frame" if self.block == len(self.blocks) else None

    @property
    def offset(self):
        return min(127, max(-128, self.fine >> 2))


def start_context(scheduler, synced, number, tick):
    """A demodulator for a claimed or retried context, judged by the scheduler at a duplicate sync."""
    context = Demodulator(scheduler.tags[number].start, synced, number)
    context.judge = lambda chosen, others, fine: scheduler.judge(chosen, others, tick, fine)
    context.fines = scheduler.fines
    return context


# RECEIVER
@dataclass
class Event:
    tick: int
    context: int
    kind: str  # frame, nosync, crc, coding, length, overrun, duplicate, replaced
    claim_tick: int = 0


@dataclass
class Result:
    detections: list = field(default_factory=list)
    records: list = field(default_factory=list)
    events: list = field(default_factory=list)
    ticks: int = 0
    lost: int = 0
    contexts_busy_at_end: list = field(default_factory=list)
    demodulators: dict = field(default_factory=dict)

    def count(self, kind):
        return sum(1 for event in self.events if event.kind == kind)


def receive(samples, threshold=THRESHOLD_RESET, rx_enable=True, slots_per_tick=SLOTS_PER_TICK,
            window=MATCH_TICKS, sliding=True, keep_demodulators=False):
    """Run the receiver over complex samples counted from rst_n."""
    samples = np.asarray(samples, dtype=np.int64)
    bins = channelize(samples)
    ticks = len(bins)
    raw = samples[:4 * ticks].tolist()
    correlator = Correlator(threshold, rx_enable)
    synced = {}
    scheduler = Scheduler(window, sliding, synced)
    contexts = [None] * CONTEXTS
    claim_ticks = [0] * CONTEXTS
    result = Result(ticks=ticks)
    served = CONTEXTS - 1

    for tick in range(ticks):
        correlator.write(tick, bins[tick])

        # slots, round robin over contexts whose next two words are written
        for _ in range(slots_per_tick):
            chosen = None
            for step in range(1, CONTEXTS + 1):
                number = (served + step) % CONTEXTS
                context = contexts[number]
                if context is not None and context.pointer + 1 <= tick:
                    chosen = number
                    break
            if chosen is None:
                break
            served = chosen
            context = contexts[chosen]
            tag = scheduler.tags[chosen]
            if tick + 1 - context.pointer >= OVERRUN_WORDS:
                outcome = "overrun"
            else:
                word = context.pointer
                outcome = context.run(raw[4 * word:4 * word + 8], tag.bin)
            for number in context.replaced:
                result.events.append(Event(tick, number, "replaced", claim_ticks[number]))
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
                result.records.append(Record(chosen, context.mode, context.bin, context.offset, tag.level,
                                             context.arrival, bytes(context.stored), tick,
                                             claim_ticks[chosen]))
            result.events.append(Event(tick, chosen, outcome, claim_ticks[chosen]))
            if keep_demodulators:
                result.demodulators[(chosen, claim_ticks[chosen])] = context
            if outcome == "nosync" and scheduler.retry(chosen, tick):
                result.events[-1].kind = "retry"
                contexts[chosen] = start_context(scheduler, synced, chosen, tick)
                continue
            contexts[chosen] = None
            synced.pop(chosen, None)
            scheduler.release(chosen)

        scheduler.age(tick)

        # A hunting context is given up once its replay has passed LIVE_TICKS beyond its last
        # detection with no detection joining it, or hunts again at its alternate bin.
        for number in range(CONTEXTS):
            if contexts[number] is not None and scheduler.stale(number, tick, contexts[number].pointer):
                if scheduler.retry(number, tick):
                    result.events.append(Event(tick, number, "retry", claim_ticks[number]))
                    contexts[number] = start_context(scheduler, synced, number, tick)
                    continue
                result.events.append(Event(tick, number, "nosync", claim_ticks[number]))
                contexts[number] = None
                scheduler.release(number)

        # sweep of tick T, in the period while word T + 1 fills
        for detection in correlator.detect(tick, tick + 1):
            claimed = scheduler.accept(detection, tick + 1)
            result.detections.append(detection)
            if claimed is not None:
                contexts[claimed] = start_context(scheduler, synced, claimed, tick)
                claim_ticks[claimed] = tick

    result.contexts_busy_at_end = [number for number in range(CONTEXTS) if contexts[number] is not None]
    if keep_demodulators:
        for number in result.contexts_busy_at_end:
            result.demodulators[(number, claim_ticks[number])] = contexts[number]
    result.lost = scheduler.lost
    return result
