"""Sync-tip AGC with back-porch clamp."""

from .arith import clip, usat
from .sync import THR

# Averaging windows after the accepted edge, 32 samples each and aligned to
# 32, so that each window is one value of position >> 5. The tip window (64
# to 95) sits between the ringing of both sync edges. The back-porch window
# (192 to 223) starts once an echo of up to about 55 samples has repeated the
# rising edge, and ends 31 samples before the 525 picture starts.
WINDOW_SHIFT = 5
TIP_WINDOW = 2
BACK_PORCH_WINDOW = 6


class Agc:

    def __init__(self):
        self.gain = 1024
        self.clamp = 960
        self.tip_sum = 0
        self.tip_valid = False
        self.level_valid = False
        self.sync_missing = True
        self.bp_sum = 0
        self.bp_count = 0
        self.position = 4095
        self.enable = False
        self.gain_register = 1024
        self.gain_shift = 3
        self.clamp_shift = 2
        self.clamp_register = 960

    def load_gain(self, value):
        self.gain = value
        self.tip_valid = False
        self.level_valid = False

    def load_clamp(self, value):
        self.clamp = value
        self.tip_valid = False
        self.level_valid = False

    def step(self, v, hedge_known, vquiet):
        p = (v * self.gain) >> 10
        difference = self.clamp - p
        y = usat(difference, 12)

        if hedge_known:
            full = self.bp_count == 1 << WINDOW_SHIFT
            if self.enable and vquiet and full and self.level_valid:
                tip = self.tip_sum >> WINDOW_SHIFT
                level = self.bp_sum >> WINDOW_SHIFT
                # the clamp needs no valid tip, so blanking can climb back above THR
                if self.tip_valid:
                    self.gain = clip(self.gain + ((896 - (level - tip)) >> self.gain_shift), 64, 4095)
                self.clamp = clip(self.clamp + ((960 - level) >> self.clamp_shift), -32768, 32767)

            # An edge found while sync was lost, or the first one, can sit
            # anywhere in the line, so its windows are not used.
            self.tip_sum = 0
            self.tip_valid = not self.sync_missing
            self.level_valid = not self.sync_missing
            self.sync_missing = False
            self.bp_sum = 0
            self.bp_count = 0
            self.position = 3
        else:
            window = self.position >> WINDOW_SHIFT
            if window == TIP_WINDOW:
                # Sum the value before the limit of y at 0, because the tip
                # sits only 64 codes above it and clipped noise lifts the mean.
                self.tip_sum += clip(difference, -2048, 4095)
                if y >= THR:
                    self.tip_valid = False
            elif window == BACK_PORCH_WINDOW:
                self.bp_sum += y
                self.bp_count += 1
            self.position = min(self.position + 1, 4095)

        return y
