import numpy as np

from lane import next_state, training_bit
from precoder import PRECODER_TAPS, direct_form

TRAINING_WORD = 224
OVERSAMPLE = 64


def pulse_response(rise, decay, phase=0.0, echoes=(), length=24):
    # dac hold of one symbol through two real poles, plus reflections, sampled at T/2
    time = np.arange(length * OVERSAMPLE) / OVERSAMPLE
    first = np.exp(-time / rise)
    second = np.exp(-time / decay)
    hold = np.ones(OVERSAMPLE)
    pulse = np.convolve(np.convolve(hold, first / first.sum()), second / second.sum())
    pulse = pulse[:length * OVERSAMPLE]
    shaped = pulse.copy()
    for delay, amplitude in echoes:
        shift = int(round(delay * OVERSAMPLE))
        shaped[shift:] += amplitude * pulse[:len(pulse) - shift]
    delayed = np.concatenate([np.zeros(int(round(phase * OVERSAMPLE))), shaped])
    return delayed[:length * OVERSAMPLE:OVERSAMPLE // 2]


class Channel:
    # skew in symbols, gain in ADC codes per DAC LSB, noise in codes
    def __init__(self, response, gain, skew=0, noise=0.5, seed=1):
        self.response = np.asarray(response, dtype=float)
        self.gain = gain
        self.skew = skew
        self.noise = noise
        self.seed = seed

    def samples(self, words, pairs):
        # sample 2n + s sees word i through response[2n + s - 2i]
        upsampled = np.zeros(2 * pairs)
        words = np.asarray(words, dtype=float)[:max(0, pairs - self.skew)]
        upsampled[2 * self.skew:2 * self.skew + 2 * len(words):2] = words
        analog = self.gain * np.convolve(upsampled, self.response)[:2 * pairs]
        analog += np.random.default_rng(self.seed).normal(0.0, self.noise, 2 * pairs)
        rounded = np.rint(analog)
        clipped = int(np.count_nonzero((rounded > 511) | (rounded < -512)))
        codes = np.clip(rounded, -512, 511).astype(int)
        return [(int(codes[2 * n]), int(codes[2 * n + 1])) for n in range(pairs)], clipped


class Partner:
    def __init__(self, state, taps_count=PRECODER_TAPS):
        self.start_state = state
        self.taps_count = taps_count

    def training(self, length):
        words = []
        state = self.start_state
        for _ in range(length):
            bit = training_bit(state)
            state = next_state(state, bit)
            words.append(TRAINING_WORD if bit else -TRAINING_WORD)
        return words

    def marker_index(self):
        state = self.start_state
        index = 0
        while True:
            state = next_state(state, training_bit(state))
            if state == 0xFFF:
                return index
            index += 1

    def link(self, length, switch, symbols, taps):
        # the precoder runs over the training words it sent, so the first data words are clean
        words = self.training(switch)
        data = direct_form(symbols[:length - switch], lambda n: taps, history=words)
        return words + data


def thp(symbols, taps):
    return direct_form(symbols, lambda n: taps)


def combined_response(response, gain, ffe_taps, length=24):
    # symbol-spaced response seen at the FFE output, 1.0 = 4 soft LSB per DAC LSB
    combined = np.zeros(length)
    for m in range(length):
        for k, tap in enumerate(ffe_taps):
            index = 2 * m + 1 - k
            if 0 <= index < len(response):
                combined[m] += gain * response[index] * tap / 1024
    return combined


def design_ffe(response, gain, cursor, weight=1e-3):
    # zero the precursors and set the cursor to 1.0, least squares with a small norm penalty
    rows = np.zeros((cursor + 1, 8))
    for m in range(cursor + 1):
        for k in range(8):
            index = 2 * m + 1 - k
            if 0 <= index < len(response):
                rows[m, k] = gain * response[index]
    target = np.zeros(cursor + 1)
    target[cursor] = 1.0
    system = np.vstack([rows * 10, np.sqrt(weight) * np.eye(8)])
    goal = np.concatenate([target * 10, np.zeros(8)])
    taps, *_ = np.linalg.lstsq(system, goal, rcond=None)
    taps = [int(round(tap * 1024)) for tap in taps]

    # trim the cursor tap for unity gain within one code
    main = int(np.argmax(np.abs(taps)))
    best = None
    for trim in range(-8, 9):
        trial = list(taps)
        trial[main] += trim
        error = abs(combined_response(response, gain, trial)[cursor] - 1.0)
        if best is None or error < best[0]:
            best = (error, trial)
    return best[1]


def precoder_taps(combined, cursor, taps_count=PRECODER_TAPS):
    post = combined[cursor + 1:cursor + 1 + taps_count] / combined[cursor]
    return [int(np.clip(round(64 * value), -128, 127)) for value in post]
