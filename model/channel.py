import math
from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 800_000.0
CHIP_RATE = 100_000.0
SAMPLES_PER_CHIP = 8
SAMPLES_PER_WORD = 4
DEVIATION = 50_000.0
FULL_SCALE = 127


@dataclass
class Burst:
    chips: np.ndarray
    start: float  # sample time of the leading edge of chip 0
    offset_hz: float
    amplitude: float
    rate_error_ppm: float = 0.0
    phase: float = 0.0
    deviation_hz: float = DEVIATION

    @property
    def chip_period(self):
        return SAMPLES_PER_CHIP / (1.0 + 1e-6 * self.rate_error_ppm)

    def edge(self, chip):
        """Sample time at which chip starts (or chip - 1 ends)."""
        return self.start + chip * self.chip_period

    @property
    def end(self):
        return self.edge(len(self.chips))


def modulate(burst, count):
    """Continuous-phase FSK of one burst on the sample grid 0 .. count - 1."""
    chips = np.asarray(burst.chips, dtype=np.int64)
    symbols = 2.0 * chips - 1.0
    period = burst.chip_period

    # Frequency excursion integrated exactly over each rectangular chip
    times = np.arange(count, dtype=np.float64)
    elapsed = times - burst.start
    index = np.floor(elapsed / period).astype(np.int64)
    inside = (index >= 0) & (index < len(chips))
    index = np.clip(index, 0, len(chips) - 1)
    before = np.concatenate(([0.0], np.cumsum(symbols)))[index] * period
    within = symbols[index] * (elapsed - index * period)

    frequency_step = 2.0 * math.pi / SAMPLE_RATE
    phase = (frequency_step * burst.deviation_hz * (before + within)
             + frequency_step * burst.offset_hz * times + burst.phase)
    return np.where(inside, burst.amplitude * np.exp(1j * phase), 0.0)


def render(bursts, count, noise_sigma, rng):
    """Sum of the bursts plus complex Gaussian noise of noise_sigma on I and on Q."""
    signal = np.zeros(count, dtype=np.complex128)
    for burst in bursts:
        signal += modulate(burst, count)
    noise = rng.normal(0.0, noise_sigma, size=(2, count))
    return signal + noise[0] + 1j * noise[1]


def quantize(signal):
    """Signed 8-bit I and Q (count x 2) and the number of saturated values."""
    pairs = np.stack((signal.real, signal.imag), axis=1)
    rounded = np.rint(pairs)
    clipped = int(np.count_nonzero((rounded > FULL_SCALE) | (rounded < -FULL_SCALE - 1)))
    return np.clip(rounded, -FULL_SCALE - 1, FULL_SCALE).astype(np.int8), clipped


def word_of_edge(time):
    """Ring word holding the last sample before the chip edge at time."""
    return (math.ceil(time) - 1) // SAMPLES_PER_WORD


# SAMPLE FILES
def write_samples(path, samples, header):
    codes = samples.astype(np.int16) & 0xFF
    lines = [f"// {header}"]
    lines += [f"{i:02x}{q:02x}" for i, q in codes]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_samples(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    words = np.array(values, dtype=np.int64)
    pairs = np.stack((words >> 8, words & 0xFF), axis=1)
    return np.where(pairs >= 128, pairs - 256, pairs).astype(np.int8)
