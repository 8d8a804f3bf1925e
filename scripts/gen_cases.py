#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py : writes the testbench cases from the reference model
# -----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys
from dataclasses import dataclass, field, replace

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from burst_rx_model import (  # noqa: E402
    BEATS,
    BINS,
    COUNTERS,
    QUEUE_DEPTH,
    WINDOW,
    Candidate,
    Detector,
    Frame,
    Registers,
    Simulation,
    Spectrogram,
    Timing,
    duplicate_allowance,
    output_words,
    path_bin,
    projected_bin,
    search,
    track_symbol,
    window_estimate,
)
from signals import Burst, hard_bits, random_bits, render  # noqa: E402

import path_sweep  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
UNCHECKED = 0xFFFFFFFF
STEP = 100.0 / 64

# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------


@dataclass
class Case:
    name: str
    summary: str
    bursts: list
    frames: int
    seed: int
    registers: Registers = field(default_factory=Registers)
    noise: float = 2.0
    exponents: dict = None
    malformed: list = field(default_factory=list)
    back_to_back: bool = False
    any_order: bool = False
    full_scale: tuple = None
    user_junk: bool = False
    trim: bool = True
    open_bursts: bool = False
    every_counter: bool = False
    check: object = None


def stimulus(case, count=None):
    good = render(case.bursts, count or case.frames, case.noise, case.seed, case.exponents, case.full_scale)
    items = []
    inserts = sorted(case.malformed, key=lambda entry: entry[0])
    for number, frame in enumerate(good):
        for before, extra in inserts:
            if before == number:
                items.append(extra)
        items.append(frame)
    return items


def junk_frame(seed, kind, last_beat=BEATS - 1, trailing=0, noise=20.0):
    generator = random.Random(seed)
    bins = []
    for k in range(BINS):
        real = int(generator.gauss(0.0, noise))
        imaginary = int(generator.gauss(0.0, noise))
        bins.append((max(-128, min(127, real)), max(-128, min(127, imaginary))))
    return Frame(bins=bins, exponent=generator.randrange(32), kind=kind, last_beat=last_beat, trailing=trailing)


# ----------------------------------------------------------------------------
# Timing variants
# ----------------------------------------------------------------------------


def timing_variants(case, items):
    variants = []
    for lanes in (4, 6, 8):
        variants.append(Timing(lanes=lanes))
        variants.append(Timing(lanes=lanes, tracker_latency=700, seed=lanes))
        variants.append(Timing(lanes=lanes, tracker_latency=40, detector_latency=30, seed=lanes + 10))
        variants.append(Timing(lanes=lanes, pipeline=lanes + 11, detector_latency=3, tracker_latency=20, seed=lanes + 30))
    if not case.back_to_back:
        for seed in (1, 2, 3):
            generator = random.Random(seed)
            gaps = [generator.choice((0, 0, 50, 400, 1500)) for _ in items]
            variants.append(Timing(lanes=4 + 2 * (seed % 3), gaps=gaps, seed=seed + 20))
    return variants


def message_key(message):
    return tuple(message.beats)


def simulate(case, items):
    cache = {}
    reference = Simulation(items, case.registers, Timing(lanes=6), cache).run()
    results = [reference]
    for timing in timing_variants(case, items):
        results.append(Simulation(items, case.registers, timing, cache).run())
    return reference, results


def compare(case, reference, results):
    problems = []
    unchecked = set()
    order_free = False
    expected = [message_key(m) for m in reference.messages]
    for result in results:
        got = [message_key(m) for m in result.messages]
        if got != expected:
            if sorted(got) == sorted(expected):
                order_free = True
            else:
                problems.append("messages depend on timing")
        for name in COUNTERS:
            if result.counters[name] != reference.counters[name]:
                unchecked.add(name)
            if result.settled is not None and (result.settled[name] & 0xFFFF) != result.counters[name]:
                unchecked.add(name)
        left = dict(result.unfinished)
        if case.open_bursts:
            left.pop("active")
        if any(left.values()):
            problems.append(f"work left at the end: {result.unfinished}")
    if order_free and not case.any_order:
        problems.append("message order depends on timing")
    if case.every_counter and unchecked:
        problems.append(f"counters depend on timing: {', '.join(sorted(unchecked))}")
    return problems, unchecked


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def stim_lines(case, items):
    generator = random.Random(case.seed + 1000)
    lines = []
    for frame in items:
        for beat in range(frame.beats):
            data = 0
            if beat < BEATS:
                for i in range(4):
                    real, imaginary = frame.bins[4 * beat + i]
                    data |= ((real & 0xFF) | ((imaginary & 0xFF) << 8)) << (16 * i)
            else:
                data = generator.getrandbits(64)
            user = frame.exponent if beat == 0 else (generator.getrandbits(5) if case.user_junk else 0)
            last = int(beat == frame.beats - 1 and frame.kind != "missing") if beat < BEATS else 0
            if frame.kind == "missing" and beat == frame.beats - 1:
                last = 1
            lines.append(f"{(last << 69) | (user << 64) | data:018x}")
    return lines


def write_case(case, items, reference, unchecked, order_free):
    words = output_words(reference)
    stim = stim_lines(case, items)
    meta = [0] * 32
    meta[0] = len(stim)
    meta[1] = len(words)
    meta[2:7] = case.registers.words()
    meta[7] = len(reference.messages)
    slots = {
        "malformed": 8,
        "cand_posted": 9,
        "cand_dropped": 10,
        "cand_duplicate": 11,
        "searches_done": 12,
        "winner_rejected": 13,
        "burst_allocated": 14,
        "burst_dropped": 15,
        "message_count": 16,
        "frame_count": 17,
    }
    for name, slot in slots.items():
        meta[slot] = UNCHECKED if name in unchecked else reference.counters[name]
    meta[18] = int(order_free) | (int(case.back_to_back) << 1)
    meta[19] = len(items)

    base = os.path.join(CASES, case.name)
    with open(base + ".stim.hex", "w") as handle:
        handle.write("\n".join(stim) + "\n")
    with open(base + ".expect.hex", "w") as handle:
        handle.write("".join(f"{(last << 64) | beat:017x}\n" for beat, last in words))
    with open(base + ".meta.hex", "w") as handle:
        handle.write("".join(f"{value:08x}\n" for value in meta))
    return len(stim), len(words)


README_HEAD = """\
..
   ----------------------------------------------------------------------------
   README.rst : testbench cases of burst_rx
   ----------------------------------------------------------------------------

=====================
burst_rx test cases
=====================

The case files and this one are written by scripts/gen_cases.py from the
reference model (model/burst_rx_model.py) and the signal generator
(model/signals.py), and must not be edited by hand. The script is
deterministic, so running it again gives identical files. The scripts that
plant faults for the project's own checks (floorplan_faults.tcl and the
*_fault* scripts) are written by hand and are not cases.

Each case NAME has a stimulus (NAME.stim.hex, one input beat a line), the
expected output beats (NAME.expect.hex) and a word file (NAME.meta.hex) with
the register values, the expected counters and the flags. Frame data after the
last burst is part of each stimulus, so that every message becomes ready by its
copies or by its time-out.

The script runs every case under timing variants of the model (4, 6 and 8
lanes, short and long detector, tracker and search latencies, random tracker
order, and gaps between frames unless the case needs frames back to back).
The messages must agree in every variant. A
counter that differs between variants is written as FFFFFFFF and is not
checked, and a case whose messages can change places is marked to be compared
in any order. The script also fails when a transmitted payload is not decoded
without error, or when a case no longer shows what its name states.

The script also writes path_sweep.rst, the model's sweep of the decisions
that the tracker loses against drift error and winner offset, and fails when a
burst whose winner is one bin off its centre loses more decisions per burst
than a centred one at the same noise level.

The cases are listed below with their sizes and settings. L is the payload
length in symbols and the window is MATCH_WINDOW in frames.

"""


def settings(case):
    registers = case.registers
    parts = [f"L {registers.length}", f"window {registers.match_window}"]
    defaults = Registers()
    if registers.detect != defaults.detect:
        parts.append(f"DETECT {registers.detect:#x}")
    if registers.search != defaults.search:
        parts.append(f"SEARCH {registers.search:#x}")
    if registers.corr_threshold != defaults.corr_threshold:
        parts.append(f"CORR_THRESHOLD {registers.corr_threshold}")
    if case.any_order:
        parts.append("any order")
    if case.back_to_back:
        parts.append("back to back")
    return ", ".join(parts)


