"""Sound NCO, decimation by 64, FM discriminator, pilot loop and stereo decoder."""

from .arith import MASK32, sat, wrap
from .tables import COS, SIN


class Audio:

    def __init__(self):
        self.sphase = 0
        self.sound_frequency = 0
        self.pilot_frequency = 0
        self.fm_shift = 8
        self.kp = 4
        self.ki = 6
        self.enable = False

        self.sum1_i = 0
        self.sum1_q = 0
        self.count1 = 0
        self.sum2_i = 0
        self.sum2_q = 0
        self.count2 = 0

        self.previous_i = 0
        self.previous_q = 0
        self.pphase = 0
        self.pint = 0
        self.pcorr_previous = 0
        self.sum_f = 0
        self.diff_f = 0
        self.racc = 0
        self.trace = None

    def step(self, mi, mq):
        """Returns (left, right) when a 48 kHz pair is due, else None."""
        a = self.sphase >> 22
        self.sphase = (self.sphase + self.sound_frequency) & MASK32
        cosine = COS[a]
        sine = SIN[a]
        si = sat((mi * cosine + mq * sine) >> 11, 12)
        sq = sat((mq * cosine - mi * sine) >> 11, 12)
        if self.trace is not None:
            self.trace['si'].append(si)
            self.trace['sq'].append(sq)

        # decimation by 8 and 8
        self.sum1_i += si
        self.sum1_q += sq
        self.count1 += 1
        if self.count1 < 8:
            return None
        d1_i = self.sum1_i >> 3
        d1_q = self.sum1_q >> 3
        self.sum1_i = 0
        self.sum1_q = 0
        self.count1 = 0

        self.sum2_i += d1_i
        self.sum2_q += d1_q
        self.count2 += 1
        if self.count2 < 8:
            return None
        d2_i = self.sum2_i >> 3
        d2_q = self.sum2_q >> 3
        self.sum2_i = 0
        self.sum2_q = 0
        self.count2 = 0
        return self._audio_rate(d2_i, d2_q)

    def _audio_rate(self, d2_i, d2_q):
        disc = self.previous_i * d2_q - self.previous_q * d2_i
        self.previous_i = d2_i
        self.previous_q = d2_q
        mpx = sat(disc >> self.fm_shift, 16)

        # pilot loop
        b = self.pphase >> 22
        pd = (mpx * COS[b]) >> 11
        if self.enable:
            self.pint = wrap(self.pint + (pd << self.ki))
            pcorr = wrap(self.pint + (pd << self.kp))
        else:
            self.pint = 0
            pcorr = 0

        # stereo difference at twice the pilot phase of this sample
        b2 = (self.pphase >> 21) % 1024
        diff = sat((mpx * COS[b2]) >> 10, 16)
        pphase = self.pphase
        self.pphase = (self.pphase + self.pilot_frequency + self.pcorr_previous) & MASK32
        self.pcorr_previous = pcorr

        # de-emphasis and anti-alias
        self.sum_f = wrap(self.sum_f + (((mpx << 8) - self.sum_f) >> 5), 24)
        self.diff_f = wrap(self.diff_f + (((diff << 8) - self.diff_f) >> 5), 24)

        if self.trace is not None:
            trace = self.trace
            trace['d2i'].append(d2_i)
            trace['d2q'].append(d2_q)
            trace['mpx'].append(mpx)
            trace['pd'].append(pd)
            trace['pphase'].append(pphase)
            trace['pint'].append(self.pint)
            trace['pcorr'].append(pcorr)
            trace['diff'].append(diff)
            trace['sum_f'].append(self.sum_f)
            trace['diff_f'].append(self.diff_f)

        self.racc += 128
        if self.racc < 1125:
            return None
        self.racc -= 1125
        return sat((self.sum_f + self.diff_f) >> 8, 16), sat((self.sum_f - self.diff_f) >> 8, 16)
