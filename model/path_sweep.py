# -----------------------------------------------------------------------------
# path_sweep.py : tracker decision losses against drift error and offset
# -----------------------------------------------------------------------------

import math
import random

from burst_rx_model import BINS, WINDOW, Frame, Spectrogram, path_bin, search, track_burst
from signals import Burst, quantise, random_bits

AMPLITUDE = 64.0
LENGTH = 64
NOISE_LEVELS = (2.0, 4.0, 6.0, 8.0)
DRIFT_ERRORS = (0.0, 0.125, 0.25, 0.375, 0.5)
BURSTS = 40
CENTRE = 200
SPAN = 16


def leakage(offset):
    if abs(offset) < 1e-9:
        return 1.0
    return math.sin(math.pi * offset) / (math.pi * offset)


def render_near(burst, count, noise, seed):
    """Frames with the burst and noise in the bins near its path, zero elsewhere."""
    generator = random.Random(seed)
    points = burst.trajectory()
    frames = []
    for t in range(count):
        frequency, theta = points[t]
        centre = math.floor(frequency)
        field = [0j] * BINS
        rotation = complex(math.cos(theta), math.sin(theta)) * burst.amplitude
        for k in range(max(0, centre - SPAN), min(BINS, centre + SPAN + 1)):
            field[k] = complex(generator.gauss(0.0, noise), generator.gauss(0.0, noise))
            field[k] += rotation * leakage(k - frequency)
        frames.append(Frame(bins=quantise(field, 0)))
    return frames


def trial(noise, error, index):
    """Winner offset and decisions lost of one burst, searched and tracked.

    The burst starts at a random position within bin CENTRE and drifts by a
    random whole step plus or minus error steps a frame. The winner offset is
    the distance from the winner's bin at the reference frame to the bin
    nearest the burst there.
    """
    seed = 1000003 * index + 7919 * int(noise) + 101 * int(8 * error)
    generator = random.Random(seed)
    drift = generator.randrange(-20, 20)
    direction = generator.choice((-1, 1))
    rate = (drift + direction * error) / 64.0
    start = CENTRE - 0.5 + generator.random()
    payload = random_bits(LENGTH, generator)
    burst = Burst(0, start, payload, drift=rate, amplitude=AMPLITUDE, phase=generator.uniform(-math.pi, math.pi))
    spectrogram = Spectrogram()
    for number, frame in enumerate(render_near(burst, WINDOW + LENGTH, noise, seed)):
        spectrogram.store(number, frame)
    winner = search(spectrogram, 0, CENTRE)
    reference = start + rate * (WINDOW - 1)
    offset = abs(path_bin(winner.start_bin, winner.drift, WINDOW - 1) - math.floor(reference + 0.5))
    tracked = track_burst(spectrogram, WINDOW - 1, winner, LENGTH)
    lost = sum(1 for n in range(LENGTH) if (tracked.soft[n] < 0) != bool(payload[n]))
    return min(offset, 2), lost


def sweep(bursts=BURSTS, noise_levels=NOISE_LEVELS):
    """Bursts, decisions lost and bursts inverted, by noise level, winner offset and drift error.

    A burst with more than three quarters of its decisions wrong has its
    phase loop settled half a turn off. It is counted as inverted, and its
    decisions are not added to the decisions lost.
    """
    table = {}
    for noise in noise_levels:
        for error in DRIFT_ERRORS:
            for index in range(bursts):
                offset, lost = trial(noise, error, index)
                count, total, inverted = table.get((noise, offset, error), (0, 0, 0))
                if 4 * lost > 3 * LENGTH:
                    inverted += 1
                else:
                    total += lost
                table[(noise, offset, error)] = (count + 1, total, inverted)
    return table


def per_burst(table):
    """Decisions lost per burst that is not inverted, by noise level and winner offset."""
    summed = {}
    for (noise, offset, _), (count, lost, inverted) in table.items():
        bursts, total = summed.get((noise, offset), (0, 0))
        summed[(noise, offset)] = (bursts + count - inverted, total + lost)
    return {key: total / bursts if bursts else 0.0 for key, (bursts, total) in summed.items()}
