import random

import numpy as np
import pytest

import make_cases
from channel import Channel, Partner, combined_response, precoder_taps, pulse_response, thp
from lane import PERIOD, Lane, lane_ctrl, next_state, training_bit, training_sequence
from precoder import PRECODER_TAPS, Precoder, direct_form, direct_precode, level
from startup import deskew_delays, deskewed, state_before_marker

N = PRECODER_TAPS


@pytest.fixture(scope="module")
def startup():
    return make_cases.startup_case("startup_skew96", [0, 40, 96, 17] * 2, 31)


@pytest.fixture(scope="module")
def tapchange():
    return make_cases.forced_case("tapchange", 3000, 3000, [8, 1500], 41)


def symbol_code(symbol):
    return (symbol.soft >> 8) + 8


# training sequence

def test_sequence_period_and_windows():
    state = 0x5A5
    seen = set()
    for _ in range(PERIOD):
        seen.add(state)
        state = next_state(state, training_bit(state))
    assert state == 0x5A5
    assert len(seen) == PERIOD


def test_marker_once_per_period():
    bits, _ = training_sequence(0x001, 2 * PERIOD)
    state = 0x001
    markers = []
    for index, bit in enumerate(bits):
        state = next_state(state, bit)
        if state == 0xFFF:
            markers.append(index)
    assert len(markers) == 2
    assert markers[1] - markers[0] == PERIOD
    assert bits[markers[0] - 11:markers[0] + 1] == [1] * 12


def test_lock_only_on_the_sequence():
    lane = Lane(lane_ctrl(), [0, 0, 1024, 0, 0, 0, 0, 0])
    lane.run()
    for _ in range(PERIOD):
        lane.step((0, 0))
    assert not lane.locked

    bits, _ = training_sequence(0x3C2, 200)
    lane = Lane(lane_ctrl(), [1024, 0, 0, 0, 0, 0, 0, 0])
    lane.run()
    locked = []
    for bit in bits:
        lane.step((0, 56 if bit else -56))
        locked.append(lane.locked)
    # 12 loads and 64 matches
    assert locked.index(True) == 12 + 64 - 1


# precoder

def random_tap_sets(rng, count):
    return [[rng.randint(-128, 127) for _ in range(N)] for _ in range(count)]


def test_transposed_matches_direct():
    rng = random.Random(5)
    symbols = [rng.randrange(16) for _ in range(400)]
    tap_sets = random_tap_sets(rng, 3)
    marks = [3, 40, 41 + N + 100]
    precoder = Precoder()
    outputs = []
    for n, symbol in enumerate(symbols):
        if n in marks:
            precoder.write_shadow(tap_sets[marks.index(n)])
        outputs.append(precoder.step(symbol, n in marks))
    assert outputs == direct_precode(symbols, tap_sets, marks)


def no_mixing_misses(outputs, symbols, old, new, mark):
    # each output checked alone, on the words actually sent before it
    misses = []
    for n in range(mark - 4, mark + 2 * N):
        taps = old if n < mark + N - 1 else new
        expected = direct_form([symbols[n]], lambda _: taps, history=outputs[:n])[0]
        if outputs[n] != expected:
            misses.append(n)
    return misses


@pytest.mark.parametrize("mixed", [False, True])
def test_tap_apply_never_mixes(mixed):
    rng = random.Random(9)
    symbols = [rng.randrange(16) for _ in range(200)]
    old, new = random_tap_sets(rng, 2)
    precoder = Precoder(mixed_apply=mixed)
    precoder.write_shadow(old)
    outputs = [precoder.step(symbols[0], True)]
    outputs += [precoder.step(symbol) for symbol in symbols[1:60]]
    precoder.write_shadow(new)
    outputs += [precoder.step(symbols[60], True)]
    outputs += [precoder.step(symbol) for symbol in symbols[61:]]
    misses = no_mixing_misses(outputs, symbols, old, new, 60)
    if mixed:
        # a one-edge switch must be caught
        assert misses
    else:
        assert misses == []


