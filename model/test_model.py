# -----------------------------------------------------------------------------
# test_model.py : unit tests of the reference model arithmetic
# -----------------------------------------------------------------------------

import importlib.util
import os

import pytest

import burst_rx_model as model
from burst_rx_model import (
    BINS,
    COSINE,
    SINE,
    Detector,
    Frame,
    Registers,
    Simulation,
    Spectrogram,
    Timing,
    half_octaves,
    hypothesis,
    line_shift,
    magnitude,
    phase_offset,
    product,
    scale_shift,
    search,
    snr_weight,
    track_symbol,
)
from signals import Burst, random_bits, render

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def frame_with(values, exponent=0):
    bins = [(0, 0)] * BINS
    for bin_index, value in values.items():
        bins[bin_index] = value
    return Frame(bins=bins, exponent=exponent)


# ----------------------------------------------------------------------------
# Tables and small functions
# ----------------------------------------------------------------------------


def test_phase_table_matches_generator():
    path = os.path.join(ROOT, "scripts", "phase_table.py")
    spec = importlib.util.spec_from_file_location("phase_table", path)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    assert generator.entries() == list(zip(COSINE, SINE))


def test_phase_table_entries():
    assert (COSINE[0], SINE[0]) == (127, 0)
    assert (COSINE[16], SINE[16]) == (90, 90)
    assert (COSINE[32], SINE[32]) == (0, 127)
    assert (COSINE[64], SINE[64]) == (-127, 0)
    assert (COSINE[96], SINE[96]) == (0, -127)
    assert (COSINE[8], SINE[8]) == (117, 49)


def test_differential_signs():
    expected = [1] * 15 + [0, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 1, 1]
    assert model.SIGNS[1:] == expected


def test_sample_magnitude():
    assert magnitude(-128, -128) == 176
    assert magnitude(100, 0) == 100
    assert magnitude(-40, 80) == 80 + 10 + 5
    assert magnitude(3, -3) == 3


@pytest.mark.parametrize(
    "line, shifts",
    [
        (0, [0, -1, 0, -1, 0, 0, -1, 0]),
        (1, [0, -1, 0, 0, 0, 0, 0, 0]),
        (2, [1, 0, 0, 0, 0, 0, 0, 0]),
        (3, [1, 0, 0, 1, 0, 0, 1, 0]),
    ],
)
def test_line_shift_schedule(line, shifts):
    assert [line_shift(line, t) for t in range(8)] == shifts
    assert [line_shift(line, t) for t in range(64, 72)] == shifts
    assert sum(shifts) == model.LINE_SLOPES[line]


def test_half_octaves():
    assert [half_octaves(x) for x in (0, 1, 2, 3, 4, 5, 6, 7, 8)] == [0, 1, 2, 3, 4, 4, 5, 5, 6]
    assert half_octaves(100) == 13
    assert half_octaves(2560) == 22
    assert half_octaves(4064) == 23


def test_snr_weight_limits():
    assert snr_weight(2560, 100) == 9
    assert snr_weight(0, 0) == 1
    assert snr_weight(10, 4000) == 1
    assert snr_weight(4064, 0) == 15


def test_scale_shift():
    assert scale_shift(0) == 0
    assert scale_shift(4095) == 0
    assert scale_shift(4096) == 1
    assert scale_shift(248031) == 6
    assert scale_shift(500254) == 7


def test_phase_offset():
    # the table rounds to 127 on both sides of each axis, so the lowest r wins
    assert phase_offset(16000, 0) == 0
    assert phase_offset(0, 16000) == 31
    assert phase_offset(-16000, 0) == 63
    assert phase_offset(0, -16000) == 95
    assert phase_offset(0, 0) == 0
    assert phase_offset(16000, 16000) == 16

    # angle 95.7 degrees is r = 34.0, but entry 35 (-19, 126) scores 127900
    # against 127200 for entry 34 (-12, 126), since the entries differ in norm
    assert phase_offset(-1600, 16000) == 35