def write_readme(rows):
    titles = ("Case", "Frames", "Beats", "Expected", "Messages", "Settings", "Content")
    table = [titles] + [tuple(str(value).replace("|z|", "\\|z\\|") for value in row) for row in rows]
    widths = [max(len(row[n]) for row in table) for n in range(len(titles))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(f"{value:<{width}}" for value, width in zip(row, widths))).rstrip()

    lines = [README_HEAD + ".. table:: Cases", "", rule, line(titles), rule]
    lines += [line(row) for row in table[1:]]
    lines += [rule, ""]
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def bursts_of(result, burst):
    """Allocated bursts whose path lies on the transmitted one."""
    found = []
    for allocated in result.bursts:
        expected_last = burst.start + WINDOW - 1
        if allocated.last != expected_last:
            continue
        frequency = burst.frequency + burst.drift * (WINDOW - 1)
        if abs(path_bin(allocated.start_bin, allocated.drift, WINDOW - 1) - frequency) <= 1.5:
            found.append(allocated)
    return found


def message_of(result, burst):
    for message in result.messages:
        for copy in message.copies:
            if copy in bursts_of(result, burst):
                return message
    return None


def message_soft_bits(message):
    values = []
    for beat in message.beats[1:]:
        for i in range(8):
            byte = (beat >> (8 * i)) & 0xFF
            values.append(byte - 256 if byte & 0x80 else byte)
    return values


def require(condition, text, problems):
    if not condition:
        problems.append(text)


def expect_found(result, burst, problems, label, copies=1, payload=None):
    message = message_of(result, burst)
    if message is None:
        problems.append(f"{label}: no message")
        return None
    require(len(message.copies) == copies, f"{label}: {len(message.copies)} copies, expected {copies}", problems)
    bits = hard_bits(message_soft_bits(message))
    require(bits == tuple(payload or burst.payload), f"{label}: decoded bits differ from the payload", problems)
    return message


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def payload_bits(seed, count=32):
    return random_bits(count, random.Random(seed))


def timed_out(registers, window):
    return Registers(payload=registers.payload, combine=(window << 16) | 3, corr_threshold=registers.corr_threshold)


def found_all(labels, copies=None, payloads=None):
    """Check that every burst of the case is decoded without error."""

    def check(case, result):
        problems = []
        for n, burst in enumerate(case.bursts):
            if labels[n] is None:
                continue
            count = copies[n] if copies else 1
            payload = payloads[n] if payloads else None
            expect_found(result, burst, problems, labels[n], count, payload)
        return problems

    return check


def combined(*checks):
    def check(case, result):
        problems = []
        for item in checks:
            problems += item(case, result)
        return problems

    return check


def searches_per_copy(case, result):
    problems = []
    for burst in case.bursts:
        for allocated in bursts_of(result, burst):
            count = len(allocated.candidate.history)
            if count != case.registers.search_count:
                problems.append(f"burst at {burst.frequency}: {count} searches")
    return problems


def best_search(expected):
    def check(case, result):
        problems = []
        for burst, index in zip(case.bursts, expected):
            allocated = bursts_of(result, burst)
            if not allocated:
                problems.append(f"burst at {burst.frequency} not allocated")
                continue
            if allocated[0].candidate.best_search != index:
                problems.append(f"burst at {burst.frequency}: best search {allocated[0].candidate.best_search}")
        return problems

    return check


def crossings(expected):
    def check(case, result):
        problems = []
        for burst, offset in zip(case.bursts, expected):
            allocated = bursts_of(result, burst)
            if not allocated:
                continue
            crossing = allocated[0].candidate.crossing - burst.start
            if crossing != offset:
                problems.append(f"burst at {burst.frequency}: crossing in frame {crossing}, expected {offset}")
        return problems

    return check


def payload_errors(case, result):
    """Every transmitted burst with a payload is tracked and decoded without error."""
    problems = []
    length = case.registers.length
    for burst in case.bursts:
        if not burst.payload:
            continue
        allocated = bursts_of(result, burst)
        if not allocated:
            problems.append(f"burst at {burst.frequency}: not allocated")
            continue
        for found in allocated:
            bits = hard_bits(found.soft)
            if found.active and case.open_bursts:
                wrong = [n for n in range(len(bits)) if bits[n] != burst.payload[n]]
                if wrong:
                    problems.append(f"burst at {burst.frequency}: hard decisions wrong at {wrong}")
                continue
            if len(bits) != length:
                problems.append(f"burst at {burst.frequency}: {len(bits)} of {length} symbols tracked")
                continue
            wrong = [n for n in range(length) if bits[n] != burst.payload[n]]
            if wrong:
                problems.append(f"burst at {burst.frequency}: hard decisions wrong at {wrong}")
    return problems


def drifts(expected):
    def check(case, result):
        problems = []
        for burst, drift in zip(case.bursts, expected):
            for found in bursts_of(result, burst):
                if found.drift != drift:
                    problems.append(f"burst at {burst.frequency}: drift {found.drift}, expected {drift}")
        return problems

    return check


def header_bins(expected):
    def check(case, result):
        problems = []
        for burst, bin_index in zip(case.bursts, expected):
            message = message_of(result, burst)
            if bin_index is None or message is None:
                continue
            header = (message.beats[0] >> 32) & 0x1FF
            if header != bin_index:
                problems.append(f"burst at {burst.frequency}: header bin {header}, expected {bin_index}")
        return problems

    return check


def edge_start(bin_index):
    """A search of the edge burst tests start bins outside 0 to 511."""

    def check(case, result):
        for candidate in result.candidates:
            if abs(candidate.bin - bin_index) > 2:
                continue
            for offset in candidate.searches:
                start = candidate.due + offset - (WINDOW - 1)
                estimate = window_estimate(candidate.bin, candidate.line, candidate.crossing, start)
                if estimate - 1 < 0 or estimate + 2 >= BINS:
                    return []
        return [f"no search near bin {bin_index} starts outside the band"]

    return check


def distinct_weights(case, result):
    weights = [copy.weight for message in result.messages for copy in message.copies]
    return [] if len(set(weights)) > 1 else [f"copy weights {weights} do not differ"]


def good_spectrogram(case):
    spectrogram = Spectrogram()
    number = 0
    for frame in stimulus(case):
        if frame.kind == "good":
            spectrogram.store(number, frame)
            number += 1
    return spectrogram


def open_loop_errors(case, result, index, offset=True):
    """Hard decision errors of burst index with the tracker phase held at 8 a0, or at 0."""
    burst = case.bursts[index]
    found = bursts_of(result, burst)[0]
    spectrogram = good_spectrogram(case)
    held = replace(found, phase=8 * found.offset if offset else 0)
    reference = spectrogram.sample(found.last, path_bin(found.start_bin, found.drift, WINDOW - 1))
    errors = 0
    for n, bit in enumerate(burst.payload):
        w = WINDOW + n
        newer = spectrogram.sample(found.last + 1 + n, path_bin(found.start_bin, found.drift, w))
        soft, _, _ = track_symbol(newer, reference, held, w, loop=False)
        errors += int((soft < 0) != bool(bit))
        reference = newer
    return errors


def offset_needed(index, minimum):
    def check(case, result):
        if not bursts_of(result, case.bursts[index]):
            return ["burst not allocated"]
        errors = open_loop_errors(case, result, index, offset=False)
        return [] if errors >= minimum else [f"only {errors} errors without the phase offset"]

    return check


def loop_needed(index, minimum):
    def check(case, result):
        if not bursts_of(result, case.bursts[index]):
            return ["burst not allocated"]
        errors = open_loop_errors(case, result, index)
        return [] if errors >= minimum else [f"only {errors} errors without the phase loop"]

    return check


def malformed_duplicate(frame, bin_index):
    """A candidate of a malformed frame makes a duplicate that stays counted."""

    def check(case, result):
        item = [n for n, entry in enumerate(stimulus(case)) if entry is frame][0]
        found = [entry for entry in result.duplicates if entry[0] == item and entry[2] == bin_index]
        return [] if found else [f"no duplicate at bin {bin_index} in stimulus item {item}"]

    return check


def candidate_lines(expected):
    def check(case, result):
        problems = []
        for burst, line in zip(case.bursts, expected):
            for found in bursts_of(result, burst):
                if found.candidate.line != line:
                    problems.append(f"burst at {burst.frequency}: line {found.candidate.line}, expected {line}")
        return problems

    return check


def counters_equal(**values):
    def check(case, result):
        return [
            f"{name} is {result.counters[name]}, expected {value}"
            for name, value in values.items()
            if result.counters[name] != value
        ]

    return check


