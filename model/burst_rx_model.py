# -----------------------------------------------------------------------------
# burst_rx_model.py : frame-level reference model of burst_rx
# -----------------------------------------------------------------------------

import heapq
import math
import random
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PREAMBLE = 0xB2D5AAAA
LINE_SLOPES = (-3, -1, 1, 3)
LINE_PREFERENCE = (1, 2, 0, 3)
DRIFTS = 48
BINS = 512
BEATS = 128
QUEUE_DEPTH = 16
BURST_ENTRIES = 64
HYPOTHESES = 192
WINDOW = 32
PRODUCT_LIMIT = 16383
ACCUMULATOR_LIMIT = (1 << 19) - 1
PHASE_TURN = 1024
DUPLICATE_SPAN = 127

COUNTERS = (
    "malformed",
    "cand_posted",
    "cand_dropped",
    "cand_duplicate",
    "searches_done",
    "winner_rejected",
    "burst_allocated",
    "burst_dropped",
    "message_count",
    "frame_count",
)


def phase_table():
    table = []
    for r in range(128):
        cosine = math.floor(127 * math.cos(2 * math.pi * r / 128) + 0.5)
        sine = math.floor(127 * math.sin(2 * math.pi * r / 128) + 0.5)
        table.append((cosine, sine))
    return table


PHASES = phase_table()
COSINE = [entry[0] for entry in PHASES]
SINE = [entry[1] for entry in PHASES]


def differential_sign(w):
    return ((PREAMBLE >> w) ^ (PREAMBLE >> (w - 1))) & 1


SIGNS = [0] + [differential_sign(w) for w in range(1, WINDOW)]

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


def saturate(value, limit):
    return max(-limit, min(limit, value))


def frame_difference(later, earlier):
    difference = (later - earlier) & 0xFFFF
    return difference - 0x10000 if difference & 0x8000 else difference


def msb(value):
    return value.bit_length() - 1


def half_octaves(value):
    if value <= 0:
        return 0
    if value == 1:
        return 1
    top = msb(value)
    return 2 * top + ((value >> (top - 1)) & 1)


def magnitude(real, imaginary):
    larger = max(abs(real), abs(imaginary))
    smaller = min(abs(real), abs(imaginary))
    return larger + (smaller >> 2) + (smaller >> 3)


def line_shift(line, frame):
    slope = LINE_SLOPES[line]
    u = frame % 8
    return (slope * u) // 8 - (slope * (u - 1)) // 8


def path_bin(start_bin, drift, w, correction=0):
    return start_bin + (drift * w + 8 * correction + 32) // 64


def product(new, old, rotation):
    """Aligned differential product new x conj(old), derotated by rotation."""
    new_i, new_q, new_exponent = new
    old_i, old_q, old_exponent = old
    exponent = max(new_exponent, old_exponent)
    new_shift = min(exponent - new_exponent, 8)
    old_shift = min(exponent - old_exponent, 8)
    a_i = new_i >> new_shift
    a_q = new_q >> new_shift
    b_i = old_i >> old_shift
    b_q = old_q >> old_shift

    p_i = a_i * b_i + a_q * b_q
    p_q = a_q * b_i - a_i * b_q

    cosine = COSINE[rotation]
    sine = SINE[rotation]
    d_i = saturate((p_i * cosine + p_q * sine + 128) >> 8, PRODUCT_LIMIT)
    d_q = saturate((p_q * cosine - p_i * sine + 128) >> 8, PRODUCT_LIMIT)
    return d_i, d_q


def track_symbol(newer, reference, burst, w, loop=True):
    """Soft bit, quadrature value and next phase of payload frame w."""
    rotation = (burst.drift * (2 * w - 1) + ((burst.phase + 4) >> 3)) % 128
    d_i, d_q = product(newer, reference, rotation)
    soft = saturate(d_i >> burst.shift, 127)
    quadrature = saturate(d_q >> burst.shift, 127)
    error = quadrature if soft >= 0 else -quadrature
    phase = (burst.phase + (error >> 1)) % PHASE_TURN if loop else burst.phase
    return soft, quadrature, phase


