#!/usr/bin/env python3
"""VSB filter coefficients: Nyquist slope with a double zero at the sound carrier."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from atvd import tables  # noqa: E402
from atvd.signals import SAMPLE_RATE, STANDARDS  # noqa: E402

SCALE = 1024
HALF = 8

# top of the flat passband, below the sound carrier's transition band
PASSBAND_TOP = {525: 3.5e6, 625: 4.4e6}

SLOPE_HALF_WIDTH = 0.75e6
VESTIGE_EDGE = 1.25e6
SOUND_HALF_WIDTH = 150e3
VESTIGE_WEIGHT = 3
SOUND_WEIGHT = 300

# The rounded set depends on the grid, because one tap of each set lies close
# to a half code. The 8,192-point FFT grid (3.3 kHz) is the reference.
GRID_POINTS = 8192


def basis(frequency):
    """Rows map (HI[0..8], HQ[0..7]) to the real amplitude A(f) at the centre tap."""
    w = 2 * np.pi * np.atleast_1d(frequency) / SAMPLE_RATE
    distance = HALF - np.arange(HALF)
    return np.hstack([2 * np.cos(np.outer(w, distance)), np.ones((len(w), 1)),
                      2 * np.sin(np.outer(w, distance))]) / SCALE


def slope_basis(frequency):
    """Derivative of basis() with respect to w."""
    w = 2 * np.pi * np.atleast_1d(frequency) / SAMPLE_RATE
    distance = HALF - np.arange(HALF)
    return np.hstack([-2 * distance * np.sin(np.outer(w, distance)), np.zeros((len(w), 1)),
                      2 * distance * np.cos(np.outer(w, distance))]) / SCALE


def amplitude(hi, hq, frequency):
    half = np.array(hi + hq[:HALF], dtype=float)
    return basis(frequency) @ half


def design(standard):
    sound = STANDARDS[standard]['sound_offset']
    f = np.fft.fftfreq(GRID_POINTS, 1 / SAMPLE_RATE)
    target = np.zeros(len(f))
    weight = np.zeros(len(f))

    # target and weight by band
    slope = np.abs(f) <= SLOPE_HALF_WIDTH
    target[slope] = 1 + f[slope] / SLOPE_HALF_WIDTH
    weight[slope] = 1
    passband = (f > SLOPE_HALF_WIDTH) & (f <= PASSBAND_TOP[standard])
    target[passband] = 2
    weight[passband] = 1
    weight[f < -VESTIGE_EDGE] = VESTIGE_WEIGHT
    weight[np.abs(f - sound) <= SOUND_HALF_WIDTH] = SOUND_WEIGHT
    weight[f > sound + SOUND_HALF_WIDTH] = 1

    # weighted least squares with A(f0) = 0, A'(f0) = 0 and A(0) = 1
    used = weight > 0
    rows = basis(f[used])
    normal = rows.T @ (weight[used, None] * rows)
    constraints = np.vstack([basis(sound), slope_basis(sound), basis(0.0)])
    size = normal.shape[0]
    system = np.block([[2 * normal, constraints.T], [constraints, np.zeros((3, 3))]])
    right = np.concatenate([2 * rows.T @ (weight[used] * target[used]), [0.0, 0.0, 1.0]])
    solution = np.linalg.solve(system, right)[:size]

    # integers, centre tap sets the DC gain to exactly 1
    rounded = [int(value) for value in np.round(solution)]
    hi = rounded[:HALF + 1]
    hq = rounded[HALF + 1:] + [0]
    hi[HALF] = SCALE - 2 * sum(hi[:HALF])
    return hi, hq


def figures(standard, hi, hq):
    sound = STANDARDS[standard]['sound_offset']
    band = np.linspace(sound - SOUND_HALF_WIDTH, sound + SOUND_HALF_WIDTH, 301)
    rejection = 20 * np.log10(np.max(np.abs(amplitude(hi, hq, band))) / 2)

    f = np.arange(SLOPE_HALF_WIDTH, sound, 1e3)
    response = amplitude(hi, hq, f)
    below = np.nonzero(response < 2 * 10 ** (-3 / 20))[0]
    bandwidth = f[below[0]] if len(below) else float('nan')
    inside = f < bandwidth
    peak = np.argmax(response[inside])

    offsets = (0.25e6, 0.5e6, 0.75e6)
    sums = [float(amplitude(hi, hq, x)[0] + amplitude(hi, hq, -x)[0]) for x in offsets]
    return dict(rejection=rejection, bandwidth=bandwidth,
                peak=20 * np.log10(response[inside][peak] / 2), peak_frequency=f[inside][peak],
                dc=sum(hi[:HALF]) * 2 + hi[HALF], sums=sums)


def committed(standard):
    return list(tables.VSB_HI[standard][:HALF + 1]), list(tables.VSB_HQ[standard][:HALF + 1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--check', action='store_true',
                        help='exit 1 unless atvd/tables.py holds the designed sets')
    args = parser.parse_args()

    mismatch = False
    print('%-8s %s' % ('set', ' '.join('%5s' % ('k=%d' % k) for k in range(HALF + 1))))
    for standard in (525, 625):
        hi, hq = design(standard)
        for name, half in (('HI', hi), ('HQ', hq)):
            print('%-8s %s' % ('%s %d' % (name, standard), ' '.join('%5d' % value for value in half)))

        table_hi, table_hq = committed(standard)
        full_hi = hi + hi[HALF - 1::-1]
        full_hq = hq + [-value for value in hq[HALF - 1::-1]]
        if list(tables.VSB_HI[standard]) != full_hi or list(tables.VSB_HQ[standard]) != full_hq:
            mismatch = True
            print('         tables.py differs: HI %s, HQ %s' % (table_hi, table_hq))

    print()
    print('%-4s %10s %10s %14s %16s %22s' % (
        'set', 'sum(HI)', 'sound dB', '-3 dB (MHz)', 'peak dB at MHz', 'A(f)+A(-f) .25/.5/.75'))
    for standard in (525, 625):
        result = figures(standard, *design(standard))
        print('%-4d %10d %10.1f %14.2f %9.2f at %4.2f %22s' % (
            standard, result['dc'], result['rejection'], result['bandwidth'] / 1e6,
            result['peak'], result['peak_frequency'] / 1e6,
            ' '.join('%.3f' % value for value in result['sums'])))

    if args.check:
        print()
        print('check: %s' % ('FAIL, tables.py differs from the design' if mismatch else 'pass'))
        return 1 if mismatch else 0
    return 0


if __name__ == '__main__':
    sys.exit(main())