def hertz(value):
    return value / 100.0


def case_list():
    default = Registers(payload=4)
    short = timed_out(default, 1)
    cases = []

    # single bursts
    cases.append(
        Case(
            "c01_single_centre",
            "one burst at the centre of bin 200, no drift, one copy, time-out after one frame",
            [Burst(0, 200.0, payload_bits(101), amplitude=100)],
            70,
            1,
            short,
            check=found_all(["bin 200"]),
        )
    )
    cases.append(
        Case(
            "c02_single_offset",
            "bursts 40 Hz above bin 300 and 25 Hz below bin 150, no drift",
            [
                Burst(0, 300.4, payload_bits(201), amplitude=110, phase=1.1),
                Burst(1, 149.75, payload_bits(202), amplitude=100, phase=-2.0),
            ],
            70,
            2,
            short,
            check=combined(
                found_all(["40 Hz", "25 Hz"]),
                drifts([0, 0]),
                header_bins([300, 150]),
                offset_needed(0, 24),
                offset_needed(1, 8),
            ),
        )
    )

    # drift extremes at the band edges
    cases.append(
        Case(
            "c03_drift_bin0",
            "burst 15 Hz above bin 0, and a burst from bin 3.4 drifting +35.74 Hz a frame (m +23 is 0.2 Hz faster)",
            [
                Burst(0, 0.15, payload_bits(301), amplitude=100, phase=0.4),
                Burst(2, 3.4, payload_bits(302), amplitude=90, drift=hertz(23 * STEP - 0.2), phase=2.5),
            ],
            70,
            3,
            short,
            check=combined(found_all(["bin 0", "drift +23"]), drifts([0, 23]), header_bins([0, None]), edge_start(0)),
        )
    )
    cases.append(
        Case(
            "c04_drift_bin511",
            "burst 15 Hz below bin 511, and a burst from bin 507.6 drifting -37.3 Hz a frame (m -24 is 0.2 Hz faster)",
            [
                Burst(1, 510.85, payload_bits(401), amplitude=80, phase=-0.7),
                Burst(0, 507.6, payload_bits(402), amplitude=110, drift=hertz(-24 * STEP + 0.2), phase=1.9),
            ],
            72,
            4,
            short,
            check=combined(
                found_all(["bin 511", "drift -24"]), drifts([0, -24]), header_bins([511, None]), edge_start(511)
            ),
        )
    )

    # copies
    message = payload_bits(501)
    cases.append(
        Case(
            "c05_combine3",
            "three copies of one message at different offsets, drifts and levels, exponent steps",
            [
                Burst(0, 60.2, message, amplitude=62, drift=hertz(3 * STEP + 0.2), phase=0.3),
                Burst(3, 251.3, message, amplitude=90, drift=hertz(-0.2), phase=-1.2),
                Burst(6, 430.7, message, amplitude=127, drift=hertz(-8 * STEP - 0.2), phase=2.2),
            ],
            80,
            5,
            default,
            noise=5.0,
            exponents={20: 1, 21: 1, 22: 2, 41: 1, 47: 3},
            check=combined(found_all(["copy 1", "copy 2", "copy 3"], copies=[3, 3, 3]), distinct_weights),
        )
    )

    # detector range
    cases.append(
        Case(
            "c06_levels",
            "bin centre bursts at |z| 48, 65 and 127 crossing in preamble frames 3, 2 and 1",
            [
                Burst(0, 100.0, payload_bits(601), amplitude=48),
                Burst(3, 250.0, payload_bits(602), amplitude=65),
                Burst(2, 400.0, payload_bits(603), amplitude=127),
            ],
            72,
            6,
            short,
            noise=1.0,
            check=combined(
                found_all(["weakest", "middle", "strongest"]),
                crossings([3, 2, 1]),
                searches_per_copy,
                best_search([0, 1, 2]),
            ),
        )
    )
    cases.append(
        Case(
            "c07_full_scale",
            "I and Q at full scale along the path of a burst at bin 300",
            [Burst(0, 300.0, payload_bits(701), amplitude=127.7 * 2**0.5, phase=0.7853981633974483)],
            70,
            7,
            short,
            noise=0.3,
            check=combined(found_all(["full scale"]), full_scale_path),
        )
    )

    # malformed frames
    burst = Burst(2, 333.2, payload_bits(801), amplitude=90, drift=hertz(-2 * STEP + 0.2), phase=0.9)
    tones = [Burst(2, 50.0, (), amplitude=100, duration=1), Burst(2, 52.0, (), amplitude=100, duration=1)]
    copied = render([burst], 4, 2.0, 8)[3]
    early_copy = Frame(bins=list(copied.bins), exponent=0, kind="missing", trailing=3)
    early_copy.bins[50] = (100, -20)
    early_copy.bins[52] = (-90, 40)
    cases.append(
        Case(
            "c08_malformed",
            "five malformed frames (tlast early, on beat 0 and 126, or missing) around a drifting burst at bin 333,"
            " one of them posting a candidate and a duplicate before it is discarded",
            [burst] + tones,
            72,
            8,
            short,
            malformed=[
                (1, junk_frame(81, "early", last_beat=20)),
                (3, early_copy),
                (10, junk_frame(82, "early", last_beat=0)),
                (45, junk_frame(83, "missing", trailing=1)),
                (60, junk_frame(84, "early", last_beat=126)),
            ],
            user_junk=True,
            check=combined(
                found_all(["bin 333", None, None]),
                counters_equal(malformed=5, searches_done=3, cand_posted=3, winner_rejected=0),
                malformed_duplicate(early_copy, 52),
            ),
        )
    )

    # queue
    tones = [Burst(1, 20.0 + 27 * n, (), amplitude=100, duration=3) for n in range(18)]
    cases.append(
        Case(
            "c09_queue_full",
            "18 candidates in one frame, 16 queued and 2 dropped, stimulus ends before they are due",
            tones,
            8,
            9,
            short,
            trim=False,
            check=counters_equal(cand_posted=16, cand_dropped=2, searches_done=0),
        )
    )
    cases.append(
        Case(
            "c10_same_due",
            "two strong bursts near bins 100 and 400 crossing in the same frame on all four lines at once,"
            " searches interleaved",
            [
                Burst(4, 100.3, payload_bits(1001), amplitude=120, drift=hertz(-4 * STEP - 0.2), phase=0.6),
                Burst(4, 399.8, payload_bits(1002), amplitude=120, drift=hertz(12 * STEP + 0.2), phase=-0.4),
            ],
            70,
            10,
            short,
            any_order=True,
            check=combined(found_all(["bin 100", "bin 400"]), searches_per_copy, same_due, candidate_lines([1, 1])),
        )
    )

    # copies with errors
    message = payload_bits(1101)
    errors = ({3, 17}, {3, 25, 30}, {9})
    sent = [tuple(bit ^ (n in flips) for n, bit in enumerate(message)) for flips in errors]
    cases.append(
        Case(
            "c11_noisy_copies",
            "three copies whose match fields differ in up to 3 bits, drifting, noisier",
            [
                Burst(0, 120.1, sent[0], amplitude=70, drift=hertz(STEP + 0.2), phase=1.4),
                Burst(2, 309.85, sent[1], amplitude=60, drift=hertz(-2 * STEP - 0.2), phase=-0.8),
                Burst(5, 470.9, sent[2], amplitude=80, drift=hertz(5 * STEP - 0.2), phase=0.1),
            ],
            80,
            11,
            default,
            noise=6.0,
            check=combined(noisy_copies(message, errors), searches_found(3)),
        )
    )

    # search series, long payload
    long_payload = timed_out(Registers(payload=8), 1)
    cases.append(
        Case(
            "c12_late_peak",
            "weak burst 30 Hz below bin 222 drifting 9.92 Hz a frame (m 6 is 0.55 Hz slower), best window first,"
            " 64 payload symbols",
            [Burst(0, 221.7, payload_bits(1201, 64), amplitude=56, drift=hertz(6.35 * STEP), phase=0.8)],
            104,
            12,
            long_payload,
            check=combined(found_all(["weak"]), best_search([0]), crossings([3]), drifts([6]), loop_needed(0, 16)),
        )
    )

    # sustained workload
    message = payload_bits(1301)
    cases.append(
        Case(
            "c13_workload",
            "sustained run, frames back to back, three overlapping drifting copies and a late tone",
            [
                Burst(0, 60.3, message, amplitude=100, drift=hertz(2 * STEP + 0.2), phase=0.5),
                Burst(2, 200.0, message, amplitude=90, drift=hertz(-5 * STEP - 0.2), phase=-1.0),
                Burst(5, 340.2, message, amplitude=110, drift=hertz(-0.2), phase=2.0),
                Burst(33, 450.0, (), amplitude=70, duration=4),
            ],
            80,
            13,
            default,
            back_to_back=True,
            check=combined(
                found_all(["copy 1", "copy 2", "copy 3", None], copies=[3, 3, 3, 0]),
                workload_overlap,
                workload_cycles,
            ),
        )
    )

    # start bin offsets, with a long output hold
    message = payload_bits(1402)
    cases.append(
        Case(
            "c14_start_offsets",
            "short tones at bins 120 and 300 post the candidates of bursts at bins 122 and 299, so the winners start"
            " at est + 2 and est - 1, and a copy at bin 420 completes three frames after the burst at 299",
            [
                Burst(1, 120.0, (), amplitude=100, duration=2),
                Burst(1, 122.0, payload_bits(1401), amplitude=65, phase=0.9),
                Burst(6, 300.0, (), amplitude=100, duration=2),
                Burst(6, 299.0, message, amplitude=55, phase=-1.3),
                Burst(9, 420.0, message, amplitude=90, phase=2.1),
            ],
            80,
            14,
            short,
            check=combined(
                found_all([None, "est + 2", None, "est - 1", "late copy"]),
                start_offsets([None, 2, None, -1, None]),
                separate_copies(3, 4),
                ready_before(1, 3),
            ),
        )
    )

    # duplicate allowance at d = 12
    tones = [Burst(1, 20.0 + 30 * n, (), amplitude=100, duration=2) for n in range(13)]
    inside, _ = edge_bins(tones, 12, 12, short)
    _, outside = edge_bins(tones, 4, 12, short)
    tones.append(Burst(1 + 12, float(inside), (), amplitude=100, duration=2))
    tones.append(Burst(1 + 12, float(outside), (), amplitude=100, duration=2))
    cases.append(
        Case(
            "c15_duplicate_edge",
            f"13 candidates in one frame, then 12 frames later one at bin {inside} on the lower edge of the allowance"
            f" of the 13th (a duplicate) and one at bin {outside} just outside that of the 5th (posted)",
            tones,
            16,
            15,
            short,
            trim=False,
            check=combined(
                counters_equal(cand_posted=14, cand_duplicate=1, cand_dropped=0, searches_done=0),
                allowance_edge(12, 12, inside, True),
                allowance_edge(4, 12, outside, False),
            ),
        )
    )

    # a burst table filled up to entry 43, every burst still active at the end.
    # Bins rise with the start frame, so that no burst is a duplicate of a
    # queued candidate, and every fourth burst starts a frame later, so that
    # the queue stays below 16 while the searches fall behind. CORR_THRESHOLD
    # lies just below the weakest winner, so that a search disturbed by the
    # tracker's reads for the many active bursts loses its winner.
    generator = random.Random(1601)
    many = []
    for n in range(MANY_BURSTS):
        bin_index = 6 + 11 * n
        many.append(
            Burst(
                1 + 2 * n + n // 4,
                float(bin_index),
                random_bits(256, generator),
                amplitude=100,
                phase=generator.uniform(-math.pi, math.pi),
            )
        )
    cases.append(
        Case(
            "c16_many_bursts",
            f"{MANY_BURSTS} bursts 11 bins apart from bin 6 up, starting two or three frames apart, one search each,"
            " L 256 so that all are active at the end, and later crossings of the bursts in entries 41 and 43 are"
            " duplicates of their current bins, CORR_THRESHOLD within 1% of the weakest winner",
            many,
            many[-1].start + WINDOW + MANY_EXTRA,
            16,
            Registers(search=0x11E, corr_threshold=MANY_THRESHOLD, payload=32),
            trim=False,
            open_bursts=True,
            check=combined(
                counters_equal(
                    cand_posted=MANY_BURSTS,
                    cand_dropped=0,
                    burst_allocated=MANY_BURSTS,
                    winner_rejected=0,
                    message_count=0,
                ),
                entries_active(MANY_BURSTS),
                current_bin_needed((41, 43)),
                weakest_winner_within(0.01),
            ),
        )
    )

    # Search order among equal last frames, and the look-ahead of a last
    # search. Every winner is rejected, so that no burst hides a duplicate.
    tones = [Burst(2, 120.0 + 24 * n, (), amplitude=100, duration=2) for n in range(7)]
    tones.append(Burst(3, 40.0, (), amplitude=100, duration=2))
    tones.append(Burst(32, 264.0, (), amplitude=100, duration=2))
    cases.append(
        Case(
            "c17_search_order",
            "seven candidates at bins 120 to 264 in frame 3 and one at bin 40 in frame 4, two searches each, winners"
            " rejected, so the first search at bin 40 goes ahead of the second ones of the other seven, and frame 33"
            " enters during the last search at bin 264, whose candidate at bin 264 is then a duplicate",
            tones,
            35,
            17,
            Registers(search=0x21C, corr_threshold=0xFFFFF),
            trim=False,
            back_to_back=True,
            check=combined(
                counters_equal(cand_posted=8, cand_duplicate=1, searches_done=16, winner_rejected=8),
                order_needed(40, 32),
                fault_changes_counters("searches taken in entry order", entry_order=True),
                fault_changes_counters("entry 6 without look-ahead", held_entry=6),
            ),
        )
    )

    # Band edge: the burst at bin 511 crosses again in its last payload frame,
    # while the searches of two tones end on the same frame
    edge = Burst(3, 511.0, payload_bits(1801), amplitude=100, phase=0.3)
    last = edge.start + WINDOW + 32 - 1
    tones = [Burst(last - 31, bin_index, (), amplitude=100, duration=2) for bin_index in (120.0, 300.0)]
    cases.append(
        Case(
            "c18_edge_race",
            f"burst at bin 511 whose line restarted at the band edge crosses again in its last payload frame {last},"
            " where two rejected tones' last searches end, so that the tracker's completion meets the candidate",
            [edge] + tones,
            last + 10,
            18,
            timed_out(default, 5),
            every_counter=True,
            check=combined(
                found_all(["bin 511", None, None]),
                last_frame_duplicate(0),
                searches_ending(last, 2),
                counters_equal(winner_rejected=2),
            ),
        )
    )

    # Path correction: half a step of drift error and a winner one bin off
    drifting = Burst(2, 240.0, payload_bits(1901, 64), amplitude=56, drift=hertz(7.5 * STEP), phase=0.8)
    cases.append(
        Case(
            "c19_path_offset",
            "burst at bin 240 drifting 11.72 Hz a frame, half a step faster than its winner's m 7, whose bin at the"
            " reference frame is one bin off the burst's, 64 payload symbols at noise 8",
            [drifting],
            110,
            19,
            timed_out(Registers(payload=8), 1),
            noise=8.0,
            check=combined(found_all(["drifting"]), drifts([7]), winner_off_centre(0, 1), corrected_path(0)),
        )
    )

    # Path correction beside a stronger burst 2.5 bins away
    weak = Burst(2, 200.0, payload_bits(2001, 64), amplitude=48)
    strong = Burst(40, 202.5, payload_bits(2002, 64), amplitude=127, phase=1.3)
    cases.append(
        Case(
            "c20_strong_neighbour",
            "burst at bin 200, |z| 48, overlapped from frame 40 by a burst 8 dB stronger at bin 202.5, 64 payload"
            " symbols each, so that the stronger burst's energy reaches the weaker one's neighbouring bin",
            [weak, strong],
            145,
            20,
            timed_out(Registers(payload=8), 1),
            noise=6.0,
            check=combined(found_all(["weak", "strong"]), path_kept(0, 1)),
        )
    )

    # A message read from table A while the tracker sweeps later bursts: the
    # third copy completes in a sweep that goes on to eight newer entries
    message = payload_bits(2100)
    copies = [Burst(n, 60.3 + 140 * n, message, amplitude=90, phase=0.7 * n) for n in range(3)]
    later = [
        Burst(3 + n, 125.0 + 50 * n + 0.2 * (n % 3), payload_bits(2110 + n), amplitude=90, phase=0.4 * n)
        for n in range(SWEEP_BURSTS)
    ]
    tones = [Burst(34, bin_index, (), amplitude=100, duration=2) for bin_index in (20.0, 505.0)]
    cases.append(
        Case(
            "c21_completion_sweep",
            f"three copies of one message at bins 60, 200 and 340 from frames 0 to 2, and {SWEEP_BURSTS} bursts at"
            f" bins 125 to {125 + 50 * (SWEEP_BURSTS - 1)} from frames 3 to {2 + SWEEP_BURSTS}, so that the message"
            " is read from table A in the sweep that goes on to the later bursts, while the lanes search two"
            " rejected tones",
            copies + later + tones,
            SWEEP_BURSTS + 80,
            21,
            timed_out(default, 8),
            any_order=True,
            check=combined(
                found_all(
                    ["copy 1", "copy 2", "copy 3"] + [f"burst {n}" for n in range(SWEEP_BURSTS)] + [None, None],
                    copies=[3, 3, 3] + [1] * SWEEP_BURSTS + [0, 0],
                ),
                active_at_completion(2, SWEEP_BURSTS),
                searches_ending(65, 2),
            ),
        )
    )

    # A discard removes only the candidates of the discarded frame. Ten tones
    # fill entries 0 to 9 in frame 4, frame 5 is first sent malformed, and a
    # tone in frame 8 beside the candidate of entry 9 is its duplicate.
    tones = [Burst(3, 20.0 + 30 * n, (), amplitude=100, duration=2) for n in range(10)]
    tones.append(Burst(7, 292.0, (), amplitude=100, duration=2))
    cases.append(
        Case(
            "c22_discard_current",
            "ten candidates in frame 4 in entries 0 to 9, frame 5 first sent with tlast on beat 40, then a candidate"
            " in frame 8 at bin 292, 3 bins off the projection of the one at bin 290 in entry 9 (a duplicate),"
            " stimulus ends before they are due",
            tones,
            10,
            22,
            short,
            malformed=[(5, junk_frame(221, "early", last_beat=40))],
            trim=False,
            check=combined(
                counters_equal(malformed=1, cand_posted=10, cand_duplicate=1, cand_dropped=0, searches_done=0),
                sole_duplicate(9, 4, 292),
                fault_changes_counters("entry 9 keeping its current frame flag", kept_entry=9),
            ),
        )
    )

    # A candidate of a discarded frame leaves entry 11 as well. Eleven tones
    # fill entries 0 to 10 in frame 4, and frame 5 is first sent cut short at
    # beat 40 with the good frame's bins, so both attempts post bin 35.
    tones = [Burst(3, 20.0 + 30 * n, (), amplitude=100, duration=2) for n in range(11)]
    tones.append(Burst(4, 35.0, (), amplitude=100, duration=2))
    resent = render(tones, 6, 2.0, 23)[5]
    cases.append(
        Case(
            "c23_discard_resend",
            "eleven candidates in frame 4 in entries 0 to 10, frame 5 first sent with tlast on beat 40 and the good"
            " frame's bins up to it, so that a candidate at bin 35 is posted into entry 11 and discarded, then"
            " posted again by the good frame 5, stimulus ends before they are due",
            tones,
            10,
            23,
            short,
            malformed=[(5, replace(resent, kind="early", last_beat=40))],
            trim=False,
            check=combined(
                counters_equal(malformed=1, cand_posted=13, cand_duplicate=0, cand_dropped=0, searches_done=0),
                posted_again(5, 35),
                fault_changes_counters("entry 11 keeping a discarded candidate", closed_entry=11),
            ),
        )
    )

    # A taken winner stays a duplicate source without a gap (specification,
    # sections 5 and 7.5). The first burst after reset crosses again at bin 31
    # in the frame after its search window, and a pause of malformed frames
    # before that frame, found by simulation of the RTL at four lanes, brings
    # the crossing's judgement to the cycle after the tracker takes the winner.
    # The burst table's current bins start at 0, so only the queue's winner
    # and the new burst's bin can make the crossing a duplicate.
    burst = Burst(1, 36.5, payload_bits(2401), amplitude=110, drift=hertz(-12 * STEP))
    last = burst.start + TAKEN_DUE_DELAY + 1
    pause = [
        Frame(bins=[(0, 0)] * BINS, kind="early", last_beat=TAKEN_CUT_BEAT),
        Frame(bins=[(0, 0)] * BINS, kind="missing", trailing=TAKEN_TRAILING),
    ]
    pause_beats = sum(frame.beats for frame in pause)
    cases.append(
        Case(
            "c24_taken_winner",
            f"burst from bin 36.5 drifting -12/64 bin a frame, whose one search ends on frame {last}, then a frame cut"
            f" at beat {TAKEN_CUT_BEAT} and one without tlast ({pause_beats} beats in all), so that its crossing at"
            f" bin 31 in frame {last + 1} is judged in the cycle after the tracker takes its winner (a duplicate)",
            [burst],
            80,
            24,
            Registers(search=0x100 | TAKEN_DUE_DELAY, payload=4, combine=0),
            noise=0.0,
            malformed=[(last + 1, frame) for frame in pause],
            back_to_back=True,
            check=combined(
                found_all(["burst"]),
                counters_equal(
                    malformed=2, cand_posted=1, cand_dropped=0, searches_done=1, burst_allocated=1, message_count=1
                ),
                crossing_after_pause(0, 31, pause_beats),
                taken_winner_needed(0, 31),
            ),
        )
    )
    return cases