# ----------------------------------------------------------------------------
# Lane product
# ----------------------------------------------------------------------------


def test_product_by_hand():
    assert product((100, 50, 0), (80, -30, 0), 0) == (3225, 3473)
    assert product((100, 50, 0), (80, -30, 0), 32) == (3473, -3225)


def test_product_alignment():
    # old sample two steps smaller: shifted by 2, -30 >>> 2 is -8
    assert product((100, 50, 3), (80, -30, 1), 0) == ((1600 * 127 + 128) >> 8, (1800 * 127 + 128) >> 8)
    # shift limited to 8
    assert product((100, 50, 20), (80, -30, 0), 0) == ((-50 * 127 + 128) >> 8, (100 * 127 + 128) >> 8)
    assert product((100, 50, 0), (80, -30, 20), 0) == product((0, 0, 0), (80, -30, 0), 0)


def test_product_stays_below_limit():
    corners = [(-128, -128), (127, 127), (-128, 127), (127, -128), (-128, 0), (0, 127)]
    largest = 0
    for new in corners:
        for old in corners:
            for rotation in range(128):
                d_i, d_q = product(new + (0,), old + (0,), rotation)
                largest = max(largest, abs(d_i), abs(d_q))
    assert largest == 16256

    # |p| is at most 128 x 128 x 2, so the cut to 15 bits never saturates
    norm = max((c * c + s * s) ** 0.5 for c, s in zip(COSINE, SINE))
    assert (32768 * norm + 128) / 256 < model.PRODUCT_LIMIT


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------


def test_detector_leaky_sum_and_crossing():
    registers = Registers()
    detector = Detector(registers)
    steady = frame_with({100: (64, 0)})
    results = []
    for t in range(3):
        crossings, current, updated = detector.scan(t, steady)
        detector.commit(current, updated)
        results.append((crossings, [updated[4 * 100 + line] for line in range(4)]))
    assert results[0] == ([], [0, 0, 0, 0])
    assert results[1] == ([], [0, 0, 64, 64])
    assert results[2] == ([(100, 2)], [64, 64, 120, 120])


def test_detector_attack_and_saturation():
    registers = Registers(detect=0x00006063)
    detector = Detector(registers)
    loud = frame_with({10: (127, 127)})
    for t in range(3):
        crossings, current, updated = detector.scan(t, loud)
        detector.commit(current, updated)
    assert updated[4 * 10 + 2] == 255


def test_detector_edge_bins_read_zero():
    detector = Detector(Registers())
    edge = frame_with({0: (100, 0), 511: (100, 0)})
    for t in range(2):
        crossings, current, updated = detector.scan(t, edge)
        detector.commit(current, updated)
    # frame 1: lines 0 and 1 read bin k + 1, lines 2 and 3 bin k
    assert [updated[line] for line in range(4)] == [0, 0, 156, 156]
    assert [updated[4 * 511 + line] for line in range(4)] == [0, 0, 156, 156]


def test_detector_tie_prefers_slowest_line():
    # frame 2 shifts no line, so a tone that starts in frame 1 ties all four
    detector = Detector(Registers())
    frames = [frame_with({}), frame_with({100: (100, 0)}), frame_with({100: (100, 0)})]
    for t, frame in enumerate(frames):
        crossings, current, updated = detector.scan(t, frame)
        detector.commit(current, updated)
    assert [updated[4 * 100 + line] for line in range(4)] == [156] * 4
    assert crossings == [(100, 1)]


