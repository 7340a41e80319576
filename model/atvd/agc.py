"""Sync-tip AGC with back-porch clamp."""

from .arith import clip, usat


class Agc:

    def __init__(self):
        self.gain = 1024
        self.clamp = 960
        self.tip = 4095
        self.bp_sum = 0
        self.bp_count = 0
        self.position = 4095
        self.enable = False
        self.gain_register = 1024
        self.gain_shift = 3
        self.clamp_shift = 2
        self.clamp_register = 960

    def step(self, v, hedge_known, vquiet):
        p = (v * self.gain) >> 10
        y = usat(self.clamp - p, 12)

        if hedge_known:
            if self.enable and vquiet and self.bp_count == 64:
                level = self.bp_sum >> 6
                self.gain = clip(self.gain + ((896 - (level - self.tip)) >> self.gain_shift), 64, 4095)
                self.clamp = clip(self.clamp + ((960 - level) >> self.clamp_shift), -32768, 32767)
            self.tip = y
            self.bp_sum = 0
            self.bp_count = 0
            self.position = 2
        else:
            self.tip = min(self.tip, y)
            self.position = min(self.position + 1, 4095)
            if 140 <= self.position <= 203:
                self.bp_sum += y
                self.bp_count += 1

        return y
