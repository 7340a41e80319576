"""Sync slicer, horizontal edge with sub-sample position, vertical sync and field."""

from .tables import RECIP

THR = 512


def edge_fraction(previous, current):
    """Position of the THR crossing between two samples, in 1/1024 sample."""
    num = previous - THR
    d = previous - current
    shift = 12 - d.bit_length()
    dn = d << shift
    nn = num << shift
    r = RECIP[(dn >> 5) & 63]
    return min((nn * r) >> 8, 1023)


class Sync:

    def __init__(self):
        self.gap = 8191
        self.seen = 0
        self.run = 0
        self.fall_gap = 0
        self.vhold = 0
        self.lost = 0
        self.field = 0
        self.fc = 0
        self.line = 0
        self.previous = 0

    def step(self, y, n_line):
        """Returns (hedge, hfrac, sync_lost, vsync) for one sample."""
        self.gap = min(self.gap + 1, 8191)
        below = y < THR
        hedge = self.previous >= THR and below and (not self.seen or self.gap >= n_line - n_line // 8)
        hfrac = 0
        if hedge:
            hfrac = edge_fraction(self.previous, y)
            self.gap = 0
            self.seen = 1
            self.lost = 0
            self.line = min(self.line + 1, 1023)

        sync_lost = bool(self.seen and not self.lost and self.gap == n_line + n_line // 2)
        if sync_lost:
            self.lost = 1

        if below:
            self.run = min(self.run + 1, 4095)
            if self.run == 1:
                self.fall_gap = self.gap
        else:
            self.run = 0

        vsync = self.run == n_line // 4 and self.vhold == 0
        if vsync:
            self.field = 1 if n_line // 4 <= self.fall_gap < 3 * n_line // 4 else 0
            self.fc = (self.fc + 1) % 8
            self.line = 0
            self.vhold = 4 * n_line
        else:
            self.vhold = max(self.vhold - 1, 0)

        self.previous = y
        return hedge, hfrac, sync_lost, vsync
