"""Picture-carrier NCO, complex mixer and carrier loop."""

from .arith import MASK32, sat, wrap
from .tables import COS, SIN


class Mixer:

    def __init__(self):
        self.phase = 0
        self.integ = 0
        self.corr = 0
        self.corr_previous = 0
        self.frequency = 0
        self.kp = 4
        self.ki = 10
        self.enable = False

    def step(self, i, q):
        a = self.phase >> 22
        cosine = COS[a]
        sine = SIN[a]
        mi = sat((i * cosine + q * sine) >> 11, 12)
        mq = sat((q * cosine - i * sine) >> 11, 12)

        if self.enable:
            self.integ = wrap(self.integ + (mq << self.ki))
            corr = wrap(self.integ + (mq << self.kp))
        else:
            self.integ = 0
            corr = 0

        # two-sample loop latency: sample n's correction moves sample n + 2
        self.phase = (self.phase + self.frequency + self.corr_previous) & MASK32
        self.corr_previous = corr
        self.corr = corr
        return mi, mq
