"""Nyquist-slope VSB filter, complex in, real out."""

from .arith import sat
from .tables import VSB_HI, VSB_HQ


class VsbFilter:

    def __init__(self):
        self.history_i = [0] * 17
        self.history_q = [0] * 17
        self.position = 0

    def step(self, mi, mq, standard):
        hi = VSB_HI[standard]
        hq = VSB_HQ[standard]
        history_i = self.history_i
        history_q = self.history_q

        # circular history: slot position holds sample n
        self.position = position = (self.position + 1) % 17
        history_i[position] = mi
        history_q[position] = mq

        total = 0
        for k in range(17):
            slot = position - k
            total += hi[k] * history_i[slot] + hq[k] * history_q[slot]
        return sat(total >> 10, 12)