def test_tapchange_case_outputs(tapchange):
    for lane in range(8):
        symbols = [int(code) for code in tapchange.tx_codes[:, lane]]
        sets = [tap_set[lane] for tap_set in tapchange.tap_sets]
        words = [tapchange.tx_words[j][lane] for j in range(len(symbols))]
        assert words == direct_precode(symbols, sets, tapchange.marks)
        assert no_mixing_misses(words, symbols, sets[0], sets[1], tapchange.marks[1]) == []


# slicer and link

def test_ffe_matches_convolution(tapchange):
    ffe = tapchange.params["ffe"]
    for lane in (0, 7):
        samples = np.array(tapchange.samples[lane], dtype=np.int64).reshape(-1)
        padded = np.concatenate([np.zeros(6, dtype=np.int64), samples])
        for n in range(len(tapchange.symbols[lane])):
            window = padded[2 * n + 7 - np.arange(8)]
            value = (int(np.dot(window, ffe)) >> 8) & 0x3FFF
            assert tapchange.symbols[lane][n].y == value - (value >> 13 << 14)


def test_modulo_slicer_levels():
    # four unity taps, so y is 16 times the sample and can pass the 12-bit wrap
    for code in range(16):
        for wraps in (-1, 0, 1):
            lane = Lane(lane_ctrl(), [0, 0, 1024, 1024, 1024, 1024, 0, 0])
            lane.force_data()
            sample = (level(code) + 1024 * wraps) // 4
            lane.step((sample, sample))
            lane.step((sample, sample))
            symbol = lane.step((0, 0))
            assert symbol.y == 4 * (level(code) + 1024 * wraps)
            assert symbol.level() == 2 * code - 15
            assert symbol.error == 0 and symbol.cls == 3


def test_thp_link_with_fixed_ffe():
    ffe = make_cases.receiver_ffe()
    rng = np.random.default_rng(3)
    for lane_index in (0, 5):
        response = make_cases.lane_response(lane_index)
        taps = precoder_taps(combined_response(response, make_cases.GAIN, ffe), make_cases.CURSOR)
        symbols = [int(value) for value in rng.integers(0, 16, 3000)]
        words = thp(symbols, taps)
        samples, clipped = Channel(response, make_cases.GAIN, 0, make_cases.NOISE, 17).samples(words, 3000)
        assert clipped == 0
        lane = Lane(lane_ctrl(), ffe)
        lane.force_data()
        received = [lane.step(pair) for pair in samples]
        cursor = make_cases.CURSOR
        assert [symbol_code(s) for s in received[cursor:]] == symbols[:3000 - cursor]
        errors = np.array([s.error for s in received[cursor + N:]])
        assert np.sqrt(np.mean(np.square(errors))) < 20
        assert np.mean([s.cls == 3 for s in received[cursor + N:]]) > 0.9


def test_thp_link_once_trained(startup):
    for lane in range(8):
        first = startup.switch_lines[lane]
        decoded = [symbol_code(s) for s in startup.symbols[lane][first:]]
        sent = [int(value) for value in startup.partner_symbols[lane][:len(decoded)]]
        assert all(s.data for s in startup.symbols[lane][first:])
        assert not startup.symbols[lane][first - 1].data
        assert decoded == sent
        share = sum(s.cls == 3 for s in startup.symbols[lane][first:]) / len(decoded)
        assert share > 0.75


# adaptation

def test_dfe_converges_to_cable():
    # fixed FFE, so the DFE alone must find the post-cursors
    ffe = make_cases.receiver_ffe()
    response = pulse_response(make_cases.RISE, make_cases.DECAY, make_cases.PHASE)
    combined = combined_response(response, make_cases.GAIN, ffe)
    target = [64 * value for value in combined[make_cases.CURSOR + 1:make_cases.CURSOR + 1 + N]]
    partner = Partner(state_before_marker(500))
    marker = partner.marker_index()
    lines = marker + 3000
    samples, _ = Channel(response, make_cases.GAIN, 0, make_cases.NOISE, 23).samples(partner.training(lines), lines)
    lane = Lane(lane_ctrl(dfe_adapt=True, mu_dfe=4), ffe)
    lane.run()
    errors = [lane.step(pair).error for pair in samples]
    taps = lane.dfe_taps()
    assert all(abs(tap - value) <= 1.5 for tap, value in zip(taps, target))
    first = np.sqrt(np.mean(np.square(errors[marker:marker + 256])))
    last = np.sqrt(np.mean(np.square(errors[-256:])))
    assert last < 16 and first > 4 * last


