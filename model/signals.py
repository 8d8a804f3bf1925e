# -----------------------------------------------------------------------------
# signals.py : synthetic FFT frames with DBPSK bursts and noise
# -----------------------------------------------------------------------------

import math
import random
from dataclasses import dataclass

from burst_rx_model import BINS, PREAMBLE, WINDOW, Frame

LEAKAGE_SPAN = 4


def leakage(offset):
    if abs(offset) < 1e-9:
        return 1.0
    return math.sin(math.pi * offset) / (math.pi * offset)


@dataclass
class Burst:
    start: int
    frequency: float
    payload: tuple
    drift: float = 0.0
    amplitude: float = 100.0
    phase: float = 0.0
    duration: int = None

    @property
    def symbols(self):
        if self.duration is not None:
            return self.duration
        return WINDOW + len(self.payload)

    @property
    def end(self):
        return self.start + self.symbols - 1

    def differential_bits(self):
        bits = [(PREAMBLE >> w) & 1 for w in range(WINDOW)]
        changes = [bits[0]]
        changes += [bits[w] ^ bits[w - 1] for w in range(1, WINDOW)]
        changes += list(self.payload)
        return changes[: self.symbols]

    def trajectory(self):
        """Frequency and phase of every symbol frame."""
        changes = self.differential_bits()
        points = []
        theta = self.phase + math.pi * changes[0]
        frequency = self.frequency
        points.append((frequency, theta))
        for n in range(1, self.symbols):
            following = self.frequency + self.drift * n
            theta += math.pi * (frequency + following) + math.pi * changes[n]
            frequency = following
            points.append((frequency, theta))
        return points


def render(bursts, count, noise=2.0, seed=1, exponents=None, full_scale=None):
    """Quantised frames: a list of Frame, one per frame number."""
    generator = random.Random(seed)
    trajectories = [(burst, burst.trajectory()) for burst in bursts]
    frames = []
    for t in range(count):
        field = [complex(generator.gauss(0.0, noise), generator.gauss(0.0, noise)) for _ in range(BINS)]
        for burst, points in trajectories:
            n = t - burst.start
            if n < 0 or n >= burst.symbols:
                continue
            frequency, theta = points[n]
            rotation = complex(math.cos(theta), math.sin(theta)) * burst.amplitude
            low = math.floor(frequency) - LEAKAGE_SPAN + 1
            for k in range(low, low + 2 * LEAKAGE_SPAN):
                if 0 <= k < BINS:
                    field[k] += rotation * leakage(k - frequency)
        exponent = exponents.get(t, 0) if exponents else 0
        frames.append(Frame(bins=quantise(field, exponent, full_scale), exponent=exponent))
    return frames


def quantise(field, exponent, full_scale=None):
    scale = 2.0 ** exponent
    limit_low, limit_high = full_scale or (-128, 127)
    values = []
    for value in field:
        real = math.floor(value.real / scale + 0.5)
        imaginary = math.floor(value.imag / scale + 0.5)
        values.append((max(limit_low, min(limit_high, real)), max(limit_low, min(limit_high, imaginary))))
    return values


def random_bits(count, generator):
    return tuple(generator.getrandbits(1) for _ in range(count))


def hard_bits(soft_bits):
    return tuple(1 if soft < 0 else 0 for soft in soft_bits)