def phase_offset(acc_i, acc_q):
    scaled_i = acc_i >> 4
    scaled_q = acc_q >> 4
    best = None
    best_r = 0
    for r in range(128):
        score = scaled_i * COSINE[r] + scaled_q * SINE[r]
        if best is None or score > best:
            best = score
            best_r = r
    return best_r


def scale_shift(mag):
    if mag <= 0:
        return 0
    return max(0, msb(mag) - 11)


def snr_weight(signal, noise):
    return min(15, max(1, half_octaves(signal) - half_octaves(noise)))


def popcount(value):
    return bin(value).count("1")


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------


@dataclass
class Registers:
    detect: int = 0x00006063
    search: int = 0x0000031C
    corr_threshold: int = 0x00002EE0
    payload: int = 0x00000008
    combine: int = 0x04000003

    @property
    def leak(self):
        return self.detect & 7

    @property
    def energy_shift(self):
        return (self.detect >> 4) & 15

    @property
    def threshold(self):
        return (self.detect >> 8) & 255

    @property
    def due_delay(self):
        return self.search & 63

    @property
    def search_count(self):
        return max(1, (self.search >> 8) & 7)

    @property
    def correlation_threshold(self):
        return self.corr_threshold & 0xFFFFF

    @property
    def length8(self):
        return min(32, max(4, self.payload & 63))

    @property
    def length(self):
        return 8 * self.length8

    @property
    def match_distance(self):
        return self.combine & 31

    @property
    def match_window(self):
        return (self.combine >> 16) & 0xFFF

    def words(self):
        return [self.detect, self.search, self.corr_threshold, self.payload, self.combine]


# ----------------------------------------------------------------------------
# Input frames
# ----------------------------------------------------------------------------


@dataclass
class Frame:
    bins: list
    exponent: int = 0
    kind: str = "good"
    last_beat: int = BEATS - 1
    trailing: int = 0

    @property
    def beats(self):
        if self.kind == "early":
            return self.last_beat + 1
        if self.kind == "missing":
            return BEATS + self.trailing
        return BEATS

    @property
    def detected_bins(self):
        if self.kind == "early":
            return 4 * (self.last_beat + 1)
        return BINS


class Spectrogram:
    def __init__(self):
        self.frames = {}

    def store(self, number, frame):
        self.frames[number] = frame

    def sample(self, number, bin_index):
        frame = self.frames.get(number)
        if frame is None:
            return (0, 0, 0)
        if bin_index < 0 or bin_index >= BINS:
            return (0, 0, 0)
        real, imaginary = frame.bins[bin_index]
        return (real, imaginary, frame.exponent)


# ----------------------------------------------------------------------------
# Burst detector
# ----------------------------------------------------------------------------


def sample_magnitudes(frame, count=BINS):
    return [magnitude(real, imaginary) for real, imaginary in frame.bins[:count]]


class Detector:
    def __init__(self, registers):
        self.registers = registers
        self.previous = None
        self.sums = None

    def scan(self, number, frame, count=BINS):
        leak = self.registers.leak
        energy_shift = self.registers.energy_shift
        threshold = self.registers.threshold
        current = sample_magnitudes(frame, count)
        previous = self.previous
        sums = self.sums
        shifts = [line_shift(line, number) for line in range(4)]
        updated = [0] * (4 * BINS)
        crossings = []

        for k in range(count):
            amplitude = current[k]
            best_line = None
            best_sum = -1
            for line in LINE_PREFERENCE:
                source = k - shifts[line]
                if 0 <= source < BINS:
                    earlier = previous[source] if previous is not None else 0
                    before = sums[4 * source + line] if sums is not None else 0
                else:
                    earlier = 0
                    before = 0
                energy = min(255, (amplitude * earlier) >> energy_shift)
                if energy > before:
                    total = min(255, before + energy)
                else:
                    total = min(255, before - (before >> leak) + energy)
                updated[4 * k + line] = total
                if before < threshold <= total and total > best_sum:
                    best_sum = total
                    best_line = line
            if best_line is not None:
                crossings.append((k, best_line))
        return crossings, current, updated

    def commit(self, current, updated):
        self.previous = current
        self.sums = updated


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------


def window_estimate(bin_index, line, crossing, start):
    offset = crossing - start
    return bin_index - (LINE_SLOPES[line] * offset + 4) // 8


