"""Dense FIR and four recursive long-echo taps on the delay line."""

from .arith import clip, usat

SPAN = 1536


class Equalizer:

    def __init__(self, dense_taps, delay_line):
        self.taps = dense_taps
        self.coefficients = [0] * dense_taps
        self.coefficients[0] = 1024
        self.echo_delay = [1535] * 4
        self.echo_gain = [0] * 4
        self.history = [0] * dense_taps
        self.position = 0
        self.m = 0
        self.delay_line = delay_line
        self.written = [False] * (SPAN // 3)
        self.pack = 0

    def step(self, r):
        taps = self.taps
        history = self.history
        self.position = position = (self.position + 1) % taps
        history[position] = r - 960

        acc = 0
        for k, coefficient in enumerate(self.coefficients):
            if coefficient:
                acc += coefficient * history[position - k]

        m = self.m
        fb = 0
        if m >= SPAN:
            for j in range(4):
                gain = self.echo_gain[j]
                delay = clip(self.echo_delay[j], 8, 1535)
                fb += gain * (self._read(m - delay) - 240)

        luma = usat(((acc - 4 * fb + 2048) >> 12) + 240, 10)

        # three codes a word, written when the third is done
        slot = m % 3
        self.pack |= luma << (10 * slot)
        if slot == 2:
            word = (m % SPAN) // 3
            self.delay_line.write(word, self.pack)
            self.written[word] = True
            self.pack = 0

        self.m = m + 1
        return luma

    def _read(self, index):
        word = (index % SPAN) // 3
        if not self.written[word]:
            raise RuntimeError('delay line word %d read before this reset wrote it' % word)
        return (self.delay_line.read(word) >> (10 * (index % 3))) & 0x3FF