def test_ffe_converges_from_wrong_gain():
    ffe = make_cases.receiver_ffe()
    start = list(ffe)
    start[2] -= 100
    response = pulse_response(make_cases.RISE, make_cases.DECAY, make_cases.PHASE)
    partner = Partner(state_before_marker(500))
    marker = partner.marker_index()
    lines = marker + 6000
    samples, _ = Channel(response, make_cases.GAIN, 0, make_cases.NOISE, 29).samples(partner.training(lines), lines)
    lane = Lane(lane_ctrl(ffe_adapt=True, dfe_adapt=True, mu_ffe=2, mu_dfe=4), start)
    lane.run()
    symbols = [lane.step(pair) for pair in samples]
    cursor = combined_response(response, make_cases.GAIN, lane.ffe_taps())[make_cases.CURSOR]
    assert abs(cursor - 1.0) < 0.02
    assert sum(s.cls == 3 for s in symbols[-512:]) / 512 > 0.9


def test_updates_land_eight_symbols_later():
    response = pulse_response(make_cases.RISE, make_cases.DECAY, make_cases.PHASE)
    partner = Partner(state_before_marker(500))
    marker = partner.marker_index() + make_cases.CURSOR
    lines = marker + 40
    samples, _ = Channel(response, make_cases.GAIN, 0, make_cases.NOISE, 31).samples(partner.training(lines), lines)
    adapting = Lane(lane_ctrl(ffe_adapt=True, dfe_adapt=True), make_cases.receiver_ffe())
    fixed = Lane(lane_ctrl(), make_cases.receiver_ffe())
    adapting.run()
    fixed.run()
    pairs = [(adapting.step(pair), fixed.step(pair)) for pair in samples]
    assert pairs[marker][0].marker
    for n in range(marker + 8):
        assert pairs[n][0].y == pairs[n][1].y and pairs[n][0].soft == pairs[n][1].soft
    first = pairs[marker + 8]
    assert (first[0].y, first[0].soft) != (first[1].y, first[1].soft)


# startup and deskew

def test_deskew_rule():
    assert deskew_delays([100, 140, 196, 117]) == ([96, 56, 0, 79], False)
    assert deskew_delays([4090, 40, 4095, 0]) == ([46, 0, 41, 40], False)
    assert deskew_delays([0, 97, 0, 0]) == ([0, 0, 0, 0], True)


def test_deskew_aligns_pairs(startup):
    for port in range(2):
        lanes = range(4 * port, 4 * port + 4)
        streams = [deskewed(startup.symbols[lane], startup.delays[lane]) for lane in lanes]
        frames = [{j for j, s in enumerate(stream) if s is not None and s.frame_flag} for stream in streams]
        assert frames[0] and all(f == frames[0] for f in frames)
        starts = [next(j for j, s in enumerate(stream) if s is not None and s.data) for stream in streams]
        assert len(set(starts)) == 1
    assert startup.delays == [96, 56, 0, 79] * 2


def test_dfe_taps_frozen_before_switch(startup):
    lane_zero = make_cases.partner_taps(0, make_cases.receiver_ffe())
    for lane in range(8):
        assert startup.dfe[lane] == startup.partner_taps[lane]
        assert abs(startup.dfe[lane][0] - lane_zero[0]) <= 4


def test_start_time_does_not_matter():
    case = make_cases.startup_case("early", [0, 40, 96, 17] * 2, 31, start_line=1)
    late = make_cases.startup_case("late", [0, 40, 96, 17] * 2, 31)
    for lane in range(8):
        assert [s.word() for s in case.symbols[lane]] == [s.word() for s in late.symbols[lane]]