# Case c24_taken_winner: DUE_DELAY, and the pause after the search window's
# last frame, a frame with tlast on beat TAKEN_CUT_BEAT and a frame without
# tlast followed by TAKEN_TRAILING beats. Found by simulation of the RTL: a
# pause of one frame without tlast moves bin 31's judgement by four cycles a
# beat and misses the cycle after the handshake by one, while after a frame
# cut short the judgement no longer follows the beat count alone and meets it.
# Backpressure on the input would move it again, so the case is sent back to
# back.
TAKEN_DUE_DELAY = 30
TAKEN_CUT_BEAT = 1
TAKEN_TRAILING = 242


def crossing_after_pause(index, bin_index, pause_beats):
    """Burst index is allocated once, from its first candidate, whose one search ends on frame N. Malformed frames
    of pause_beats beats lie between frames N and N + 1, and the burst's crossing at bin_index in frame N + 1 is a
    duplicate both of the winner (its queue allowance) and of the burst (2 bins of its k_h(31))."""

    def check(case, result):
        source = case.bursts[index]
        found = bursts_of(result, source)
        if len(found) != 1 or len(result.bursts) != 1:
            return [f"burst {index}: {len(found)} of {len(result.bursts)} allocated bursts on its path"]
        burst = found[0]
        candidate = burst.candidate
        problems = []
        if candidate is not result.candidates[0] or candidate.crossing != source.start + 1:
            problems.append(f"burst {index} is allocated from a candidate of frame {candidate.crossing}")
        if len(candidate.history) != 1 or candidate.history[0][1] != burst.last:
            problems.append(f"burst {index}: searches {candidate.history}, expected one ending on frame {burst.last}")
        number = burst.last + 1
        items = stimulus(case)
        good = [n for n, item in enumerate(items) if item.kind == "good"]
        between = items[good[burst.last] + 1 : good[number]]
        if any(item.kind == "good" for item in between) or sum(item.beats for item in between) != pause_beats:
            problems.append(f"frames {burst.last} and {number} are not {pause_beats} malformed beats apart")
        if not any(entry[1] == number and entry[2] == bin_index for entry in result.duplicates):
            problems.append(f"no duplicate at bin {bin_index} in frame {number}")
        if abs(bin_index - projected_bin(candidate, number)) > duplicate_allowance(number, candidate.crossing):
            problems.append(f"bin {bin_index} in frame {number} lies outside the winner's allowance")
        if abs(bin_index - path_bin(burst.start_bin, burst.drift, WINDOW - 1)) > 2:
            problems.append(f"bin {bin_index} in frame {number} lies more than 2 bins from the burst's k_h(31)")
        if bin_index <= 2:
            problems.append(f"bin {bin_index} lies within 2 bins of the current bins' reset value 0")
        return problems

    return check