def hypothesis(estimate, h):
    j, i = divmod(h, 4)
    return estimate - 1 + i, j - DRIFTS // 2


def correlate(spectrogram, start, start_bin, drift):
    acc_i = 0
    acc_q = 0
    older = spectrogram.sample(start, start_bin)
    for w in range(1, WINDOW):
        newer = spectrogram.sample(start + w, path_bin(start_bin, drift, w))
        d_i, d_q = product(newer, older, (drift * (2 * w - 1)) % 128)
        if SIGNS[w]:
            d_i = -d_i
            d_q = -d_q
        acc_i += d_i
        acc_q += d_q
        older = newer
    assert abs(acc_i) <= ACCUMULATOR_LIMIT and abs(acc_q) <= ACCUMULATOR_LIMIT
    return acc_i, acc_q


@dataclass
class SearchResult:
    mag: int
    h: int
    start_bin: int
    drift: int
    acc_i: int
    acc_q: int


def search(spectrogram, start, estimate):
    best = None
    for h in range(HYPOTHESES):
        start_bin, drift = hypothesis(estimate, h)
        acc_i, acc_q = correlate(spectrogram, start, start_bin, drift)
        mag = magnitude(acc_i, acc_q)
        if best is None or mag > best.mag:
            best = SearchResult(mag, h, start_bin, drift, acc_i, acc_q)
    return best


# ----------------------------------------------------------------------------
# Timing assumptions
# ----------------------------------------------------------------------------


# Data results never depend on these figures. They only order the events that
# the specification leaves to the implementation: what a posted candidate sees
# in the queue and the burst table, when a winner is allocated, and which of
# several messages that time out together is sent first.
@dataclass
class Timing:
    lanes: int = 6
    pipeline: int = 40
    cache_load: int = 8
    beat_cycles: int = 4
    detector_latency: int = 8
    tracker_latency: int = 6
    output_latency: int = 4
    gaps: list = None
    seed: int = None

    @property
    def search_cycles(self):
        return 6144 // self.lanes + self.pipeline


# ----------------------------------------------------------------------------
# Queue, bursts and messages
# ----------------------------------------------------------------------------


@dataclass
class Candidate:
    bin: int
    line: int
    crossing: int
    item: int
    due: int
    searches: list
    done: int = 0
    best: SearchResult = None
    best_search: int = None
    best_last: int = None
    history: list = field(default_factory=list)

    def last_frame(self, index):
        return self.due + self.searches[index]


@dataclass
class Burst:
    entry: int
    last: int
    start_bin: int
    drift: int
    mag: int
    acc_i: int
    acc_q: int
    offset: int
    shift: int
    candidate: Candidate
    phase: int = 0
    correction: int = 0
    next_frame: int = None
    current_bin: int = 0
    reference: tuple = None
    soft: list = field(default_factory=list)
    quadrature: list = field(default_factory=list)
    match: int = 0
    signal: int = 0
    noise: int = 0
    weight: int = 0
    active: bool = True
    scheduled: bool = False
    completion: int = None
    completion_time: int = None
    allocated_time: int = None
    reads: list = field(default_factory=list)


@dataclass
class Message:
    index: int
    head: Burst
    copies: list
    ready_time: int = None
    ready_frame: int = None
    ready_cause: str = None
    beats: list = None
    sent_time: int = None


def clamp_bin(bin_index):
    return max(0, min(BINS - 1, bin_index))


def duplicate_span(number, crossing):
    return max(0, min(DUPLICATE_SPAN, frame_difference(number, crossing)))


def projected_bin(candidate, number):
    span = duplicate_span(number, candidate.crossing)
    return candidate.bin + (LINE_SLOPES[candidate.line] * span + 4) // 8


def duplicate_source(burst, number):
    """An active burst, or one that completed in frame number."""
    return burst.active or burst.completion == number


def duplicate_allowance(number, crossing):
    return 2 + duplicate_span(number, crossing) // 2


