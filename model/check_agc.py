#!/usr/bin/env python3
"""Settled AGC gain of a reference model against the gain for the nominal sync depth."""

import argparse
import multiprocessing
import pathlib
import sys
import time

# Every run starts 20% above or below the nominal gain, with the clamp that
# keeps blanking at 960 for that gain, so a loop that never updates fails.
START_FACTORS = (1.2, 0.8)
SOUND_LEVELS = (-10.0, -26.0)
WORKLOAD_ECHO = ((37, -16.0),)

# A tip 30% above the one of the preset puts blanking below the slicer level
# at the start, so the first edges are found inside the picture and some lines
# have none. Those edges raise the gain to about 3,630 (+54%) by line 30
# before blanking comes back above the slicer, and the way down at the
# recommended shifts takes about 130 lines.
TIP = 1200.0
STRONG_TIP = 1560.0
STRONG_ENTRY_LINES = 160
STRONG_MISSED_EDGES = 20

# A dropout that ends inside the last broad pulse of field A, where the run
# below the slicer level is too short for a vertical sync. The run starts at
# the nominal gain and must stay in the band throughout.
DROPOUT_LINES = 10
DROPOUT_END = 400
DROPOUT_RUN_LINES = 120
DROPOUT_LEAD_LINES = 25

# Gaussian noise in each component against the tip of 1,200 codes, about 35
# and 31 dB carrier to noise in 4 MHz. The noise in the windows makes the gain
# wander by 1% to 2% around its settled level over tens of lines at the
# recommended shifts, whatever the tip estimator, so a noise case is judged by
# the mean of the gain at the accepted edges from the line limit to the end.
NOISE_LEVELS = (40.0, 60.0)
NOISE_SOUND_DB = -26.0

# Echoes of 65 to 230 samples put the delayed sync pulse into the back-porch
# window, and from about 100 samples the delayed blanking into the tip window.
# Each echo run is judged against the preset for its echo, from the mean gain
# at the accepted edges from the line limit to the end.
ECHO_DELAYS = (70, 100, 150, 215)
ECHO_SOUND_DB = -26.0
GAIN_LIMIT = 4095

# Firmware holds the loop while an echo stands at 1/128 of the main path or
# more (-42.14 dB), so the strongest echo the loop must handle lies just under
# that. The error grows with the echo's level, so this level bounds every
# weaker echo. The mean must stay within the interface's figure, and the gain
# in the band from the line limit to the end.
WEAK_ECHO_DB = -42.2
WEAK_ECHO_SHARE = 0.0135

# At -16 dB firmware holds the loop. These runs show what the loop would do,
# and each mean must lie in the range that the design review (DR-29) gives
# for its delay, as a share of the preset. At 100 and 150 samples the gain
# runs to its limit.
STRONG_ECHO_DB = -16.0
STRONG_ECHO_RANGES = {70: (-0.11, -0.09), 100: (0.15, 0.16), 150: (0.15, 0.16), 215: (0.07, 0.09)}

# 260 lines from frame line 100 hold the vertical interval of field B in both
# standards (about lines 165 and 215 of the run).
START_LINE = 100
LINES = 260
ENTRY_LINES = 100

# The loop corrects nothing within 2^gain_shift codes of the sync depth, so it
# can stop up to that share below the nominal gain. On top of that dead band
# we allow 0.6% for the estimator itself (ringing in the windows, sound, the
# truncation of both means).
ESTIMATOR_SHARE = 0.006

JOBS = 4
TIMEOUT = 900


def cases():
    common = dict(tip=TIP, preset_tip=TIP, dropout=False, noise=0.0, lines=LINES, entry_lines=ENTRY_LINES,
                  missed_edges=0, echo_level=None)
    for standard in (525, 625):
        for sound_db in SOUND_LEVELS:
            for factor in START_FACTORS:
                yield dict(common, standard=standard, sound_db=sound_db, echoes=(), factor=factor)
        for factor in START_FACTORS:
            yield dict(common, standard=standard, sound_db=SOUND_LEVELS[0], echoes=WORKLOAD_ECHO, factor=factor)
    for standard in (525, 625):
        yield dict(common, standard=standard, sound_db=-26.0, echoes=(), factor=1.0, tip=STRONG_TIP,
                   entry_lines=STRONG_ENTRY_LINES, missed_edges=STRONG_MISSED_EDGES)
    for standard in (525, 625):
        yield dict(common, standard=standard, sound_db=-26.0, echoes=(), factor=1.0, dropout=True,
                   lines=DROPOUT_RUN_LINES, entry_lines=0, missed_edges=DROPOUT_LINES + 1)
    for standard in (525, 625):
        for noise in NOISE_LEVELS:
            for factor in START_FACTORS:
                yield dict(common, standard=standard, sound_db=NOISE_SOUND_DB, echoes=(), factor=factor, noise=noise)
    for standard in (525, 625):
        for level in (WEAK_ECHO_DB, STRONG_ECHO_DB):
            for delay in ECHO_DELAYS:
                for factor in START_FACTORS:
                    yield dict(common, standard=standard, sound_db=ECHO_SOUND_DB, echoes=((delay, level),),
                               factor=factor, echo_level=level)


