#!/usr/bin/env python3
"""Run the channel model on a synthesized case and write every unit's trace as hex."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from atvd import correlator, signals  # noqa: E402
from atvd.channel import Channel  # noqa: E402

# trace name -> (file, width in bits)
PER_SAMPLE = {
    'iq': 24, 'mi': 12, 'mq': 12, 'carrier_integ': 32, 'carrier_corr': 32,
    'si': 12, 'sq': 12, 'v': 12, 'y': 12, 'gain': 12, 'clamp': 16,
    'hedge': 1, 'hfrac': 10, 'sync_lost': 1, 'vsync': 1, 'field': 1, 'fc': 3, 'line': 10,
    'mu': 23, 'step': 23, 'line_integ': 32,
}
PER_EDGE = {'edge_n': 32, 'e': 32, 'edge_lc': 11}
PER_OUTPUT = {
    'out_n': 32, 'r': 12, 'lc': 11, 't': 12, 'hsync': 1, 'out_vsync': 1, 'out_field': 1,
    'out_fc': 3, 'out_line': 10, 'luma': 10,
}
PER_AUDIO_RATE = {
    'd2i': 12, 'd2q': 12, 'mpx': 16, 'pd': 16, 'pphase': 32, 'pint': 32, 'pcorr': 32,
    'diff': 16, 'sum_f': 24, 'diff_f': 24,
}
PER_AUDIO = {'left': 16, 'right': 16}


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value & mask))


def number(text):
    return int(text, 0)


def echo(text):
    parts = [float(part) for part in text.split(',')]
    if len(parts) not in (2, 3):
        raise argparse.ArgumentTypeError('echo is DELAY,DB[,DEGREES]')
    parts[0] = int(parts[0])
    return tuple(parts)


def register_write(text):
    target, _, value = text.partition('=')
    sample, _, address = target.rpartition(':')
    return number(sample) if sample else 0, number(address), number(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('name')
    parser.add_argument('--out', default=None, help='folder (default build/model/NAME)')
    parser.add_argument('--dense-taps', type=int, default=64)
    parser.add_argument('--standard', type=int, choices=(525, 625), default=525)
    parser.add_argument('--lines', type=float, default=10.0)
    parser.add_argument('--samples', type=int, default=None)
    parser.add_argument('--start-line', type=int, default=0)
    parser.add_argument('--frame-lines', type=int, default=None)
    parser.add_argument('--content', choices=('bars', 'ramp', 'flat'), default='bars')
    parser.add_argument('--line-rate-offset', type=float, default=0.0)
    parser.add_argument('--gcr-line', type=int, default=None)
    parser.add_argument('--gcr-offset', type=int, default=320)
    parser.add_argument('--gcr-kind', choices=('chirp', 'chirp_up', 'prbs'), default='chirp')
    parser.add_argument('--gcr-wideband', action='store_true', help='PRBS without the video-band filter')
    parser.add_argument('--gcr-sequence', action='store_true')
    parser.add_argument('--gcr-sequence-phase', type=int, default=0)
    parser.add_argument('--tip-amplitude', type=float, default=1200.0)
    parser.add_argument('--carrier-offset', type=float, default=None, help='Hz')
    parser.add_argument('--carrier-phase', type=float, default=0.0, help='degrees')
    parser.add_argument('--sound-db', type=float, default=-26.0)
    parser.add_argument('--no-sound', action='store_true')
    parser.add_argument('--echo', type=echo, action='append', default=[])
    parser.add_argument('--noise', type=float, default=0.0)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--no-loops', action='store_true', help='carrier, AGC and pilot loops off')
    parser.add_argument('--no-recommended', action='store_true', help='start from reset values only')
    parser.add_argument('--write', type=register_write, action='append', default=[],
                        metavar='[N:]ADDR=VALUE', help='register write after N input samples (default 0)')
    parser.add_argument('--correlate', action='store_true', help='run the correlator after a capture')
    parser.add_argument('--guard', type=number, default=0)
    args = parser.parse_args()

    out = args.out or os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'build', 'model', args.name)
    os.makedirs(out, exist_ok=True)

    synthesis = signals.synthesize(
        standard=args.standard, lines=args.lines, samples=args.samples, start_line=args.start_line,
        frame_lines=args.frame_lines, content=args.content, line_rate_offset=args.line_rate_offset,
        gcr_line=args.gcr_line, gcr_offset=args.gcr_offset, gcr_kind=args.gcr_kind,
        gcr_band_limited=not args.gcr_wideband, gcr_sequence=args.gcr_sequence,
        gcr_sequence_phase=args.gcr_sequence_phase, tip_amplitude=args.tip_amplitude,
        carrier_offset_hz=args.carrier_offset, carrier_phase_deg=args.carrier_phase,
        sound_db=None if args.no_sound else args.sound_db, echoes=args.echo,
        noise_rms=args.noise, seed=args.seed)

    writes = []
    if not args.no_recommended:
        writes += signals.recommended_registers(
            args.standard, args.carrier_offset, args.tip_amplitude, loops=not args.no_loops,
            sound_db=None if args.no_sound else args.sound_db, echoes=args.echo)
    writes += args.write

    channel = Channel(dense_taps=args.dense_taps, trace=True)
    signals.run(channel, synthesis.words, writes)
    trace = channel.trace
    trace['hsync'] = [int(lc == 0) for lc in trace['lc']]

    with open(os.path.join(out, 'registers.txt'), 'w') as handle:
        for sample, address, value in sorted(writes, key=lambda write: write[0]):
            handle.write('%d %03x %08x\n' % (sample, address, value & 0xFFFFFFFF))
    with open(os.path.join(out, 'events.txt'), 'w') as handle:
        for name, n in channel.events:
            handle.write('%s %d\n' % (name, n))
    for group in (PER_SAMPLE, PER_EDGE, PER_OUTPUT, PER_AUDIO_RATE, PER_AUDIO):
        for name, bits in group.items():
            write_hex(os.path.join(out, name + '.hex'), trace.get(name, []), bits)

    if channel.gcr_done:
        sums = channel.gcr_sums()
        write_hex(os.path.join(out, 'gcr_sums.hex'), sums, 32)
        write_hex(os.path.join(out, 'reference.hex'), synthesis.reference, 32)
        if args.correlate:
            profile, peaks, count = correlator.correlate(sums, synthesis.reference, args.guard)
            write_hex(os.path.join(out, 'profile.hex'), profile, 32)
            with open(os.path.join(out, 'peaks.txt'), 'w') as handle:
                handle.write('count %d\n' % count)
                for lag, value in peaks:
                    handle.write('%d %08x\n' % (lag, value))

    print('%s: %d samples, %d outputs, %d audio pairs, %d events, into %s' % (
        args.name, channel.n, channel.m, len(channel.audio), len(channel.events), os.path.normpath(out)))


if __name__ == '__main__':
    main()