class TakenWinnerGap(Simulation):
    """The block with a gap after the tracker takes a winner: the candidate judged in that cycle, at the frame and
    bin in gap_crossing, sees neither the winner of candidate taken in the queue nor its burst's bin, which still
    reads as the entry's previous one, 0 after reset."""

    gap_crossing = None
    taken = 0

    def is_duplicate(self, k, number):
        if (number, k) != self.gap_crossing or len(self.candidates) <= self.taken:
            return super().is_duplicate(k, number)
        winner = self.candidates[self.taken]
        queue = self.queue
        saved = [(burst, burst.current_bin) for burst in self.bursts if burst.candidate is winner]
        self.queue = [candidate for candidate in queue if candidate is not winner]
        for burst, _ in saved:
            burst.current_bin = 0
        found = super().is_duplicate(k, number)
        self.queue = queue
        for burst, value in saved:
            burst.current_bin = value
        return found


def taken_winner_needed(index, bin_index):
    """With the gap of TakenWinnerGap at bin_index in the frame after burst index's window, the crossing is posted
    and searched, and a second burst is allocated from it."""

    def check(case, result):
        found = bursts_of(result, case.bursts[index])
        if not found:
            return [f"burst {index} not allocated"]
        items = stimulus(case)
        plain = Simulation(items, case.registers, Timing(lanes=4)).run().counters
        faulty = TakenWinnerGap(items, case.registers, Timing(lanes=4))
        faulty.gap_crossing = (found[0].last + 1, bin_index)
        faulty.taken = result.candidates.index(found[0].candidate)
        gap = faulty.run()
        problems = []
        for name, step in (("cand_posted", 1), ("cand_duplicate", -1), ("searches_done", 1), ("burst_allocated", 1)):
            if gap.counters[name] != plain[name] + step:
                problems.append(f"with the gap, {name} is {gap.counters[name]} against {plain[name]}")
        if not any(c.crossing == found[0].last + 1 and c.bin == bin_index for c in gap.candidates):
            problems.append(f"with the gap, bin {bin_index} in frame {found[0].last + 1} is not posted")
        second = [burst for burst in gap.bursts if burst.candidate.crossing == found[0].last + 1]
        if len(gap.bursts) != 2 or len(second) != 1:
            problems.append(f"with the gap, {len(gap.bursts)} bursts are allocated, {len(second)} from the crossing")
        return problems

    return check