def add_dropout(signals, synthesis, standard):
    """Input words with the carrier off for DROPOUT_LINES, up to DROPOUT_END samples into the last broad pulse."""
    line = synthesis.samples_per_line
    below = synthesis.video < 512
    starts = [n for n in range(1, len(below)) if below[n] and not below[n - 1]]
    broad = [n for n in starts if below[n:n + int(line) // 4].all()]
    if not broad:
        raise RuntimeError('no broad pulse in the run')
    pulses = [n for n in broad if n - broad[0] < signals.STANDARDS[standard]['pulses'] * line / 2]
    end = pulses[-1] + DROPOUT_END
    begin = end - int(DROPOUT_LINES * line)
    return synthesis.words[:begin] + [0] * (end - begin) + synthesis.words[end:]


def load_model(root):
    folder = (pathlib.Path(root) / 'model').resolve()
    if not (folder / 'atvd' / 'agc.py').is_file():
        raise FileNotFoundError('no model in %s' % folder)
    sys.path.insert(0, str(folder))
    from atvd import registers, signals
    from atvd.channel import Channel
    if not pathlib.Path(signals.__file__).resolve().is_relative_to(folder):
        raise ImportError('atvd came from %s, not from %s' % (signals.__file__, folder))
    return registers, signals, Channel


def limits(signals):
    shift = (signals.RECOMMENDED_AGC_LOOP >> 16) & 15
    dead_band = (1 << shift) / (signals.BLANK - signals.TIP)
    return dead_band, dead_band + ESTIMATOR_SHARE


def run_case(root, case):
    """Settled gain, entry line and verdict of one run, or the error that stopped it."""
    try:
        registers, signals, Channel = load_model(root)
        standard = case['standard']
        lines = case['lines']

        # A 37-sample echo is shorter than the sync pulse and the back porch,
        # so both paths stand at one level inside the windows and the nominal
        # gain is the one without echo.
        nominal, _ = signals.agc_settings(standard, tip_amplitude=case['tip'])
        preset, preset_clamp = signals.agc_settings(standard, tip_amplitude=case['preset_tip'])
        if case['echo_level'] is not None:
            preset, preset_clamp = signals.agc_settings(standard, tip_amplitude=case['tip'], echoes=case['echoes'])
            nominal = preset

        # 20% above the -16 dB preset is past the gain's 12 bits, so that run
        # starts at the limit (15.5% above).
        gain = min(GAIN_LIMIT, int(round(preset * case['factor'])))
        clamp = int(round(960 + (preset_clamp - 960) * gain / preset))

        if case['dropout']:
            start_line = signals.STANDARDS[standard]['frame_lines'] - DROPOUT_LEAD_LINES
        else:
            start_line = START_LINE
        synthesis = signals.synthesize(standard=standard, lines=lines, start_line=start_line, content='bars',
                                       tip_amplitude=case['tip'], sound_db=case['sound_db'],
                                       echoes=case['echoes'], noise_rms=case['noise'], seed=2)
        words = synthesis.words
        if case['dropout']:
            words = add_dropout(signals, synthesis, standard)
        writes = []
        for n, address, value in signals.recommended_registers(standard, sound_db=case['sound_db']):
            if address == registers.AGC_CTRL:
                value = (value & ~0xFFF) | gain
            elif address == registers.AGC_CLAMP:
                value = clamp & 0xFFFF
            writes.append((n, address, value))
        if not any(address == registers.AGC_CTRL and value >> 24 & 1 for _, address, value in writes):
            raise RuntimeError('the recommended settings leave the AGC loop off')

        channel = Channel(trace=True)
        signals.run(channel, words, writes)
        if channel.n != len(words):
            raise RuntimeError('model consumed %d of %d samples' % (channel.n, len(words)))

        gains = channel.trace['gain']
        edges = [n for n, hedge in enumerate(channel.trace['hedge']) if hedge]
        if len(edges) < lines - 2 - case['missed_edges']:
            raise RuntimeError('%d edges in %d lines' % (len(edges), lines))
        if case['dropout'] and (not any(channel.trace['sync_lost']) or any(channel.trace['vsync'])):
            raise RuntimeError('the dropout should lose sync and leave no vertical sync in the run')
        _, bound = limits(signals)

        if case['echo_level'] is not None:
            settled_gains = [gains[n] for n in edges[case['entry_lines']:]]
            settled = sum(settled_gains) / len(settled_gains)
            error = settled / nominal - 1
            if case['echo_level'] == WEAK_ECHO_DB:
                lower, upper = -WEAK_ECHO_SHARE, WEAK_ECHO_SHARE
                in_band = all(abs(value / nominal - 1) <= bound for value in settled_gains)
            else:
                lower, upper = STRONG_ECHO_RANGES[case['echoes'][0][0]]
                in_band = True
            return dict(case, nominal=nominal, start=gain, settled=settled, entry=None, edges=len(edges),
                        lowest=min(settled_gains), highest=max(settled_gains), lower=lower, upper=upper,
                        passed=lower <= error <= upper and in_band, error=None)

        if case['noise']:
            settled_gains = [gains[n] for n in edges[case['entry_lines']:]]
            settled = sum(settled_gains) / len(settled_gains)
            return dict(case, nominal=nominal, start=gain, settled=settled, entry=None, edges=len(edges),
                        lowest=min(settled_gains), highest=max(settled_gains),
                        passed=abs(settled / nominal - 1) <= bound, error=None)

        # entry: the accepted edges before the gain came into the band for good
        outside = [n for n, value in enumerate(gains) if abs(value / nominal - 1) > bound]
        first_inside = outside[-1] + 1 if outside else 0
        entry = sum(1 for n in edges if n < first_inside) if first_inside < len(gains) else None
        passed = entry is not None and entry <= case['entry_lines']
        return dict(case, nominal=nominal, start=gain, settled=gains[-1], entry=entry, edges=len(edges),
                    passed=passed, error=None)
    except Exception as error:  # a case that cannot run is a failure
        return dict(case, error='%s: %s' % (type(error).__name__, error), passed=False)


def describe(result):
    if result['dropout']:
        kind = 'dropout'
    elif result['noise']:
        kind = 'noise %.0f' % result['noise']
    elif result['echo_level'] is not None:
        kind = 'echo %d at %.1f dB' % result['echoes'][0][:2]
    elif result['echoes']:
        kind = 'echo'
    elif result['tip'] != result['preset_tip']:
        kind = 'tip %.0f' % result['tip']
    else:
        kind = 'no echo'
    name = '%d %+3.0f dB %-9s start %+3.0f%%' % (
        result['standard'], result['sound_db'], kind,
        100 * (result['factor'] * result['tip'] / result['preset_tip'] - 1))
    if result['error']:
        return '%s  cannot run (%s)  FAIL' % (name, result['error'])
    verdict = 'PASS' if result['passed'] else 'FAIL'
    if result['echo_level'] is not None:
        return '%s  gain %5d -> mean %7.1f of preset %5d (%+6.2f%%, bound %+.2f%% to %+.2f%%) from edge %d of %d, ' \
            '%d to %d  %s' % (
                name, result['start'], result['settled'], result['nominal'],
                100 * (result['settled'] / result['nominal'] - 1), 100 * result['lower'], 100 * result['upper'],
                result['entry_lines'], result['edges'], result['lowest'], result['highest'], verdict)
    if result['noise']:
        return '%s  gain %5d -> mean %7.1f of %5d (%+6.2f%%) from edge %d of %d, %d to %d  %s' % (
            name, result['start'], result['settled'], result['nominal'],
            100 * (result['settled'] / result['nominal'] - 1), result['entry_lines'], result['edges'],
            result['lowest'], result['highest'], verdict)
    entry = '-' if result['entry'] is None else '%d' % result['entry']
    return '%s  gain %5d -> %5d of %5d (%+6.2f%%)  in band from line %3s of %d (limit %d)  %s' % (
        name, result['start'], result['settled'], result['nominal'],
        100 * (result['settled'] / result['nominal'] - 1), entry, result['edges'], result['entry_lines'], verdict)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', required=True, help='tree that holds model/ (the project root)')
    parser.add_argument('--jobs', type=int, default=JOBS, help='processes (default %d)' % JOBS)
    parser.add_argument('--timeout', type=float, default=TIMEOUT, help='seconds for all runs (default %d)' % TIMEOUT)
    arguments = parser.parse_args()

    began = time.time()
    try:
        _, signals, _ = load_model(arguments.model)
        dead_band, bound = limits(signals)
    except Exception as error:
        print('cannot load the model of %s: %s' % (arguments.model, error))
        print('FAIL')
        return 1
    print('model %s' % pathlib.Path(arguments.model).resolve())
    print('bound: settled gain within %.2f%% of the nominal gain (dead band %.2f%% + %.1f%%), '
          'in band by the line limit and to the end, or with noise its mean from the line limit to the end'
          % (100 * bound, 100 * dead_band, 100 * ESTIMATOR_SHARE))
    print('echoes at %.1f dB: mean gain within %.2f%% of the preset for the echo and the gain in its band '
          'from the line limit, at %.1f dB: mean gain in the range given for the delay'
          % (WEAK_ECHO_DB, 100 * WEAK_ECHO_SHARE, STRONG_ECHO_DB))

    todo = list(cases())
    failed = False
    with multiprocessing.get_context('spawn').Pool(arguments.jobs) as pool:
        pending = [pool.apply_async(run_case, (arguments.model, case)) for case in todo]
        for case, job in zip(todo, pending):
            left = max(1.0, arguments.timeout - (time.time() - began))
            try:
                result = job.get(timeout=left)
            except multiprocessing.TimeoutError:
                result = dict(case, error='no result within %.0f s' % arguments.timeout, passed=False)
            except Exception as error:
                result = dict(case, error='%s: %s' % (type(error).__name__, error), passed=False)
            failed = failed or not result['passed']
            print(describe(result), flush=True)
    print('%d runs in %.0f s' % (len(todo), time.time() - began))
    print('FAIL' if failed else 'PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
