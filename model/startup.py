from lane import FRAME_LENGTH, PERIOD, next_state, training_bit
from numeric import wrap

MAX_DESKEW = 96
LANES_PER_PORT = 4


def state_before_marker(symbols):
    # partner state such that its marker is the given number of symbols ahead
    state = 0xFFF
    for _ in range(PERIOD - symbols - 1):
        state = next_state(state, training_bit(state))
    return state


def deskew_delays(stamps):
    # stamps count valid symbols, modulo 4096
    arrival = [wrap(stamp - stamps[0], 12) for stamp in stamps]
    spread = max(arrival) - min(arrival)
    if spread > MAX_DESKEW:
        return [0] * len(stamps), True
    return [max(arrival) - value for value in arrival], False


def port_delays(markers):
    delays = []
    errors = []
    for port in range(len(markers) // LANES_PER_PORT):
        stamps = [line % PERIOD for line in markers[LANES_PER_PORT * port:LANES_PER_PORT * (port + 1)]]
        port_delay, skew_error = deskew_delays(stamps)
        delays += port_delay
        errors.append(skew_error)
    return delays, errors


def frame_start_line(marker_line, frame):
    return marker_line + FRAME_LENGTH * frame


class Schedule:
    def __init__(self, marker_line, start_line, freeze_frame, data_frame, margin):
        self.marker_line = marker_line
        self.start_line = start_line
        self.freeze_frame = freeze_frame
        self.data_frame = data_frame
        # latest command lines leave the margin before pair A reaches the frame
        self.freeze_line = frame_start_line(marker_line, freeze_frame) - margin
        self.arm_line = frame_start_line(marker_line, data_frame) - margin

    def frozen_line(self, skews):
        return frame_start_line(self.marker_line, self.freeze_frame) + max(skews)

    def switch_line(self, skew):
        return frame_start_line(self.marker_line, self.data_frame) + skew

    def check(self, skews):
        if self.start_line + 12 + 64 >= self.marker_line:
            raise ValueError("no lock before the marker")
        if self.frozen_line(skews) >= self.arm_line:
            raise ValueError("ARM_DATA window is empty")


def deskewed(stream, delay):
    # output slot j carries the symbol of slot j - D
    return [None] * delay + list(stream[:len(stream) - delay])
