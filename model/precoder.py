from numeric import wrap

PRECODER_TAPS = 16


def level(symbol):
    return (2 * symbol - 15) * 32


class Precoder:
    def __init__(self, taps_count=PRECODER_TAPS, mixed_apply=False):
        self.taps_count = taps_count
        self.active = [0] * (taps_count + 1)
        self.shadow = [0] * (taps_count + 1)
        self.partial = [0] * (taps_count + 2)
        self.previous = 0
        self.apply_step = None
        self.mixed_apply = mixed_apply

    def write_shadow(self, taps):
        for k in range(1, self.taps_count + 1):
            self.shadow[k] = wrap(taps[k - 1], 8)

    def applying(self):
        return self.apply_step is not None

    def step(self, symbol, mark=False):
        count = self.taps_count
        if mark and self.apply_step is None:
            self.apply_step = 0

        # tap N moves on the marked symbol, tap 1 last
        if self.apply_step is not None:
            if self.mixed_apply:
                self.active[1:] = self.shadow[1:]
                self.apply_step = None
            else:
                tap = count - self.apply_step
                self.active[tap] = self.shadow[tap]
                self.apply_step += 1
                if self.apply_step == count:
                    self.apply_step = None

        total = wrap(self.active[1] * self.previous + self.partial[2], 16)
        output = wrap(level(symbol) - (total >> 6), 10)

        # partial sums of taps 2 to N
        for k in range(2, count + 1):
            self.partial[k] = wrap(self.active[k] * self.previous + self.partial[k + 1], 16)
        self.previous = output
        return output


def direct_form(symbols, taps_of_output, history=()):
    outputs = list(history)
    offset = len(outputs)
    for n, symbol in enumerate(symbols):
        taps = taps_of_output(n)
        total = 0
        for k, tap in enumerate(taps, start=1):
            if offset + n - k >= 0:
                total += wrap(tap, 8) * outputs[offset + n - k]
        outputs.append(wrap(level(symbol) - (total >> 6), 10))
    return outputs[offset:]


def direct_precode(symbols, tap_sets, marks, taps_count=PRECODER_TAPS):
    # output n uses the last set whose mark m has m + N - 1 <= n, zeros before
    starts = [mark + taps_count - 1 for mark in marks]

    def taps_of_output(n):
        taps = [0] * taps_count
        for start, tap_set in zip(starts, tap_sets):
            if n >= start:
                taps = tap_set
        return taps

    return direct_form(symbols, taps_of_output)
