# Read-back signal with two drifting neighbours

import numpy as np

TARGET = (1, 2, 1)
LEVEL = 20
CROSSTALK_PEAK = 16.0
PULSE_SIGMA = 0.85
PULSE_DELAY = 0.5
PULSE_REACH = 5


def random_bits(rng, count):
    return rng.integers(0, 2, count, dtype=np.int8)


def bit_positions(count, drift, start=0.0):
    """Neighbour bit position under each current-track bit.

    drift is a rate (0.001 for +0.1 %) or a list of (first bit, rate) segments.
    """
    if np.isscalar(drift):
        drift = [(0, drift)]
    rate = np.zeros(count)
    for first, value in drift:
        rate[first:] = value
    step = 1.0 + rate
    return start + np.concatenate(([0.0], np.cumsum(step[:-1])))


def crosstalk(rng, neighbour_bits, positions, peak=CROSSTALK_PEAK):
    """Interference of one neighbour in sample units at the given positions.

    Bits outside the captured frame are random, so the block cannot cancel them.
    """
    count = len(neighbour_bits)
    centre = positions - PULSE_DELAY
    low = min(0, int(np.floor(centre.min()))) - PULSE_REACH - 1
    high = max(count, int(np.ceil(centre.max()))) + PULSE_REACH + 2
    extended = 2.0 * random_bits(rng, high - low) - 1.0
    extended[-low:count - low] = 2.0 * neighbour_bits - 1.0
    nearest = np.floor(centre).astype(np.int64)
    total = np.zeros(len(positions))
    for delta in range(-PULSE_REACH, PULSE_REACH + 1):
        k = nearest + delta
        pulse = np.exp(-0.5 * ((centre - k) / PULSE_SIGMA) ** 2)
        total += extended[k - low] * pulse
    return peak * total


def target_response(bits, lead):
    """Noiseless 1 + 2D + D^2 response of the current track, in sample units."""
    symbols = 2 * np.concatenate((lead, bits)).astype(np.int64) - 1
    response = TARGET[0] * symbols[2:] + TARGET[1] * symbols[1:-1] + TARGET[2] * symbols[:-2]
    return LEVEL * response


def quantize(values):
    return np.clip(np.floor(values + 0.5), -128, 127).astype(np.int64)


class TrackSignal:
    """Samples of one frame, its ideal response and its true bits."""

    def __init__(self, rng, groups, neighbours=(), noise_sigma=0.0):
        bits = random_bits(rng, 4 * groups)
        lead = random_bits(rng, 2)
        self.bits = bits
        self.ideal = target_response(bits, lead)
        self.interference = np.zeros(4 * groups)
        for neighbour_bits, drift in neighbours:
            positions = bit_positions(4 * groups, drift)
            self.interference += crosstalk(rng, neighbour_bits, positions)
        self.noise = rng.normal(0.0, noise_sigma, 4 * groups) if noise_sigma else np.zeros(4 * groups)
        self.samples = quantize(self.ideal + self.interference + self.noise)

    def group(self, n):
        lanes = [int(v) for v in self.samples[4 * n:4 * n + 4]]
        ideal = [int(v) for v in self.ideal[4 * n:4 * n + 4]]
        nibble = 0
        for i in range(4):
            nibble |= int(self.bits[4 * n + i]) << i
        return lanes, ideal, nibble