def message_beats(message, length):
    head = message.head
    bin_index = path_bin(head.start_bin, head.drift, WINDOW, head.correction) & 511
    weights = sum(copy.weight for copy in message.copies)
    header = head.match & 0xFFFFFFFF
    header |= bin_index << 32
    header |= (head.drift & 0x7F) << 41
    header |= len(message.copies) << 48
    header |= weights << 50
    header |= (length // 8) << 56
    beats = [header]
    for j in range(length // 8):
        word = 0
        for i in range(8):
            n = 8 * j + i
            total = sum(copy.weight * copy.soft[n] for copy in message.copies)
            soft = saturate((total + 4) >> 3, 127)
            word |= (soft & 0xFF) << (8 * i)
        beats.append(word)
    return beats


# ----------------------------------------------------------------------------
# Tracker
# ----------------------------------------------------------------------------


def new_burst(entry, last, result, candidate=None):
    """Burst table entry of a winner whose window ends in frame last."""
    burst = Burst(
        entry=entry,
        last=last,
        start_bin=result.start_bin,
        drift=result.drift,
        mag=result.mag,
        acc_i=result.acc_i >> 4,
        acc_q=result.acc_q >> 4,
        offset=phase_offset(result.acc_i, result.acc_q),
        shift=scale_shift(result.mag),
        candidate=candidate,
    )
    burst.phase = 8 * burst.offset
    burst.next_frame = last
    burst.current_bin = clamp_bin(path_bin(burst.start_bin, burst.drift, WINDOW - 1))
    return burst


def path_vote(spectrogram, number, bin_index, position):
    """Step of the path correction from the magnitudes around the path's bin.

    position is the path's place within its bin, 0 to 63, 32 at the centre.
    """
    if bin_index < 0 or bin_index >= BINS:
        return 0
    left, centre, right = (
        magnitude(*spectrogram.sample(number, k)[:2]) for k in (bin_index - 1, bin_index, bin_index + 1)
    )
    if right > centre and right > left:
        return 1
    if left > centre and left > right:
        return -1
    lowest = 32 if right > left else 16
    highest = 32 if left > right else 48
    if position < lowest:
        return 1
    if position >= highest:
        return -1
    return 0


def path_position(drift, w, correction):
    return (drift * w + 8 * correction + 32) % 64


def track_frame(burst, spectrogram, number):
    """Reads frame number for a burst: its reference, or one payload symbol."""
    if number == burst.last:
        bin_index = path_bin(burst.start_bin, burst.drift, WINDOW - 1, burst.correction)
        burst.reference = spectrogram.sample(number, bin_index)
    else:
        n = number - burst.last - 1
        w = WINDOW + n
        bin_index = path_bin(burst.start_bin, burst.drift, w, burst.correction)
        newer = spectrogram.sample(number, bin_index)
        soft, quadrature, burst.phase = track_symbol(newer, burst.reference, burst, w)
        burst.soft.append(soft)
        burst.quadrature.append(quadrature)
        if n < 32:
            if soft < 0:
                burst.match |= 1 << n
            burst.signal += abs(soft)
            burst.noise += abs(quadrature)
        burst.reference = newer
    position = path_position(burst.drift, WINDOW - 1 + number - burst.last, burst.correction)
    burst.correction += path_vote(spectrogram, number, bin_index, position)
    burst.reads.append((number, bin_index))
    burst.current_bin = clamp_bin(bin_index)
    burst.next_frame = number + 1


def track_burst(spectrogram, last, result, length):
    """Soft bits of a burst tracked from the winner result of the window ending in last."""
    burst = new_burst(0, last, result)
    for number in range(last, last + length + 1):
        track_frame(burst, spectrogram, number)
    return burst


# ----------------------------------------------------------------------------
# Block simulation
# ----------------------------------------------------------------------------


class TimingError(Exception):
    pass


@dataclass
class Result:
    messages: list
    counters: dict
    candidates: list
    bursts: list
    first_beat: int
    last_output: int
    last_input: int
    frame_times: list
    search_log: list
    unfinished: dict
    settled: dict
    duplicates: list


class Simulation:
    """Runs the frame sequence through the block under one set of timing assumptions."""

    def __init__(self, frames, registers, timing=None, search_cache=None):
        self.items = frames
        self.registers = registers
        self.timing = timing or Timing()
        self.cache = search_cache if search_cache is not None else {}
        self.shuffle = random.Random(self.timing.seed) if self.timing.seed is not None else None
        self.spectrogram = Spectrogram()
        self.counters = {name: 0 for name in COUNTERS}

        self.events = []
        self.sequence = 0
        self.now = 0

        self.item_index = 0
        self.frame_current = 0
        self.newest = -1
        self.completed = 0
        self.slots = [None] * WINDOW
        self.writer_waiting = False
        self.writer_ready_time = 0
        self.frame_times = []
        self.first_beat = None
        self.last_input = 0

        self.queue = []
        self.running = None
        self.search_log = []
        self.candidates = []
        self.duplicates = []

        self.entries = [None] * BURST_ENTRIES
        self.bursts = []

        self.pending = []
        self.message_index = 0
        self.output_queue = []
        self.output_busy = False
        self.messages = []
        self.last_output = None

        self.settled = None
        if "scans" not in self.cache:
            self.cache["scans"] = self.prepare_scans()
        else:
            self.store_frames()
        self.scans = self.cache["scans"]

    # ---- detector pass, independent of timing ------------------------------

    def prepare_scans(self):
        detector = Detector(self.registers)
        scans = []
        number = 0
        for frame in self.items:
            crossings, current, updated = detector.scan(number, frame, frame.detected_bins)
            scans.append((number, crossings))
            if frame.kind == "good":
                detector.commit(current, updated)
                self.spectrogram.store(number, frame)
                number += 1
        return scans

    def store_frames(self):
        number = 0
        for frame in self.items:
            if frame.kind == "good":
                self.spectrogram.store(number, frame)
                number += 1

    # ---- event queue -------------------------------------------------------

    def post(self, time, kind, payload=None, priority=0):
        tie = self.shuffle.random() if (self.shuffle and priority == 5) else 0
        heapq.heappush(self.events, (time, priority, tie, self.sequence, kind, payload))
        self.sequence += 1

    def run(self):
        self.post(self.gap(0), "item_start", 0)
        while self.events:
            time, _, _, _, kind, payload = heapq.heappop(self.events)
            self.now = time
            getattr(self, "on_" + kind)(payload)
            self.check_writer()
        self.finish()
        return Result(
            messages=self.messages,
            counters={name: value & 0xFFFF for name, value in self.counters.items()},
            candidates=self.candidates,
            bursts=self.bursts,
            first_beat=self.first_beat,
            last_output=self.last_output,
            last_input=self.last_input,
            frame_times=self.frame_times,
            search_log=self.search_log,
            unfinished=self.unfinished,
            settled=self.settled,
            duplicates=self.duplicates,
        )

    def gap(self, index):
        gaps = self.timing.gaps
        if gaps is None or index >= len(gaps):
            return 0
        return gaps[index]

    # ---- writer and hold ---------------------------------------------------

    def needed_frame(self):
        """Oldest frame that a search, a queued candidate or a burst still needs."""
        needed = []
        if self.running is not None:
            candidate, index, start, cached = self.running
            window_start = candidate.last_frame(index) - (WINDOW - 1)
            needed.append(window_start + (2 if cached else 0))
        for candidate in self.queue:
            following = candidate.done
            if self.running is not None and self.running[0] is candidate:
                following += 1
            if following < len(candidate.searches):
                needed.append(candidate.last_frame(following) - (WINDOW - 1))
        for burst in self.bursts:
            if burst.active:
                needed.append(burst.next_frame)
        return min(needed) if needed else None

    def check_writer(self):
        if not self.writer_waiting:
            return
        needed = self.needed_frame()
        if needed is not None and self.frame_current - WINDOW >= needed:
            return
        self.writer_waiting = False
        self.start_item(max(self.now, self.writer_ready_time))

    def on_item_start(self, index):
        self.writer_ready_time = self.now
        self.writer_waiting = True

    def start_item(self, time):
        index = self.item_index
        frame = self.items[index]
        number = self.frame_current
        if self.first_beat is None:
            self.first_beat = time
        self.slots[number % WINDOW] = None
        beat_cycles = self.timing.beat_cycles
        for k, line in self.scans[index][1]:
            at = time + beat_cycles * (k // 4) + k % 4 + self.timing.detector_latency
            self.post(at, "crossing", (index, number, k, line), priority=2)
        self.post(time + beat_cycles * frame.beats, "item_end", index, priority=1)

    def on_item_end(self, index):
        frame = self.items[index]
        number = self.frame_current
        self.last_input = self.now
        if frame.kind == "good":
            self.slots[number % WINDOW] = number
            self.newest = number
            self.frame_times.append(self.now)
            self.frame_current += 1
            self.completed += 1
            self.counters["frame_count"] += 1
        else:
            self.counters["malformed"] += 1
            self.queue = [c for c in self.queue if c.item != index]
            self.slots[number % WINDOW] = None

        self.item_index += 1
        if self.item_index < len(self.items):
            self.post(self.now + self.gap(self.item_index), "item_start", self.item_index)

        self.start_search()
        for burst in self.bursts:
            if burst.active and burst.next_frame <= self.newest:
                self.schedule_track(burst)
        self.check_timeouts()

    # ---- candidate queue ---------------------------------------------------

    def on_crossing(self, payload):
        index, number, k, line = payload
        # a discarded frame still counts what it posted before its end
        if self.items[index].kind != "good" and index < self.item_index:
            return
        registers = self.registers
        due = number + registers.due_delay
        searches = []
        for offset in range(registers.search_count):
            start = due + offset - (WINDOW - 1)
            if start < 0 and self.completed < WINDOW:
                continue
            searches.append(offset)
        # fully skipped candidates raise no event, not even a duplicate
        if not searches:
            return

        if self.is_duplicate(k, number):
            self.counters["cand_duplicate"] += 1
            self.duplicates.append((index, number, k))
            return
        if len(self.queue) >= QUEUE_DEPTH:
            self.counters["cand_dropped"] += 1
            return

        candidate = Candidate(bin=k, line=line, crossing=number, item=index, due=due, searches=searches)
        self.counters["cand_posted"] += 1
        self.queue.append(candidate)
        self.candidates.append(candidate)
        self.start_search()

    def is_duplicate(self, k, number):
        for queued in self.queue:
            if abs(k - projected_bin(queued, number)) <= duplicate_allowance(number, queued.crossing):
                return True
        return any(abs(k - burst.current_bin) <= 2 for burst in self.bursts if duplicate_source(burst, number))

    # ---- searches ----------------------------------------------------------

    def start_search(self):
        if self.running is not None:
            return
        ready = []
        for candidate in self.queue:
            last = candidate.last_frame(candidate.done)
            if last <= self.newest:
                ready.append((last, candidate.bin, candidate))
        if not ready:
            return
        last, _, candidate = min(ready, key=lambda entry: (entry[0], entry[1]))
        start = last - (WINDOW - 1)
        self.verify_frames(start, last, "search start")
        self.running = (candidate, candidate.done, self.now, False)
        self.post(self.now + self.timing.cache_load, "cache_loaded", candidate, priority=3)
        self.post(self.now + self.timing.search_cycles, "search_end", candidate, priority=3)

    def on_cache_loaded(self, candidate):
        if self.running is not None and self.running[0] is candidate:
            self.running = (candidate, self.running[1], self.running[2], True)

    def verify_frames(self, first, last, what):
        for number in range(first, last + 1):
            if number < 0:
                continue
            if self.slots[number % WINDOW] != number:
                raise TimingError(f"{what}: frame {number} overwritten at cycle {self.now}")

    def search_result(self, candidate, index):
        last = candidate.last_frame(index)
        start = last - (WINDOW - 1)
        estimate = window_estimate(candidate.bin, candidate.line, candidate.crossing, start)
        key = (start, estimate)
        if key not in self.cache:
            self.cache[key] = search(self.spectrogram, start, estimate)
        return self.cache[key]

    def on_search_end(self, candidate):
        _, index, started, _ = self.running
        last = candidate.last_frame(index)
        self.verify_frames(last - (WINDOW - 1) + 2, last, "search end")
        result = self.search_result(candidate, index)
        offset = candidate.searches[index]
        candidate.history.append((offset, last, result.mag, result.h))
        self.search_log.append((started, self.now, candidate.bin, last))
        if candidate.best is None or result.mag > candidate.best.mag:
            candidate.best = result
            candidate.best_search = offset
            candidate.best_last = last
        self.counters["searches_done"] += 1
        candidate.done += 1
        self.running = None

        if candidate.done == len(candidate.searches):
            self.queue.remove(candidate)
            self.allocate(candidate)
        self.start_search()

    # ---- tracker -----------------------------------------------------------

    def allocate(self, candidate):
        best = candidate.best
        if best.mag < self.registers.correlation_threshold:
            self.counters["winner_rejected"] += 1
            return
        free = [n for n, occupant in enumerate(self.entries) if occupant is None]
        if not free:
            self.counters["burst_dropped"] += 1
            return
        entry = free[0]
        burst = new_burst(entry, candidate.best_last, best, candidate)
        burst.allocated_time = self.now
        self.entries[entry] = burst
        self.bursts.append(burst)
        self.counters["burst_allocated"] += 1
        if burst.next_frame <= self.newest:
            self.schedule_track(burst)

    def schedule_track(self, burst):
        if burst.scheduled:
            return
        burst.scheduled = True
        arrival = self.frame_times[burst.next_frame] + self.timing.tracker_latency
        self.post(max(self.now + 2, arrival), "track", burst, priority=5)

    def on_track(self, burst):
        burst.scheduled = False
        number = burst.next_frame
        if number > self.newest or not burst.active:
            return
        self.verify_frames(number, number, "tracker")
        length = self.registers.length
        track_frame(burst, self.spectrogram, number)

        if len(burst.soft) == length:
            burst.active = False
            burst.completion = number
            burst.completion_time = self.now
            burst.weight = snr_weight(burst.signal, burst.noise)
            self.combine(burst)
        elif burst.next_frame <= self.newest:
            self.schedule_track(burst)
        self.check_timeouts()

    # ---- combiner ----------------------------------------------------------

    def combine(self, burst):
        registers = self.registers
        best = None
        for message in self.pending:
            distance = popcount(burst.match ^ message.head.match)
            if distance > registers.match_distance:
                continue
            if burst.completion - message.head.completion > registers.match_window:
                continue
            if best is None or distance < best[0]:
                best = (distance, message)
        if best is None:
            message = Message(index=self.message_index, head=burst, copies=[burst])
            self.message_index += 1
            self.pending.append(message)
        else:
            message = best[1]
            message.copies.append(burst)
        if len(message.copies) == 3:
            self.make_ready(message, "copies")

    def check_timeouts(self):
        # with no active burst the newest complete frame is the reference
        active = [b.next_frame - 1 for b in self.bursts if b.active]
        processed = min(active) if active else self.newest
        expired = [m for m in self.pending if processed - m.head.completion > self.registers.match_window]
        if self.shuffle:
            self.shuffle.shuffle(expired)
        for message in expired:
            self.make_ready(message, "time-out")

    def make_ready(self, message, cause):
        self.pending.remove(message)
        message.ready_time = self.now
        message.ready_frame = self.newest
        message.ready_cause = cause
        message.beats = message_beats(message, self.registers.length)
        self.output_queue.append(message)
        self.counters["message_count"] += 1
        if not self.output_busy:
            self.send_next()

    def send_next(self):
        if not self.output_queue:
            self.output_busy = False
            return
        message = self.output_queue.pop(0)
        self.output_busy = True
        self.post(self.now + self.timing.output_latency + len(message.beats), "sent", message, priority=4)

    def on_sent(self, message):
        message.sent_time = self.now
        self.last_output = self.now
        self.settled = dict(self.counters)
        self.messages.append(message)
        for copy in message.copies:
            self.entries[copy.entry] = None
        self.send_next()

    def finish(self):
        if self.writer_waiting or self.item_index < len(self.items):
            raise TimingError("writer held at the end of the stimulus")
        self.unfinished = {
            "searches": sum(1 for c in self.queue if c.last_frame(c.done) <= self.newest),
            "active": sum(1 for burst in self.bursts if burst.active),
            "pending": len(self.pending),
        }


# ----------------------------------------------------------------------------
# Convenience
# ----------------------------------------------------------------------------


def run(frames, registers, timing=None, search_cache=None):
    return Simulation(frames, registers, timing, search_cache).run()


def output_words(result):
    words = []
    for message in result.messages:
        for n, beat in enumerate(message.beats):
            words.append((beat, int(n == len(message.beats) - 1)))
    return words
