"""Line-locked loop and cubic Farrow resampler."""

from .arith import clip, usat

STEP_NOM = 1 << 22
ONE = 1 << 22


def farrow(w0, w1, w2, w3, t):
    c1 = w2 - w0
    c2 = 2 * w0 - 5 * w1 + 4 * w2 - w3
    c3 = w3 - w0 + 3 * (w1 - w2)
    u = (c3 * t) >> 12
    u = ((u + c2) * t) >> 12
    u = ((u + c1) * t) >> 12
    return usat(w1 + (u >> 1), 12)


class Resampler:
    """Window, phase accumulator and line loop.

    step() returns the outputs of one input sample as a list of
    (r, lc, t), where t is the interpolation position mu >> 10.
    """

    def __init__(self):
        self.mu = 0
        self.step_size = STEP_NOM
        self.integ = 0
        self.lc = 0
        self.window = [0, 0, 0, 0]
        self.pending = None
        self.pending_due = None
        self.enable = True
        self.kp = 2
        self.ki = 8
        self.residual = 0
        self.last_e = 0
        self.last_edge_lc = 0
        self.edge_seen = False
        self.acquired = False

    def step(self, n, y, hedge, hfrac, n_line):
        window = self.window
        window[0] = window[1]
        window[1] = window[2]
        window[2] = window[3]
        window[3] = y

        if self.pending is not None and self.pending_due == n:
            self._apply(n_line)

        if hedge and self.enable:
            e = ((self.lc + 1) << 10) + hfrac - (self.mu >> 12)
            e = ((e + (n_line << 9)) % (n_line << 10)) - (n_line << 9)
            self.last_e = e
            self.last_edge_lc = self.lc
            self.edge_seen = True
            # The rate error of a line is the phase error less what the last
            # update left of the phase; a jump takes it into the integrator
            # only within a quarter of a line, since a larger one comes from a
            # wrong edge and not from the line rate.
            rate = e - self.residual
            if not self.acquired:
                self.pending = ('jump', e >> 10, self.step_size)
                self.acquired = True
                self.residual = e & 1023
            elif abs(e) >= 8 << 10:
                if abs(rate) <= n_line << 8:
                    factor = ((4096 << min(self.ki, 10)) // n_line) << max(self.ki - 10, 0)
                    self.integ = clip(self.integ + rate * factor, -(1 << 24), (1 << 24) - 1)
                step_size = clip(STEP_NOM + (self.integ >> self.ki), STEP_NOM - (1 << 18), STEP_NOM + (1 << 18))
                self.pending = ('jump', e >> 10, step_size)
                self.residual = e & 1023
            else:
                self.integ = clip(self.integ + e, -(1 << 24), (1 << 24) - 1)
                step_size = clip(STEP_NOM + (self.integ >> self.ki), STEP_NOM - (1 << 18), STEP_NOM + (1 << 18))
                self.pending = ('track', step_size, (e << 12) >> self.kp, e)
            self.pending_due = n + 2

        outputs = []
        w0, w1, w2, w3 = window
        while self.mu < ONE:
            outputs.append((farrow(w0, w1, w2, w3, self.mu >> 10), self.lc, self.mu >> 10))
            self.lc = (self.lc + 1) % n_line
            self.mu += self.step_size
        self.mu -= ONE
        return outputs

    def _apply(self, n_line):
        # The update is relative to the state at the due sample, because lc
        # and mu move on between the edge and the update.
        update = self.pending
        if update[0] == 'jump':
            self.lc = (self.lc - update[1]) % n_line
            self.step_size = update[2]
        else:
            # what the clipped phase step leaves of the error
            self.step_size = update[1]
            mu = clip(self.mu + update[2], 0, (1 << 23) - 1)
            self.residual = update[3] - ((mu - self.mu) >> 12)
            self.mu = mu
        self.pending = None
        self.pending_due = None
