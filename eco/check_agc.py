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
    for standard in (525, 625):
        for sound_db in SOUND_LEVELS:
            for factor in START_FACTORS:
                yield dict(standard=standard, sound_db=sound_db, echoes=(), factor=factor)
        for factor in START_FACTORS:
            yield dict(standard=standard, sound_db=SOUND_LEVELS[0], echoes=WORKLOAD_ECHO, factor=factor)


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

        # A 37-sample echo is shorter than the sync pulse and the back porch,
        # so both paths stand at one level inside the windows and the nominal
        # gain is the one without echo.
        nominal, nominal_clamp = signals.agc_settings(standard)
        gain = int(round(nominal * case['factor']))
        clamp = int(round(960 + (nominal_clamp - 960) * gain / nominal))

        synthesis = signals.synthesize(standard=standard, lines=LINES, start_line=START_LINE, content='bars',
                                       sound_db=case['sound_db'], echoes=case['echoes'], seed=2)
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
        signals.run(channel, synthesis.words, writes)
        if channel.n != len(synthesis.words):
            raise RuntimeError('model consumed %d of %d samples' % (channel.n, len(synthesis.words)))

        gains = channel.trace['gain']
        edges = [n for n, hedge in enumerate(channel.trace['hedge']) if hedge]
        if len(edges) < LINES - 2:
            raise RuntimeError('%d edges in %d lines' % (len(edges), LINES))
        _, bound = limits(signals)

        # entry: the accepted edges before the gain came into the band for good
        outside = [n for n, value in enumerate(gains) if abs(value / nominal - 1) > bound]
        first_inside = outside[-1] + 1 if outside else 0
        entry = sum(1 for n in edges if n < first_inside) if first_inside < len(gains) else None
        passed = entry is not None and entry <= ENTRY_LINES
        return dict(case, nominal=nominal, start=gain, settled=gains[-1], entry=entry, edges=len(edges),
                    passed=passed, error=None)
    except Exception as error:  # a case that cannot run is a failure
        return dict(case, error='%s: %s' % (type(error).__name__, error), passed=False)


def describe(result):
    name = '%d %+3.0f dB %-9s start %+3.0f%%' % (
        result['standard'], result['sound_db'], 'echo' if result['echoes'] else 'no echo',
        100 * (result['factor'] - 1))
    if result['error']:
        return '%s  cannot run (%s)  FAIL' % (name, result['error'])
    entry = '-' if result['entry'] is None else '%d' % result['entry']
    return '%s  gain %5d -> %5d of %5d (%+6.2f%%)  in band from line %3s of %d  %s' % (
        name, result['start'], result['settled'], result['nominal'],
        100 * (result['settled'] / result['nominal'] - 1), entry, result['edges'],
        'PASS' if result['passed'] else 'FAIL')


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
          'in band by line %d of %d and to the end'
          % (100 * bound, 100 * dead_band, 100 * ESTIMATOR_SHARE, ENTRY_LINES, LINES))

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