def last_frame_duplicate(index):
    """A candidate of burst index's last payload frame lies within 2 bins of its last bin and is a duplicate."""

    def check(case, result):
        found = bursts_of(result, case.bursts[index])
        if not found or found[0].completion is None:
            return [f"burst {index} does not complete"]
        last = found[0].completion
        near = round(case.bursts[index].frequency)
        if not any(entry[1] == last and abs(entry[2] - near) <= 2 for entry in result.duplicates):
            return [f"no duplicate near bin {near} in frame {last}"]
        return []

    return check


def searches_ending(frame, count):
    """At least count searches have windows that end on frame."""

    def check(case, result):
        ending = [entry for entry in result.search_log if entry[3] == frame]
        return [] if len(ending) >= count else [f"{len(ending)} searches end on frame {frame}"]

    return check


def winner_off_centre(index, offset):
    """The winner's bin at the reference frame lies offset bins from the bin nearest the burst there."""

    def check(case, result):
        burst = case.bursts[index]
        found = bursts_of(result, burst)
        if not found:
            return [f"burst {index} not allocated"]
        reference = burst.frequency + burst.drift * (WINDOW - 1)
        distance = abs(path_bin(found[0].start_bin, found[0].drift, WINDOW - 1) - math.floor(reference + 0.5))
        return [] if distance == offset else [f"winner {distance} bins from the burst at the reference frame"]

    return check


def corrected_path(index):
    """The path correction moves burst index's path by at least half a bin."""

    def check(case, result):
        found = bursts_of(result, case.bursts[index])
        if not found:
            return [f"burst {index} not allocated"]
        correction = getattr(found[0], "correction", 0)
        return [] if abs(correction) >= 4 else [f"correction {correction} below half a bin"]

    return check


def path_kept(index, limit):
    """The path correction of burst index stays within limit eighths of a bin."""

    def check(case, result):
        found = bursts_of(result, case.bursts[index])
        if not found:
            return [f"burst {index} not allocated"]
        correction = getattr(found[0], "correction", 0)
        return [] if abs(correction) <= limit else [f"correction {correction}"]

    return check


SWEEP_BURSTS = 8


def active_at_completion(index, count):
    """At least count other bursts are active when burst index completes."""

    def check(case, result):
        found = bursts_of(result, case.bursts[index])
        if not found or found[0].completion is None:
            return [f"burst {index} does not complete"]
        last = found[0].completion
        active = [b for b in result.bursts if b is not found[0] and b.last < last and (b.completion or 1 << 20) > last]
        return [] if len(active) >= count else [f"{len(active)} bursts active at the completion of burst {index}"]

    return check


MANY_BURSTS = 44
MANY_THRESHOLD = 150000

# Frames after the last preamble, which hold later crossings of the last bursts
MANY_EXTRA = 8


def entries_active(count):
    """Every allocated burst keeps its entry, so the last one takes entry count - 1."""

    def check(case, result):
        entries = sorted(burst.entry for burst in result.bursts if burst.active)
        return [] if entries == list(range(count)) else [f"active entries {entries}"]

    return check


def weakest_winner_within(fraction):
    """CORR_THRESHOLD lies below the weakest winner by less than the given fraction of it."""

    def check(case, result):
        weakest = min(candidate.best.mag for candidate in result.candidates)
        threshold = case.registers.correlation_threshold
        if not threshold <= weakest < threshold * (1 + fraction):
            return [f"weakest winner {weakest} against CORR_THRESHOLD {threshold}"]
        return []

    return check


class StuckBin(Simulation):
    """The block with the current bin of one burst entry stuck at 0."""

    stuck_entry = None

    def is_duplicate(self, k, number):
        saved = [(burst, burst.current_bin) for burst in self.bursts if burst.entry == self.stuck_entry]
        for burst, _ in saved:
            burst.current_bin = 0
        found = super().is_duplicate(k, number)
        for burst, value in saved:
            burst.current_bin = value
        return found


def current_bin_needed(entries):
    """A candidate count changes when the current bin of one of these entries reads as 0."""

    def check(case, result):
        problems = []
        items = stimulus(case)
        plain = Simulation(items, case.registers, Timing(lanes=4)).run()
        for entry in entries:
            simulation = StuckBin(items, case.registers, Timing(lanes=4))
            simulation.stuck_entry = entry
            stuck = simulation.run()
            if stuck.counters == plain.counters:
                problems.append(f"entry {entry}: the counters do not depend on its current bin")
        return problems

    return check


class QueueEntries(Simulation):
    """The block with each queued candidate in the lowest free entry, and four faults to choose: searches taken in
    entry order instead of by last frame and bin, no look-ahead while one entry is searched, one entry whose
    current frame flag a frame change leaves set, so that a later discard removes its candidate, or one entry
    that a discard leaves as it is, so that it keeps the candidate of the discarded frame."""

    entry_order = False
    held_entry = None
    kept_entry = None
    kept = None
    closed_entry = None

    def on_crossing(self, payload):
        count = len(self.queue)
        super().on_crossing(payload)
        if len(self.queue) > count:
            used = {candidate.entry for candidate in self.queue[:-1]}
            self.queue[-1].entry = min(n for n in range(QUEUE_DEPTH) if n not in used)
            if self.queue[-1].entry == self.kept_entry:
                self.kept = self.queue[-1] if payload[0] == self.item_index else None

    def on_item_end(self, index):
        if self.items[index].kind != "good" and self.kept in self.queue:
            if self.running is None or self.running[0] is not self.kept:
                self.queue.remove(self.kept)
        if self.items[index].kind != "good":
            for candidate in self.queue:
                if candidate.item == index and candidate.entry == self.closed_entry:
                    candidate.item = None
        super().on_item_end(index)

    def start_search(self):
        if not self.entry_order:
            super().start_search()
            return
        if self.running is not None:
            return
        ready = [candidate for candidate in self.queue if candidate.last_frame(candidate.done) <= self.newest]
        if not ready:
            return
        candidate = min(ready, key=lambda queued: queued.entry)
        self.running = (candidate, candidate.done, self.now, False)
        self.post(self.now + self.timing.cache_load, "cache_loaded", candidate, priority=3)
        self.post(self.now + self.timing.search_cycles, "search_end", candidate, priority=3)

    def on_cache_loaded(self, candidate):
        if candidate.entry != self.held_entry:
            super().on_cache_loaded(candidate)


def fault_changes_counters(label, **faults):
    """The counters differ from those of the block with the given QueueEntries fault."""

    def check(case, result):
        items = stimulus(case)
        plain = QueueEntries(items, case.registers, Timing(lanes=4)).run()
        faulty = QueueEntries(items, case.registers, Timing(lanes=4))
        for name, value in faults.items():
            setattr(faulty, name, value)
        if faulty.run().counters == plain.counters:
            return [f"the counters do not show {label}"]
        return []

    return check


