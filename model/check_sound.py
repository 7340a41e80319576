#!/usr/bin/env python3
"""Demodulation with the FM sound carrier present, against the same picture without sound."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from atvd import signals  # noqa: E402
from atvd.channel import Channel  # noqa: E402

# Budget: the sound may leave a ripple of at most 1% of the sync depth on the
# video. Every limit below derives from it.
RIPPLE_SHARE = 0.01
SYNC_DEPTH = signals.BLANK - signals.TIP

# The AGC stops correcting within 2^shift codes of sync depth and of
# back-porch level (8 and 4 with the recommended shifts), so two runs may
# settle that far apart with no ripple at all. The limits add this dead band
# to the ripple budget.
GAIN_DEAD_BAND = (1 << ((signals.RECOMMENDED_AGC_LOOP >> 16) & 15)) / SYNC_DEPTH
CLAMP_DEAD_BAND = 1 << ((signals.RECOMMENDED_AGC_LOOP >> 20) & 15)

# Luma is an AGC code over 4. Each bar moves by the gain dead band times its
# height above blanking, plus the clamp dead band, and both runs round once.
BAR_OFFSETS = np.array([GAIN_DEAD_BAND * (signals.ire(level) - signals.BLANK) + CLAMP_DEAD_BAND
                        for level in signals.BAR_LEVELS]) / 4
LUMA_RIPPLE = RIPPLE_SHARE * SYNC_DEPTH / 4
LUMA_RMS = float(np.sqrt(np.mean(BAR_OFFSETS ** 2) + LUMA_RIPPLE ** 2 / 2 + 2 / 12))
LUMA_PEAK = float(np.max(BAR_OFFSETS) + LUMA_RIPPLE + 1)

# Edges: the sync edge crosses the slicer level (512) at 210 to 250 AGC codes
# a sample, taken here as 200. The ripple and the AGC's dead band at that
# level move the crossing by up to the sum of the three terms over the slope.
EDGE_SLOPE = 200
EDGE_SHIFT = (RIPPLE_SHARE * SYNC_DEPTH + GAIN_DEAD_BAND * (signals.BLANK - 512) + CLAMP_DEAD_BAND) / EDGE_SLOPE

# Ripple on v is measured in windows of 54 samples, which hold exactly 9
# periods of 4.5 MHz and 11 of 5.5 MHz, so a flat level cancels. Sound
# deviation of about 30 kHz turns the carrier phase by under 0.4 rad in a
# window. A window must sit 32 samples clear of any level change, to keep
# the transmit filter's ringing out.
WINDOW = 54
GUARD = 32
VSB_DELAY = 8

# The carrier and line loops lock within two lines, and the AGC starts from
# its preset within the dead band. The comparison still leaves out the first
# 80 lines, which is what the AGC needs from a preset 20% off. Sound at -80 dB
# changes only the rounding and shows the floor of the comparison.
LINES = 100
SETTLE_LINES = 80
START_LINE = 100
SOUND_LEVELS = (-10.0, -26.0, -80.0)


def demodulate(standard, sound_db):
    case = signals.synthesize(standard=standard, lines=LINES, start_line=START_LINE,
                              content='bars', sound_db=sound_db)
    writes = signals.recommended_registers(standard, sound_db=sound_db)
    channel = Channel(trace=True)
    signals.run(channel, case.words, writes)
    if channel.n != len(case.words):
        raise RuntimeError('model consumed %d of %d samples' % (channel.n, len(case.words)))
    return case, channel


def edges(channel, settle):
    hedge = channel.trace['hedge']
    hfrac = channel.trace['hfrac']
    return np.array([n - 1 + hfrac[n] / 1024.0 for n in range(settle, len(hedge)) if hedge[n]])


def active_lines(channel, standard):
    """Luma of the active part of every complete line after settling."""
    spec = signals.STANDARDS[standard]
    luma = np.array([sample[0] for sample in channel.video])
    starts = [m for m, sample in enumerate(channel.video) if sample[1]]
    lines = [luma[first + spec['active_start'] + 16:first + spec['active_end'] - 16] for first in starts[:-1]]
    return lines[SETTLE_LINES:]


def flat_windows(video, settle, level=None):
    """Start samples (in v) of windows over a constant composite level."""
    starts = []
    n = settle
    span = WINDOW + 2 * GUARD
    while n + span <= len(video):
        stretch = video[n:n + span]
        flat = np.ptp(stretch) < 1e-6 and (level is None or abs(stretch[0] - level) < 1e-6)
        if flat:
            starts.append(n + GUARD + VSB_DELAY)
            n += WINDOW
        else:
            n += 1
    return starts


def ripple(v, starts, frequency):
    """Largest amplitude of the component at frequency over the windows."""
    if not starts:
        raise RuntimeError('no flat window found')
    carrier = np.exp(-2j * np.pi * frequency / signals.SAMPLE_RATE * np.arange(WINDOW))
    return max(2 * abs(np.dot(v[start:start + WINDOW], carrier)) / WINDOW for start in starts)


def level_of(v, starts):
    if not starts:
        raise RuntimeError('no flat window found')
    return float(np.mean([np.mean(v[start:start + WINDOW]) for start in starts]))


def reference_run(standard):
    """The run without sound, with its edges, lines, sync depth on v and flat windows."""
    case, channel = demodulate(standard, None)
    settle = SETTLE_LINES * signals.LINE_LENGTH[standard]
    v = np.array(channel.trace['v'], dtype=float)
    depth = (level_of(v, flat_windows(case.video, settle, signals.TIP))
             - level_of(v, flat_windows(case.video, settle, signals.BLANK)))
    windows = flat_windows(case.video, settle)
    frequency = signals.STANDARDS[standard]['sound_offset']
    return dict(settle=settle, edges=edges(channel, settle), lines=active_lines(channel, standard),
                depth=depth, windows=windows, frequency=frequency,
                floor=ripple(v, windows, frequency), gain=channel.agc.gain,
                lost=[n for name, n in channel.events if name == 'sync_lost' and n >= settle])


def compare(standard, reference, sound_db):
    case, channel = demodulate(standard, sound_db)
    settle = reference['settle']
    failures = []

    # H edges
    reference_edges = reference['edges']
    sound_edges = edges(channel, settle)
    if len(reference_edges) != LINES - SETTLE_LINES or reference['lost']:
        failures.append('sync without sound')
    if len(sound_edges) != len(reference_edges):
        failures.append('edge count')
        edge_shift = float('inf')
    else:
        edge_shift = float(np.max(np.abs(sound_edges - reference_edges), initial=0.0))
        if edge_shift > EDGE_SHIFT:
            failures.append('edge shift')
    lost = [n for name, n in channel.events if name == 'sync_lost' and n >= settle]
    if lost:
        failures.append('sync_lost')

    # active luma
    reference_lines = reference['lines']
    sound_lines = active_lines(channel, standard)
    if not reference_lines:
        failures.append('no active line without sound')
    if len(sound_lines) != len(reference_lines):
        failures.append('line count')
        luma_rms = luma_peak = float('inf')
    else:
        difference = np.concatenate([sound - base for sound, base in zip(sound_lines, reference_lines)])
        luma_rms = float(np.sqrt(np.mean(difference ** 2)))
        luma_peak = float(np.max(np.abs(difference)))
        if luma_rms > LUMA_RMS:
            failures.append('luma rms')
        if luma_peak > LUMA_PEAK:
            failures.append('luma peak')

    # sound ripple on v
    v = np.array(channel.trace['v'], dtype=float)
    sound_ripple = ripple(v, reference['windows'], reference['frequency'])
    if sound_ripple > RIPPLE_SHARE * reference['depth']:
        failures.append('v ripple')
    v_peak = int(np.max(np.abs(v)))

    return dict(level=sound_db, edges=len(sound_edges), reference_edges=len(reference_edges),
                edge_shift=edge_shift, lost=len(lost), luma_rms=luma_rms, luma_peak=luma_peak,
                ripple=sound_ripple, share=sound_ripple / reference['depth'], v_peak=v_peak,
                failures=failures)


def figure(value, digits):
    return '-' if np.isinf(value) else '%.*f' % (digits, value)


def main():
    print('limits: edge shift %.3f sample, luma RMS %.2f and peak %.2f codes, v ripple %.0f%% of sync depth'
          % (EDGE_SHIFT, LUMA_RMS, LUMA_PEAK, 100 * RIPPLE_SHARE))
    failed = False
    for standard in (525, 625):
        reference = reference_run(standard)
        print()
        print('%d: %d lines, the last %d compared' % (standard, LINES, LINES - SETTLE_LINES))
        print('without sound: AGC gain %d at the end (%d computed), sync depth on v %.1f codes, '
              '%.2f codes at the sound carrier'
              % (reference['gain'], signals.agc_settings(standard)[0], reference['depth'], reference['floor']))
        print('%6s %11s %8s %9s %8s %9s %8s %8s %7s  %s' % (
            'sound', 'edges', 'shift', 'sync_lost', 'luma rms', 'luma peak', 'v ripple', 'of depth',
            '|v| max', 'result'))
        for level in SOUND_LEVELS:
            row = compare(standard, reference, level)
            result = 'pass' if not row['failures'] else 'FAIL (%s)' % ', '.join(row['failures'])
            failed = failed or bool(row['failures'])
            print('%3.0f dB %5d/%-5d %8s %9d %8s %9s %8.2f %7.2f%% %7d  %s' % (
                row['level'], row['edges'], row['reference_edges'], figure(row['edge_shift'], 4),
                row['lost'], figure(row['luma_rms'], 2), figure(row['luma_peak'], 0), row['ripple'],
                100 * row['share'], row['v_peak'], result))
    print()
    print('FAIL' if failed else 'PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
