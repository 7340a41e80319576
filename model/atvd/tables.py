"""Constant tables: sine, reciprocal and VSB coefficients."""

import math

SIN = [math.floor(2047 * math.sin(2 * math.pi * (a + 0.5) / 1024) + 0.5) for a in range(1024)]
COS = [SIN[(a + 256) % 1024] for a in range(1024)]

RECIP = [(1 << 18) // (2048 + 32 * i + 16) for i in range(64)]


def _mirror(half, sign):
    return half + [sign * half[8 - k] for k in range(1, 9)]


VSB_HI = {
    525: _mirror([38, 35, -7, -59, -66, 8, 145, 278, 334], 1),
    625: _mirror([-13, 35, 46, -11, -80, -54, 105, 306, 398], 1),
}
VSB_HQ = {
    525: _mirror([42, 7, -8, 32, 122, 212, 234, 155, 0], -1),
    625: _mirror([66, 65, 18, -6, 61, 197, 284, 213, 0], -1),
}

LINE_LENGTH = {525: 1716, 625: 1728}