def test_detector_tie_order_between_outer_lines():
    # frame 1 shifts lines 0 and 1 to bin k + 1 and lines 2 and 3 to bin k
    detector = Detector(Registers())
    frames = [frame_with({100: (100, 0), 201: (100, 0)}), frame_with({100: (100, 0), 200: (100, 0)})]
    for t, frame in enumerate(frames):
        crossings, current, updated = detector.scan(t, frame)
        detector.commit(current, updated)
    assert crossings == [(100, 2), (200, 1)]

    # a larger sum beats the preferred line
    registers = Registers()
    detector = Detector(registers)
    detector.previous = [0] * BINS
    detector.previous[50] = 100
    detector.sums = [0] * (4 * BINS)
    detector.sums[4 * 50 + 3] = 40
    crossings, current, updated = detector.scan(10, frame_with({50: (100, 0)}))
    assert [updated[4 * 50 + line] for line in range(4)] == [156, 156, 156, 196]
    assert crossings == [(50, 3)]


# ----------------------------------------------------------------------------
# Search and tracker
# ----------------------------------------------------------------------------


def test_hypothesis_grid():
    assert hypothesis(300, 0) == (299, -24)
    assert hypothesis(300, 3) == (302, -24)
    assert hypothesis(300, 4) == (299, -23)
    assert hypothesis(300, 191) == (302, 23)
    assert {hypothesis(0, h)[1] for h in range(192)} == set(range(-24, 24))