def order_needed(first_bin, last_frame):
    """The first search whose window ends on last_frame is the one at first_bin."""

    def check(case, result):
        searches = [entry for entry in result.search_log if entry[3] == last_frame]
        if not searches or searches[0][2] != first_bin:
            return [f"the searches ending on frame {last_frame} start at bins {[entry[2] for entry in searches]}"]
        return []

    return check


def edge_bins(tones, index, span, registers):
    """Bins on and just outside the lower edge of the allowance of tone index, span frames after its crossing."""
    frames = render(tones, tones[index].start + 4, 2.0, 15)
    detector = Detector(registers)
    for number, frame in enumerate(frames):
        found, current, updated = detector.scan(number, frame)
        detector.commit(current, updated)
        for k, line in found:
            if k == round(tones[index].frequency):
                queued = Candidate(bin=k, line=line, crossing=number, item=number, due=0, searches=[])
                edge = projected_bin(queued, number + span) - duplicate_allowance(number + span, number)
                return edge, edge - 1
    raise ValueError(f"tone {index} posts no candidate")


def allowance_edge(index, span, bin_index, duplicate):
    """A candidate span frames after queued candidate index lies on the edge of its allowance."""

    def check(case, result):
        queued = result.candidates[index]
        number = queued.crossing + span
        edge = projected_bin(queued, number) - duplicate_allowance(number, queued.crossing)
        wanted = edge if duplicate else edge - 1
        problems = []
        if bin_index != wanted:
            problems.append(f"bin {bin_index} is not at {wanted}, the edge for candidate {index}")
        if duplicate and not any(entry[1] == number and entry[2] == bin_index for entry in result.duplicates):
            problems.append(f"no duplicate at bin {bin_index} in frame {number}")
        posted = any(c.crossing == number and c.bin == bin_index for c in result.candidates)
        if posted == duplicate:
            problems.append(f"bin {bin_index} in frame {number}: posted {posted}")
        if round(case.bursts[index].frequency) != queued.bin:
            problems.append(f"candidate {index} is at bin {queued.bin}, not at tone {index}")
        return problems

    return check


def sole_duplicate(index, span, bin_index):
    """A candidate span frames after queued candidate index is a duplicate of that one alone."""

    def check(case, result):
        number = result.candidates[index].crossing + span
        problems = []
        if not any(entry[1] == number and entry[2] == bin_index for entry in result.duplicates):
            problems.append(f"no duplicate at bin {bin_index} in frame {number}")
        near = [
            n
            for n, queued in enumerate(result.candidates)
            if queued.crossing < number
            and abs(bin_index - projected_bin(queued, number)) <= duplicate_allowance(number, queued.crossing)
        ]
        if near != [index]:
            problems.append(f"bin {bin_index} in frame {number} lies within the allowance of candidates {near}")
        return problems

    return check


def posted_again(number, bin_index):
    """Both attempts at frame number post a candidate at bin_index, outside the allowance of every earlier one."""

    def check(case, result):
        items = stimulus(case)
        problems = []
        kinds = [items[c.item].kind for c in result.candidates if c.crossing == number and c.bin == bin_index]
        if kinds != ["early", "good"]:
            problems.append(f"bin {bin_index} in frame {number} is posted by attempts {kinds}")
        near = [
            n
            for n, queued in enumerate(result.candidates)
            if queued.crossing < number
            and abs(bin_index - projected_bin(queued, number)) <= duplicate_allowance(number, queued.crossing)
        ]
        if near:
            problems.append(f"bin {bin_index} in frame {number} lies within the allowance of candidates {near}")
        return problems

    return check


def start_offsets(expected):
    """Winner start bin against the estimate of its best search."""

    def check(case, result):
        problems = []
        for burst, offset in zip(case.bursts, expected):
            if offset is None:
                continue
            for found in bursts_of(result, burst):
                candidate = found.candidate
                start = candidate.best_last - (WINDOW - 1)
                estimate = window_estimate(candidate.bin, candidate.line, candidate.crossing, start)
                if found.start_bin - estimate != offset:
                    problems.append(f"burst at {burst.frequency}: start bin est {found.start_bin - estimate:+d}")
                if candidate.best.h % 4 != offset + 1:
                    problems.append(f"burst at {burst.frequency}: hypothesis {candidate.best.h}")
                if abs(candidate.bin - round(burst.frequency)) < 1:
                    problems.append(f"burst at {burst.frequency} posted its own candidate")
        return problems

    return check


def separate_copies(first, second):
    """Two copies of one payload complete more than MATCH_WINDOW apart and stay separate messages."""

    def check(case, result):
        early = bursts_of(result, case.bursts[first])
        late = bursts_of(result, case.bursts[second])
        if not early or not late:
            return ["copies not tracked"]
        gap = late[0].completion - early[0].completion
        problems = []
        if gap <= case.registers.match_window:
            problems.append(f"copies complete {gap} frames apart")
        for burst in (case.bursts[first], case.bursts[second]):
            message = message_of(result, burst)
            if message is None or len(message.copies) != 1:
                problems.append(f"burst at {burst.frequency} is not a message of its own")
        return problems

    return check


def ready_before(index, later):
    """The message of burst index is ready before burst later completes."""

    def check(case, result):
        message = message_of(result, case.bursts[index])
        found = bursts_of(result, case.bursts[later])
        if message is None or not found:
            return ["message or burst missing"]
        if message.ready_time >= found[0].completion_time:
            return [f"message at {case.bursts[index].frequency} is ready after the burst at {case.bursts[later].frequency}"]
        return []

    return check


WORKLOAD_LIMIT = 50000


def workload_cycles(case, result):
    problems = []
    for lanes in (4, 6):
        cycles = workload_schedule(case, lanes)[2]
        if cycles >= WORKLOAD_LIMIT:
            problems.append(f"{cycles} cycles at {lanes} lanes")
    return problems


def workload_schedule(case, lanes):
    items = stimulus(case)
    result = Simulation(items, case.registers, Timing(lanes=lanes)).run()
    return case.frames, result.counters["searches_done"], result.last_output - result.first_beat


def workload_overlap(case, result):
    """A search must run while a copy is tracked and another copy is combined."""
    for started, ended, _, _ in result.search_log:
        done = [b for b in result.bursts if b.completion_time is not None]
        combining = [b for b in done if started <= b.completion_time <= ended]
        tracked = [b for b in done if b.allocated_time < started and b.completion_time > ended]
        if combining and tracked:
            return []
    return ["no search overlaps tracking and combining"]


def same_due(case, result):
    allocated = [bursts_of(result, burst) for burst in case.bursts]
    if not all(allocated):
        return ["burst missing"]
    dues = {found[0].candidate.due for found in allocated}
    return [] if len(dues) == 1 else [f"due frames {sorted(dues)}"]


def searches_found(count):
    def check(case, result):
        return [] if len(result.bursts) >= count else [f"{len(result.bursts)} bursts allocated"]

    return check


def noisy_copies(message, errors):
    def check(case, result):
        problems = []
        if len(result.messages) != 1:
            return [f"{len(result.messages)} messages"]
        combined_message = result.messages[0]
        if len(combined_message.copies) != 3:
            problems.append(f"{len(combined_message.copies)} copies combined")
        head = combined_message.head.match
        distances = [bin(copy.match ^ head).count("1") for copy in combined_message.copies]
        if max(distances) != case.registers.match_distance:
            problems.append(f"match distances {distances}")
        bits = hard_bits(message_soft_bits(combined_message))
        flipped = set().union(*errors)
        wrong = [n for n in range(len(message)) if n not in flipped and bits[n] != message[n]]
        if wrong:
            problems.append(f"combined bits wrong at {wrong}")
        return problems

    return check


def full_scale_path(case, result):
    problems = []
    burst = case.bursts[0]
    for number in range(burst.start, burst.end + 1):
        real, imaginary = stimulus_frame(case, number).bins[round(burst.frequency)]
        if min(abs(real), abs(imaginary)) < 127:
            problems.append(f"frame {number}: sample ({real}, {imaginary}) below full scale")
            break
    allocated = bursts_of(result, burst)
    if allocated and allocated[0].mag < 480000:
        problems.append(f"winner magnitude {allocated[0].mag} too small for full scale")
    return problems


def stimulus_frame(case, number):
    return render(case.bursts, number + 1, case.noise, case.seed, case.exponents, case.full_scale)[number]


# ----------------------------------------------------------------------------
# Derived numbers
# ----------------------------------------------------------------------------


