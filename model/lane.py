from collections import deque

from numeric import saturate, wrap
from precoder import PRECODER_TAPS

TRAINING_LEVEL = 896
FRAME_LENGTH = 256
PERIOD = 4096
LOCK_MATCHES = 64
UPDATE_DELAY = 8
LANE_CTRL_RESET = 0x440


def training_bit(state):
    bit = ((state >> 11) ^ (state >> 5) ^ (state >> 3) ^ state) & 1
    if state & 0x7FF == 0:
        bit ^= 1
    return bit


def next_state(state, bit):
    return ((state << 1) | bit) & 0xFFF


def training_sequence(state, length):
    bits = []
    for _ in range(length):
        bit = training_bit(state)
        state = next_state(state, bit)
        bits.append(bit)
    return bits, state


def reliability_class(error):
    magnitude = abs(error)
    if magnitude < 32:
        return 3
    if magnitude < 64:
        return 2
    if magnitude < 96:
        return 1
    return 0


def lane_ctrl(ffe_adapt=False, dfe_adapt=False, mu_ffe=4, mu_dfe=4):
    return int(ffe_adapt) | int(dfe_adapt) << 1 | mu_ffe << 4 | mu_dfe << 8


class Symbol:
    __slots__ = ("soft", "cls", "frame_flag", "data", "y", "error", "position",
                 "locked", "marker", "frozen")

    def word(self):
        return (self.data << 15 | self.frame_flag << 14 | self.cls << 12
                | (self.soft & 0xFFF))

    def level(self):
        return 2 * (self.soft >> 8) + 1


class Lane:
    def __init__(self, ctrl=LANE_CTRL_RESET, ffe_taps=None, taps_count=PRECODER_TAPS,
                 update_delay=UPDATE_DELAY):
        self.taps_count = taps_count
        self.ffe_adapt = bool(ctrl & 1)
        self.dfe_adapt = bool(ctrl >> 1 & 1)
        self.mu_ffe = ctrl >> 4 & 7
        self.mu_dfe = ctrl >> 8 & 7
        self.update_delay = update_delay
        if ffe_taps is None:
            ffe_taps = [0, 0, 1024, 0, 0, 0, 0, 0]
        self.ffe_acc = [wrap(tap, 12) << 8 for tap in ffe_taps]
        self.dfe_acc = [0] * (taps_count + 1)
        self.samples = deque([0] * 8, maxlen=8)
        self.pending = deque()
        self.count = 0

        self.running = False
        self.state = 0
        self.loaded = 0
        self.matches = 0
        self.locked = False
        self.position = None
        self.history = deque([1] * taps_count, maxlen=taps_count)
        self.adapting = False
        self.frozen = False
        self.data = False
        self.freeze_target = None
        self.data_target = None

    # commands
    def run(self):
        self.running = True

    def freeze_at(self, frame):
        self.freeze_target = frame

    def data_at(self, frame):
        self.data_target = frame

    def force_data(self):
        self.data = True

    def ffe_taps(self):
        return [acc >> 8 for acc in self.ffe_acc]

    def dfe_taps(self):
        return [acc >> 8 for acc in self.dfe_acc[1:]]

    def step(self, pair):
        n = self.count
        self.count += 1

        # updates of symbol n - 8 land before symbol n
        while self.pending and self.pending[0][0] <= n - self.update_delay:
            _, ffe_step, dfe_step = self.pending.popleft()
            if ffe_step is not None:
                signs, amount = ffe_step
                for k in range(8):
                    self.ffe_acc[k] = saturate(self.ffe_acc[k] - signs[k] * amount, 20)
            if dfe_step is not None:
                history, amount = dfe_step
                for k in range(1, self.taps_count + 1):
                    self.dfe_acc[k] = saturate(self.dfe_acc[k] + history[k - 1] * amount, 16)

        # samples newest first: x[2n+1], x[2n], x[2n-1], ...
        self.samples.appendleft(wrap(pair[0], 10))
        self.samples.appendleft(wrap(pair[1], 10))
        acc = sum((self.ffe_acc[k] >> 8) * self.samples[k] for k in range(8))
        y = wrap(acc >> 8, 14)

        # position of this symbol
        marker = False
        expected = None
        if self.locked and not self.data:
            expected = training_bit(self.state)
        if self.position is not None:
            self.position = (self.position + 1) % PERIOD
        elif expected is not None and next_state(self.state, expected) == 0xFFF:
            self.position = 0
            marker = True
            self.adapting = True
        frame_start = self.position is not None and self.position % FRAME_LENGTH == 0
        if frame_start:
            frame = self.position // FRAME_LENGTH
            if self.freeze_target == frame and not self.frozen:
                self.frozen = True
                self.freeze_target = None
            if self.data_target == frame and not self.data:
                self.data = True
                self.data_target = None

        symbol = Symbol()
        symbol.y = y
        dfe_step = None
        if self.data:
            soft = wrap(y, 12)
            error = (soft & 0xFF) - 128
        else:
            feedback = sum(14 * (self.dfe_acc[k] >> 8) * self.history[k - 1]
                           for k in range(1, self.taps_count + 1))
            z = wrap(y - feedback, 14)
            decision = 1 if z >= 0 else 0
            bit = expected if expected is not None else decision
            sign = 1 if bit else -1
            error = wrap(z - TRAINING_LEVEL * sign, 14)
            soft = wrap(z, 12)
            if self.dfe_adapt and self.adapting and not self.frozen:
                dfe_step = (list(self.history), error >> self.mu_dfe)
            self.acquire(decision)
            self.history.appendleft(sign)

        ffe_step = None
        if self.ffe_adapt and self.adapting:
            signs = [1 if x >= 0 else -1 for x in self.samples]
            ffe_step = (signs, error >> self.mu_ffe)
        if ffe_step is not None or dfe_step is not None:
            self.pending.append((n, ffe_step, dfe_step))

        symbol.soft = soft
        symbol.error = error
        symbol.cls = reliability_class(error)
        symbol.frame_flag = int(frame_start)
        symbol.data = int(self.data)
        symbol.position = self.position
        symbol.locked = self.locked
        symbol.marker = marker
        symbol.frozen = self.frozen
        return symbol

    def acquire(self, decision):
        if self.locked:
            self.state = next_state(self.state, training_bit(self.state))
            return
        if not self.running:
            return
        if self.loaded < 12:
            self.loaded += 1
        elif decision == training_bit(self.state):
            self.matches += 1
        else:
            self.matches = 0
        self.state = next_state(self.state, decision)
        if self.matches == LOCK_MATCHES:
            self.locked = True