def test_start_cache_span():
    # window frames 0 and 1 stay on the start bin, so four bins cover both
    for drift in range(-24, 24):
        assert model.path_bin(7, drift, 0) == 7
        assert model.path_bin(7, drift, 1) == 7
    for estimate in range(-1, 513):
        bins = {hypothesis(estimate, h)[0] for h in range(192)}
        assert bins == set(range(estimate - 1, estimate + 3))
        words = {k // 4 for k in bins if 0 <= k < BINS}
        assert len(words) <= 2


def test_outside_bins_read_zero_with_exponent_zero():
    spectrogram = Spectrogram()
    spectrogram.store(0, frame_with({0: (5, 6), 511: (7, 8)}, exponent=9))
    assert spectrogram.sample(0, -1) == (0, 0, 0)
    assert spectrogram.sample(0, 512) == (0, 0, 0)
    assert spectrogram.sample(0, 0) == (5, 6, 9)
    assert spectrogram.sample(1, 0) == (0, 0, 0)


def clean_burst_frames(bits, bin_index=200, level=100, count=None):
    """Frames with an exact BPSK burst: symbol phases from P, then payload changes."""
    phases = [(model.PREAMBLE >> w) & 1 for w in range(32)]
    for bit in bits:
        phases.append(phases[-1] ^ bit)
    frames = []
    for phase in phases[: count or len(phases)]:
        frames.append(frame_with({bin_index: (-level if phase else level, 0)}))
    return frames


def test_search_exact_burst():
    spectrogram = Spectrogram()
    for number, frame in enumerate(clean_burst_frames([], count=32)):
        spectrogram.store(number, frame)
    result = search(spectrogram, 0, 200)
    assert result.mag == 31 * ((10000 * 127 + 128) >> 8)
    assert (result.start_bin, result.drift) == (200, 0)
    assert (result.acc_i, result.acc_q) == (153791, 0)


def test_tracker_and_message_exact_burst():
    bits = [0, 1, 1, 0] * 8
    frames = clean_burst_frames(bits) + [frame_with({})] * 3
    registers = Registers(payload=4, combine=(1 << 16) | 3)
    result = Simulation(frames, registers, Timing()).run()
    assert len(result.bursts) == 1
    burst = result.bursts[0]
    assert (burst.offset, burst.shift) == (0, 6)
    assert burst.soft == [77 if bit == 0 else -78 for bit in bits]
    assert burst.weight == 15
    header = result.messages[0].beats[0]
    match = sum(bit << n for n, bit in enumerate(bits))
    assert header & 0xFFFFFFFF == match
    assert (header >> 32) & 0x1FF == 200
    assert (header >> 41) & 0x7F == 0
    assert (header >> 48) & 3 == 1
    assert (header >> 50) & 0x3F == 15
    assert (header >> 56) & 0x3F == 4
    first = result.messages[0].beats[1]
    assert first & 0xFF == 127
    assert (first >> 8) & 0xFF == 0x80 + 1


def tracked(drift=0, shift=6, phase=0):
    burst = model.Burst(
        entry=0, last=0, start_bin=0, drift=drift, mag=0, acc_i=0, acc_q=0, offset=0, shift=shift, candidate=None
    )
    burst.phase = phase
    return burst


def test_track_symbol_by_hand():
    # product 10000j: soft bit 0, v = 4961 >>> 6 = 77, phase moves by 38
    assert track_symbol((0, 100, 0), (100, 0, 0), tracked(), 32) == (0, 77, 38)
    assert track_symbol((0, 100, 0), (100, 0, 0), tracked(phase=1020), 32) == (0, 77, 34)

    # product -10000 + 5000j: s = -4961 >>> 6 = -78, u = -38, phase moves by -19
    assert track_symbol((-100, 50, 0), (100, 0, 0), tracked(), 32) == (-78, 38, 1005)

    # phase 8 x 32 turns the derotation by r = 32, a quarter turn
    assert track_symbol((0, 100, 0), (100, 0, 0), tracked(phase=256), 32)[:2] == (77, 0)
    assert track_symbol((0, 100, 0), (100, 0, 0), tracked(phase=252), 32)[:2] == (77, 0)
    assert track_symbol((0, 100, 0), (100, 0, 0), tracked(phase=251), 32)[:2] == (77, 3)
    assert track_symbol((0, 100, 0), (100, 0, 0), tracked(phase=251), 32, loop=False)[2] == 251

    # drift term r = m (2w - 1) with m = -3 and w = 40, -237 mod 128 = 19
    d_i, d_q = product((0, 100, 0), (100, 0, 0), 19 + 4)
    assert track_symbol((0, 100, 0), (100, 0, 0), tracked(drift=-3, phase=32), 40)[:2] == (d_i >> 6, d_q >> 6)


def test_phase_loop_holds_half_step_drift_error():
    bits = random_bits(64, model.random.Random(7))
    burst = Burst(2, 240.3, bits, drift=-10.5 / 64, amplitude=90)
    frames = render([burst], 2 + 32 + 64 + 3, noise=0.0, seed=1)
    registers = Registers(payload=8, combine=(1 << 16) | 3)
    result = Simulation(frames, registers, Timing()).run()
    found = [b for b in result.bursts if b.last == 33]
    assert len(found) == 1
    tracked_burst = found[0]
    assert tracked_burst.drift in (-11, -10)
    assert tuple(1 if s < 0 else 0 for s in tracked_burst.soft) == bits

    # the same burst with the phase held at 8 a0 loses the payload
    spectrogram = Spectrogram()
    for number, frame in enumerate(frames):
        spectrogram.store(number, frame)
    tracked_burst.phase = 8 * tracked_burst.offset
    reference = spectrogram.sample(33, model.path_bin(tracked_burst.start_bin, tracked_burst.drift, 31))
    wrong = 0
    for n, bit in enumerate(bits):
        w = 32 + n
        newer = spectrogram.sample(34 + n, model.path_bin(tracked_burst.start_bin, tracked_burst.drift, w))
        soft, _, _ = track_symbol(newer, reference, tracked_burst, w, loop=False)
        wrong += int((soft < 0) != bool(bit))
        reference = newer
    assert wrong >= 16


# ----------------------------------------------------------------------------
# Writer hold
# ----------------------------------------------------------------------------


def frame_starts(result):
    return [time - 512 for time in result.frame_times]


def test_path_bin_with_correction():
    assert model.path_bin(200, 0, 32, 4) == 201
    assert model.path_bin(200, 0, 32, 3) == 200
    assert model.path_bin(200, 0, 32, -4) == 200
    assert model.path_bin(200, 0, 32, -5) == 199
    assert model.path_bin(200, -24, 95, 0) == 200 + (-2280 + 32) // 64
    assert [model.path_position(1, w, -1) for w in (0, 7, 8, 40)] == [24, 31, 32, 0]


def vote_frame(left, centre, right, bin_index=100):
    return {bin_index - 1: (left, 0), bin_index: (centre, 0), bin_index + 1: (right, 0)}


@pytest.mark.parametrize(
    "magnitudes, votes",
    [
        # a neighbour above the centre wins at any position
        ((10, 50, 60), (1, 1, 1, 1, 1)),
        ((60, 50, 10), (-1, -1, -1, -1, -1)),
        # centre largest: held within a quarter bin on the larger neighbour's side
        ((10, 50, 30), (1, 1, 1, 0, -1)),
        ((30, 50, 10), (1, 0, 0, -1, -1)),
        ((20, 50, 20), (1, 0, 0, 0, -1)),
        # ties with the centre and between the neighbours
        ((50, 50, 50), (1, 0, 0, 0, -1)),
        ((0, 0, 0), (1, 0, 0, 0, -1)),
    ],
)
def test_path_vote_by_hand(magnitudes, votes):
    spectrogram = Spectrogram()
    spectrogram.store(0, frame_with(vote_frame(*magnitudes)))
    positions = (8, 16, 31, 32, 48)
    assert tuple(model.path_vote(spectrogram, 0, 100, position) for position in positions) == votes


def test_path_vote_at_band_edges():
    spectrogram = Spectrogram()
    spectrogram.store(0, frame_with({0: (50, 0), 1: (60, 0), 510: (60, 0), 511: (50, 0)}))
    assert model.path_vote(spectrogram, 0, 0, 32) == 1
    assert model.path_vote(spectrogram, 0, 511, 32) == -1
    assert model.path_vote(spectrogram, 0, -1, 32) == 0
    assert model.path_vote(spectrogram, 0, 512, 32) == 0
    spectrogram.store(1, frame_with({0: (50, 0), 1: (20, 0), 511: (50, 0), 510: (20, 0)}))
    # the missing neighbour outside the band reads zero
    assert model.path_vote(spectrogram, 1, 0, 32) == 0
    assert model.path_vote(spectrogram, 1, 511, 24) == 0
    assert model.path_vote(spectrogram, 1, 511, 32) == -1
    # an unwritten frame gives no step in the centre half of a bin
    assert model.path_vote(spectrogram, 5, 100, 32) == 0


def test_path_correction_moves_onto_nearest_bin():
    # a tone 0.6 bin above the winner's bin, no noise: the path steps onto bin 201
    burst = Burst(0, 200.6, tuple(random_bits(32, __import__("random").Random(4))), amplitude=80)
    spectrogram = Spectrogram()
    for number, frame in enumerate(render([burst], 64, 0.0, 1)):
        spectrogram.store(number, frame)
    acc_i, acc_q = model.correlate(spectrogram, 0, 200, 0)
    winner = model.SearchResult(magnitude(acc_i, acc_q), 1, 200, 0, acc_i, acc_q)
    tracked_burst = model.track_burst(spectrogram, 31, winner, 32)
    bins = [bin_index for _, bin_index in tracked_burst.reads]
    assert bins[0] == 200 and bins[-1] == 201
    assert bins.index(201) <= 4
    assert 4 <= tracked_burst.correction < 12
    assert [int(soft < 0) for soft in tracked_burst.soft] == list(burst.payload)


def test_hold_lets_writer_run_two_frames_ahead_of_last_search():
    frames = clean_burst_frames([0] * 32, bin_index=300) + [frame_with({})] * 3
    registers = Registers(payload=4, search=0x011E, combine=(1 << 16) | 3)
    result = Simulation(frames, registers, Timing(lanes=4)).run()
    started, ended, _, last = result.search_log[0]
    starts = frame_starts(result)
    assert result.frame_times[last + 2] < ended
    assert starts[last + 3] >= ended


def test_hold_waits_for_next_search_of_the_same_candidate():
    frames = clean_burst_frames([0] * 32, bin_index=300) + [frame_with({})] * 5
    registers = Registers(payload=4, search=0x031E, combine=(1 << 16) | 3)
    result = Simulation(frames, registers, Timing(lanes=4)).run()
    first, second = result.search_log[0], result.search_log[1]
    starts = frame_starts(result)
    assert second[3] == first[3] + 1
    assert result.frame_times[first[3] + 1] < first[1]
    assert starts[first[3] + 2] >= second[0]


# ----------------------------------------------------------------------------
# Candidate queue
# ----------------------------------------------------------------------------


def tone_frames(bins, first=1, last=3, count=6):
    frames = []
    for t in range(count):
        values = {k: (100, 0) for k in bins} if first <= t <= last else {}
        frames.append(frame_with(values))
    return frames


def test_queue_full_drops_highest_bins():
    bins = [20 + 27 * n for n in range(18)]
    result = Simulation(tone_frames(bins), Registers(), Timing()).run()
    counters = result.counters
    assert (counters["cand_posted"], counters["cand_dropped"], counters["cand_duplicate"]) == (16, 2, 0)
    assert [c.bin for c in result.candidates] == bins[:16]
    assert all(c.crossing == 2 and c.searches == [1, 2] for c in result.candidates)


def test_duplicate_within_two_bins():
    result = Simulation(tone_frames([100, 102, 105]), Registers(), Timing()).run()
    assert [c.bin for c in result.candidates] == [100, 105]
    assert result.counters["cand_duplicate"] == 1


def queued(bin_index, line, crossing):
    return model.Candidate(bin=bin_index, line=line, crossing=crossing, item=0, due=crossing + 28, searches=[0])


def test_duplicate_projection_along_line():
    simulation = Simulation([frame_with({})], Registers(), Timing())
    simulation.queue = [queued(100, 3, 40)]

    # eight frames later: projected bin 100 + 3, allowance 2 + 4
    assert [k for k in range(90, 115) if simulation.is_duplicate(k, 48)] == list(range(97, 110))

    # same frame: within 2 bins
    assert [k for k in range(90, 115) if simulation.is_duplicate(k, 40)] == list(range(98, 103))

    # one frame later: floor(7 / 8) = 0, allowance 2
    assert [k for k in range(90, 115) if simulation.is_duplicate(k, 41)] == list(range(98, 103))

    # line 0 five frames later: floor(-11 / 8) = -2, allowance 2 + 2
    simulation.queue = [queued(100, 0, 40)]
    assert [k for k in range(80, 115) if simulation.is_duplicate(k, 45)] == list(range(94, 103))


def test_duplicate_span_limits():
    simulation = Simulation([frame_with({})], Registers(), Timing())
    simulation.queue = [queued(300, 2, 10)]
    # d limited to 127: projection floor(131 / 8) = 16, allowance 2 + 63
    far = [k for k in range(0, BINS) if simulation.is_duplicate(k, 10 + 400)]
    assert far == list(range(316 - 65, 316 + 66))
    # d below zero counts as 0
    assert [k for k in range(290, 310) if simulation.is_duplicate(k, 5)] == list(range(298, 303))
    # frame numbers wrap at 16 bits: d = 8, projection 301, allowance 2 + 4
    simulation.queue = [queued(300, 2, 0xFFFC)]
    assert [k for k in range(290, 320) if simulation.is_duplicate(k, 4)] == list(range(295, 308))


def test_duplicate_of_active_burst():
    simulation = Simulation([frame_with({})], Registers(), Timing())
    burst = tracked()
    burst.current_bin = 511
    simulation.bursts = [burst]
    assert [k for k in range(500, 512) if simulation.is_duplicate(k, 3)] == [509, 510, 511]
    burst.active = False
    assert not simulation.is_duplicate(511, 3)


def test_duplicate_of_burst_completed_in_the_same_frame():
    simulation = Simulation([frame_with({})], Registers(), Timing())
    burst = tracked()
    burst.current_bin = 511
    burst.active = False
    burst.completion = 3
    simulation.bursts = [burst]
    assert [k for k in range(500, 512) if simulation.is_duplicate(k, 3)] == [509, 510, 511]
    assert not simulation.is_duplicate(511, 4)
    assert not simulation.is_duplicate(511, 2)


def test_header_bin_follows_the_final_correction():
    head = tracked()
    head.start_bin = 200
    head.soft = [0] * 32
    head.weight = 1
    message = model.Message(index=0, head=head, copies=[head])
    bins = []
    for correction in (0, 3, 4, -4, -5, 8 * 400):
        head.correction = correction
        bins.append((model.message_beats(message, 32)[0] >> 32) & 0x1FF)
    assert bins == [200, 200, 201, 200, 199, (200 + 400) & 511]


def test_malformed_frame_candidates_counted_then_removed():
    tones = {50: (100, 0), 52: (100, 0)}
    missing = frame_with(tones)
    missing.kind = "missing"
    missing.trailing = 2
    frames = [frame_with(tones), missing, frame_with({}), frame_with({})]
    result = Simulation(frames, Registers(search=0x0128), Timing()).run()
    counters = result.counters
    assert (counters["cand_posted"], counters["cand_duplicate"], counters["malformed"]) == (1, 1, 1)
    assert [c.bin for c in result.candidates] == [50]
    assert result.counters["searches_done"] == 0 and counters["frame_count"] == 3

    # the same tones in a good frame are searched
    frames = [frame_with(tones), frame_with(tones)] + [frame_with({})] * 40
    result = Simulation(frames, Registers(search=0x0128), Timing()).run()
    assert result.counters["cand_posted"] == 1 and result.counters["searches_done"] == 1


def test_fully_skipped_candidate_raises_no_event():
    frames = tone_frames([100, 102], first=0, last=3)
    result = Simulation(frames, Registers(search=0x011C), Timing()).run()
    assert result.candidates == []
    assert result.counters["cand_posted"] == result.counters["cand_duplicate"] == 0


# ----------------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------------


def completed_burst(match, completion, soft, weight, start_bin=10):
    burst = model.Burst(
        entry=0,
        last=completion - 32,
        start_bin=start_bin,
        drift=-5,
        mag=0,
        acc_i=0,
        acc_q=0,
        offset=0,
        shift=0,
        candidate=None,
    )
    burst.match = match
    burst.completion = completion
    burst.soft = soft
    burst.weight = weight
    return burst


def test_combiner_matching_and_weights():
    registers = Registers(payload=4, combine=(20 << 16) | 3)
    simulation = Simulation([frame_with({})], registers, Timing())
    first = completed_burst(0x0000000F, 100, [100] * 32, 15, start_bin=70)
    other = completed_burst(0xFFFF0000, 101, [-50] * 32, 4)
    near = completed_burst(0x0000000E, 103, [-60] * 32, 7)
    far = completed_burst(0x000000F0, 104, [10] * 32, 1)
    last = completed_burst(0x0000001F, 110, [-127] * 32, 2)
    ready = []
    simulation.make_ready = lambda message, cause: ready.append(message)
    for burst in (first, other, near, far, last):
        simulation.combine(burst)

    assert len(ready) == 1 and ready[0].copies == [first, near, last]
    assert [m.head for m in simulation.pending] == [first, other, far]

    beats = model.message_beats(ready[0], 32)
    header = beats[0]
    assert header & 0xFFFFFFFF == 0x0000000F
    assert (header >> 32) & 0x1FF == 68
    assert (header >> 41) & 0x7F == 0x7B
    assert (header >> 48) & 3 == 3
    assert (header >> 50) & 0x3F == 24
    total = 15 * 100 + 7 * -60 + 2 * -127
    assert beats[1] & 0xFF == (total + 4) >> 3
    assert len(beats) == 5


def test_combiner_window_and_distance_limits():
    registers = Registers(payload=4, combine=(5 << 16) | 2)
    simulation = Simulation([frame_with({})], registers, Timing())
    head = completed_burst(0, 50, [1] * 32, 1)
    late = completed_burst(0, 56, [1] * 32, 1)
    distant = completed_burst(0x7, 55, [1] * 32, 1)
    inside = completed_burst(0x1, 55, [1] * 32, 1)
    for burst in (head, late, distant, inside):
        simulation.combine(burst)
    assert [len(m.copies) for m in simulation.pending] == [2, 1, 1]
    assert simulation.pending[0].copies == [head, inside]


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def parse_stimulus(beats):
    """Splits input beats into frames by the tlast rules of the stream input."""
    frames = []
    n = 0
    while n < len(beats):
        bins = [(0, 0)] * BINS
        exponent = (beats[n] >> 64) & 31
        for j in range(128):
            if n + j >= len(beats):
                raise ValueError("stimulus ends inside a frame")
            word = beats[n + j]
            for i in range(4):
                field = (word >> (16 * i)) & 0xFFFF
                real = (field & 0xFF) - 256 * ((field >> 7) & 1)
                imaginary = (field >> 8) - 256 * ((field >> 15) & 1)
                bins[4 * j + i] = (real, imaginary)
            if (word >> 69) & 1 and j < 127:
                frames.append(Frame(bins=bins, exponent=exponent, kind="early", last_beat=j))
                n += j + 1
                break
        else:
            if (beats[n + 127] >> 69) & 1:
                frames.append(Frame(bins=bins, exponent=exponent))
                n += 128
            else:
                trailing = 1
                while not (beats[n + 127 + trailing] >> 69) & 1:
                    trailing += 1
                frames.append(Frame(bins=bins, exponent=exponent, kind="missing", trailing=trailing))
                n += 128 + trailing
    return frames


CASE_NAMES = sorted(
    name[: -len(".meta.hex")] for name in os.listdir(os.path.join(ROOT, "tests", "cases")) if name.endswith(".meta.hex")
)


def test_required_cases_present():
    required = ["c01_single_centre", "c02_single_offset", "c03_drift_bin0", "c04_drift_bin511", "c05_combine3"]
    required += ["c06_levels", "c07_full_scale", "c08_malformed", "c09_queue_full", "c10_same_due"]
    required += ["c11_noisy_copies", "c12_late_peak", "c13_workload"]
    assert [name for name in required if name not in CASE_NAMES] == []


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_agree_with_model(name):
    base = os.path.join(ROOT, "tests", "cases", name)
    if not os.path.exists(base + ".meta.hex"):
        pytest.fail("cases not generated; run scripts/gen_cases.py")
    meta = read_hex(base + ".meta.hex")
    stim = read_hex(base + ".stim.hex")
    expect = read_hex(base + ".expect.hex")
    assert len(meta) == 32 and meta[0] == len(stim) and meta[1] == len(expect)

    frames = parse_stimulus(stim)
    assert meta[19] == len(frames)
    registers = Registers(*meta[2:7])
    result = Simulation(frames, registers, Timing()).run()
    words = [(last << 64) | beat for beat, last in model.output_words(result)]
    assert words == expect
    assert meta[7] == len(result.messages)
    names = ["malformed", "cand_posted", "cand_dropped", "cand_duplicate", "searches_done"]
    names += ["winner_rejected", "burst_allocated", "burst_dropped", "message_count", "frame_count"]
    for slot, counter in enumerate(names, start=8):
        if meta[slot] != 0xFFFFFFFF:
            assert meta[slot] == result.counters[counter], counter