def crossing_frame(amplitude, frequency=200.0, phase=0.0, registers=None):
    """Preamble frame in which a noise-free burst first crosses, or None."""
    burst = Burst(2, frequency, (0,) * 32, amplitude=amplitude, phase=phase)
    detector = Detector(registers or Registers())
    for number, frame in enumerate(render([burst], 12, 0.0, 1)):
        found, current, updated = detector.scan(number, frame)
        detector.commit(current, updated)
        if found:
            return number - burst.start
    return None


def crossing_table():
    rows = []
    for label, frequency, phase in (
        ("bin centre, phase 0", 200.0, 0.0),
        ("bin centre, phase 45 degrees", 200.0, 0.7853981633974483),
        ("40 Hz above the centre", 200.4, 0.0),
    ):
        ranges = {}
        for amplitude in range(30, 128):
            frame = crossing_frame(amplitude, frequency, phase)
            key = "after 9" if frame is None else (str(frame) if frame <= 3 else "4 to 9")
            low, high = ranges.get(key, (amplitude, amplitude))
            ranges[key] = (min(low, amplitude), max(high, amplitude))
        rows.append((label, ranges))
    return rows


def aligned_magnitude(amplitude, noise, phase=0.0, full_scale=None):
    burst = Burst(0, 200.0, payload_bits(1), amplitude=amplitude, phase=phase)
    spectrogram = Spectrogram()
    for number, frame in enumerate(render([burst], WINDOW, noise, 5, None, full_scale)):
        spectrogram.store(number, frame)
    result = search(spectrogram, 0, 200)
    return result.mag, result.h


def print_numbers():
    print("Crossing frame against level (|z| in mantissa steps, default DETECT)")
    for label, ranges in crossing_table():
        parts = [f"frame {key}: {low}-{high}" for key, (low, high) in sorted(ranges.items(), key=lambda item: item[1])]
        print(f"  {label:30s} " + ", ".join(parts))
    print("Winner magnitude at the aligned window (bin centre, no drift)")
    for label, amplitude, phase, clip in (
        ("weakest, |z| = 51 at 45 degrees", 51, 0.7853981633974483, None),
        ("strongest on axis, |z| = 127", 127, 0.0, None),
        ("full scale, I = Q = 127", 127.7 * 2 ** 0.5, 0.7853981633974483, (-128, 127)),
    ):
        quiet = aligned_magnitude(amplitude, 0.0, phase, clip)
        noisy = aligned_magnitude(amplitude, 2.0, phase, clip)
        print(f"  {label:30s} noise-free {quiet[0]:7d}  noise 2 {noisy[0]:7d}  (h {quiet[1]})")
    cases = {case.name: case for case in case_list()}
    print("Tracker phase, hard decision errors with the phase held (of L)")
    for name, index, offset in (("c02_single_offset", 0, False), ("c02_single_offset", 1, False), ("c12_late_peak", 0, True)):
        case = cases[name]
        reference = build(case)[1]
        errors = open_loop_errors(case, reference, index, offset)
        held = "8 a0, no loop" if offset else "0, no offset"
        print(f"  {name} burst {index}: phase held at {held}: {errors} of {case.registers.length}")

    workload = cases["c13_workload"]
    build(workload)
    print("Sustained workload (c13), search = 6144 / LANES + 40 cycles")
    for lanes in (4, 6, 8):
        frames, searches, cycles = workload_schedule(workload, lanes)
        serial = frames * 512 + searches * (6144 // lanes + 40)
        print(f"  LANES {lanes}: frames {frames}, searches {searches}, cycles {cycles} (no overlap {serial})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def build(case):
    items = stimulus(case)
    reference, results = simulate(case, items)
    if case.trim and reference.messages:
        needed = max(m.ready_frame for m in reference.messages) + 1
        if needed < case.frames:
            case.frames = needed
            items = stimulus(case)
            reference, results = simulate(case, items)
    problems, unchecked = compare(case, reference, results)
    order_free = case.any_order
    problems += payload_errors(case, reference)
    if case.check is not None:
        problems += case.check(case, reference)
    return items, reference, results, problems, unchecked, order_free


SWEEP_HEAD = """\
..
   ----------------------------------------------------------------------------
   path_sweep.rst : tracker decision losses, written by gen_cases.py
   ----------------------------------------------------------------------------

==========================
Tracker path sweep
==========================

This file is written by scripts/gen_cases.py from model/path_sweep.py and must
not be edited by hand. Each burst has \\|z\\| = {amplitude:g}, L = {length} and a random
position within bin {centre}, and drifts by a random whole step plus or minus the
drift error. It is searched and tracked by the reference model. The winner
offset is the distance from the winner's bin at the reference frame to the bin
nearest the burst there. A burst with more than three quarters of its decisions
wrong has its phase loop settled half a turn off. It is counted as inverted, and
its decisions are not counted as lost.

"""


def sweep_lines(table):
    lines = []
    titles = ("Noise", "Offset", "Drift error", "Bursts", "Decisions lost", "Inverted")
    rows = [titles]
    for (noise, offset, error), (count, lost, inverted) in sorted(table.items()):
        rows.append((f"{noise:g}", str(offset), f"{error:g} step", str(count), str(lost), str(inverted)))
    widths = [max(len(row[n]) for row in rows) for n in range(len(titles))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines.append("The table gives the sweep by noise level (sigma per part), winner offset and drift error.")
    lines += ["", ".. table:: Decisions lost", "", rule]
    for n, row in enumerate(rows):
        lines.append(("   " + "  ".join(f"{value:<{width}}" for value, width in zip(row, widths))).rstrip())
        if n == 0:
            lines.append(rule)
    lines += [rule, ""]
    summary = path_sweep.per_burst(table)
    lines.append("Decisions lost per burst that is not inverted, over every drift error:")
    lines += [""]
    for (noise, offset), value in sorted(summary.items()):
        lines.append(f"* noise {noise:g}, winner offset {offset}: {value:.3f}")
    lines.append("")
    return lines


def sweep_problems(table):
    """A burst one bin off its centre loses more decisions than a centred one at the same noise level."""
    summary = path_sweep.per_burst(table)
    problems = []
    for noise in path_sweep.NOISE_LEVELS:
        centred = summary.get((noise, 0), 0.0)
        off = summary.get((noise, 1), 0.0)
        if off > centred:
            problems.append(f"noise {noise:g}: {off:.3f} decisions lost per burst one bin off, {centred:.3f} centred")
    return problems


def write_sweep(dry_run):
    table = path_sweep.sweep()
    lines = SWEEP_HEAD.format(amplitude=path_sweep.AMPLITUDE, length=path_sweep.LENGTH, centre=path_sweep.CENTRE)
    text = lines + "\n".join(sweep_lines(table))
    if not dry_run:
        with open(os.path.join(CASES, "path_sweep.rst"), "w") as handle:
            handle.write(text)
    for line in sweep_lines(table)[-len(path_sweep.NOISE_LEVELS) * 2 - 1 :]:
        print(line)
    return sweep_problems(table)


def main():
    parser = argparse.ArgumentParser(description="Writes tests/cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--dry-run", action="store_true", help="check the cases without writing")
    parser.add_argument("--numbers", action="store_true", help="print the derived numbers only")
    arguments = parser.parse_args()
    if arguments.numbers:
        print_numbers()
        return 0

    os.makedirs(CASES, exist_ok=True)
    rows = []
    failed = False
    for case in case_list():
        if arguments.names and case.name not in arguments.names:
            continue
        items, reference, results, problems, unchecked, order_free = build(case)
        if problems:
            failed = True
            for problem in problems:
                print(f"{case.name}: {problem}")
        stim_count = sum(frame.beats for frame in items)
        expect_count = sum(len(m.beats) for m in reference.messages)
        if not arguments.dry_run:
            stim_count, expect_count = write_case(case, items, reference, unchecked, order_free)
        rows.append(
            (case.name, case.frames, stim_count, expect_count, len(reference.messages), settings(case), case.summary)
        )
        flags = ",".join(sorted(unchecked)) or "none"
        print(
            f"{case.name:22s} frames {case.frames:3d}  beats {stim_count:5d}  expect {expect_count:3d}"
            f"  messages {len(reference.messages)}  unchecked {flags}"
        )
    if not arguments.dry_run and not arguments.names:
        write_readme(rows)
    if not arguments.names or "path_sweep" in arguments.names:
        for problem in write_sweep(arguments.dry_run):
            failed = True
            print(f"path_sweep: {problem}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
