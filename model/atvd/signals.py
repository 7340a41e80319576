"""Test-signal synthesis: the channelizer's complex baseband at 27 MS/s."""

from dataclasses import dataclass, field

import numpy as np

from . import registers as reg
from .tables import LINE_LENGTH, VSB_HI

SAMPLE_RATE = 27e6
AUDIO_RATE = SAMPLE_RATE / 64

TIP = 64
BLANK = 960
WHITE = 3200
GCR_SEQUENCE = (1, -1, 1, -1, -1, 1, -1, 1)
BAR_LEVELS = (100, 89, 70, 59, 41, 30, 11, 7.5)

# timing in samples from the 50% point of the line's falling sync edge
STANDARDS = {
    525: dict(frame_lines=525, pulses=6, sync=127, equalizing=62, serration=127,
              active_start=254, active_end=1676, video_band=4.2e6, sound_offset=4.5e6,
              carrier_offset=-1.75e6),
    625: dict(frame_lines=625, pulses=5, sync=127, equalizing=63, serration=127,
              active_start=284, active_end=1683, video_band=5.0e6, sound_offset=5.5e6,
              carrier_offset=-2.75e6),
}


def ire(level):
    return BLANK + level * (WHITE - BLANK) / 100.0


def _smoothstep(z):
    """Raised-cosine step centred on z = 0, one unit wide."""
    return 0.5 + 0.5 * np.sin(np.pi * np.clip(z, -0.5, 0.5))


def _pulse(x, start, end, width):
    return _smoothstep((x - start) / width) - _smoothstep((x - end) / width)


def gcr_waveform(kind='chirp', band_limited=True, standard=525, seed=1):
    """The 1,024-sample GCR pattern, peak value 1."""
    rng = np.random.default_rng(seed)
    if kind == 'prbs':
        chips = np.where(rng.integers(0, 2, 1024) == 1, -1.0, 1.0)
        if band_limited:
            chips = _lowpass(chips, STANDARDS[standard]['video_band'])
    elif kind in ('chirp', 'chirp_up'):
        # The falling sweep puts the high frequencies first, where an echo's
        # partial overlap with the reference keeps its correlation peak sharp.
        t = np.arange(1024)
        top = STANDARDS[standard]['video_band'] / SAMPLE_RATE
        chips = np.sin(2 * np.pi * (0.02 * t + (top - 0.02) * t * t / (2 * 1024)))
        if kind == 'chirp':
            chips = chips[::-1].copy()
    else:
        raise ValueError('gcr kind must be prbs, chirp or chirp_up')
    taper = np.ones(1024)
    ramp = _smoothstep(np.arange(8) / 8.0 - 0.5)
    taper[:8] = ramp
    taper[-8:] = ramp[::-1]
    chips = chips * taper
    return chips / np.max(np.abs(chips))


def reference_words(pattern):
    """CORR_REF words from a GCR pattern: bit 1 where the pattern is negative."""
    words = [0] * 32
    for k, value in enumerate(pattern):
        if value < 0:
            words[k >> 5] |= 1 << (k & 31)
    return words


def _lowpass(signal, band, taps=127):
    n = np.arange(taps) - taps // 2
    cutoff = band / SAMPLE_RATE
    kernel = 2 * cutoff * np.sinc(2 * cutoff * n) * np.hanning(taps + 2)[1:-1]
    return np.convolve(signal, kernel / kernel.sum(), mode='same')


def first_gcr_line(standard):
    """Lowest sync-unit line number that is a full line in both fields."""
    return 7 if standard == 525 else 6


def _vsb_transmit_filter(standard, taps=255):
    """Complex FIR: vestige to -0.75 MHz, gone at -1.25 MHz, full upper band."""
    band = STANDARDS[standard]['video_band']
    size = 4096
    f = np.fft.fftfreq(size, 1 / SAMPLE_RATE)
    response = np.zeros(size)
    upper = (f >= 0) & (f <= band)
    response[upper] = 1.0
    roll = (f > band) & (f < band + 0.3e6)
    response[roll] = 0.5 + 0.5 * np.cos(np.pi * (f[roll] - band) / 0.3e6)
    lower = (f < 0) & (f >= -0.75e6)
    response[lower] = 1.0
    vestige = (f < -0.75e6) & (f > -1.25e6)
    response[vestige] = 0.5 + 0.5 * np.cos(np.pi * (-0.75e6 - f[vestige]) / 0.5e6)
    impulse = np.fft.fftshift(np.fft.ifft(response))
    centre = size // 2
    kernel = impulse[centre - taps // 2:centre + taps // 2 + 1] * np.hanning(taps + 2)[1:-1]
    return kernel / kernel.sum()


@dataclass
class Synthesis:
    """words: input words for Channel.feed. baseband: the complex signal
    before quantization. video: the composite levels in AGC output codes.
    gcr and reference: the 1,024-sample GCR pattern and its CORR_REF words.
    gcr_fields: (field number from frame 0, polarity) of every field whose
    GCR line lies in the synthesized span.
    """

    words: list
    baseband: np.ndarray
    video: np.ndarray
    gcr: np.ndarray
    reference: list
    standard: int
    samples_per_line: float
    gcr_fields: list = field(default_factory=list)


def _video_levels(n, standard, start_line, frame_lines, content, line_rate_offset,
                  gcr_line, gcr_offset, gcr, gcr_sequence, gcr_sequence_phase,
                  gcr_pedestal, gcr_amplitude, flat_level, edge, sync_phase):
    """Composite video in AGC output codes at input sample positions n."""
    spec = STANDARDS[standard]
    line_length = LINE_LENGTH[standard]
    half = line_length / 2.0
    samples_per_line = line_length * (1.0 + line_rate_offset)
    pulses = spec['pulses']

    # position: global line, sample within line (nominal samples)
    u = (n - sync_phase) / samples_per_line + start_line
    line = np.floor(u).astype(np.int64)
    x = (u - line) * line_length
    frame = np.floor_divide(line, frame_lines)
    frame_line = line - frame * frame_lines
    second_half = x >= half
    half_line = 2 * frame_line + second_half
    xh = np.where(second_half, x - half, x)

    # vertical interval: broad pulses at a line start in field A, mid-line in field B
    broad_a = 6
    broad_b = broad_a + frame_lines

    def half_line_kind(h):
        """0 second half of a normal line, 1 line sync, 2 equalizing, 3 broad."""
        h = np.mod(h, 2 * frame_lines)
        kind = np.where(h % 2 == 0, 1, 0)
        for start in (broad_a, broad_b):
            offset = h - start
            kind = np.where((offset >= -pulses) & (offset < 0), 2, kind)
            kind = np.where((offset >= 0) & (offset < pulses), 3, kind)
            kind = np.where((offset >= pulses) & (offset < 2 * pulses), 2, kind)
        return kind

    def pulse_depth(kind, position):
        depth = np.zeros_like(position)
        depth = np.where(kind == 1, _pulse(position, 0, spec['sync'], edge), depth)
        depth = np.where(kind == 2, _pulse(position, 0, spec['equalizing'], edge), depth)
        depth = np.where(kind == 3, _pulse(position, 0, half - spec['serration'], edge), depth)
        return depth

    kind = half_line_kind(half_line)
    depth = pulse_depth(kind, xh) + pulse_depth(half_line_kind(half_line + 1), xh - half)

    # active lines: every full line outside the vertical interval
    line_kind_first = half_line_kind(2 * frame_line)
    line_kind_second = half_line_kind(2 * frame_line + 1)
    active = (line_kind_first == 1) & (line_kind_second == 0)
    window = _pulse(x, spec['active_start'], spec['active_end'], edge)

    if content == 'bars':
        start = spec['active_start']
        width = (spec['active_end'] - start) / len(BAR_LEVELS)
        picture = np.full_like(x, ire(BAR_LEVELS[0]))
        for index in range(1, len(BAR_LEVELS)):
            step = ire(BAR_LEVELS[index]) - ire(BAR_LEVELS[index - 1])
            picture += step * _smoothstep((x - start - index * width) / edge)
    elif content == 'ramp':
        span = spec['active_end'] - spec['active_start']
        picture = ire(np.clip((x - spec['active_start']) / span, 0, 1) * 100)
    elif content == 'flat':
        picture = np.full_like(x, ire(flat_level))
    else:
        raise ValueError('content must be bars, ramp or flat')
    picture = np.where(active, BLANK + (picture - BLANK) * window, BLANK)

    gcr_fields = []
    if gcr_line is not None:
        if gcr_line < first_gcr_line(standard) or 2 * gcr_line >= frame_lines - pulses - 1:
            raise ValueError('GCR line %d is not a full line of both fields' % gcr_line)

        # sync-unit line L: half-line broad + 2L in field A, broad + 2L - 1 in field B
        line_a = (broad_a + 2 * gcr_line) // 2
        line_b = (broad_b + 2 * gcr_line - 1) // 2
        on_gcr = (frame_line == line_a) | (frame_line == line_b)
        gcr_field = 2 * frame + (frame_line == line_b)
        if gcr_sequence:
            sequence = np.array(GCR_SEQUENCE, dtype=float)
            polarity = sequence[np.mod(gcr_field + gcr_sequence_phase, 8)]
        else:
            polarity = np.ones_like(x)
        position = x - gcr_offset
        inside = _pulse(position, -16, 1024 + 16, edge)
        shape = np.interp(position, np.arange(1024), gcr, left=0.0, right=0.0)
        level = ire(gcr_pedestal) * inside + BLANK * (1 - inside)
        level = level + polarity * shape * gcr_amplitude * (WHITE - BLANK) / 100.0
        picture = np.where(on_gcr, level, picture)
        for index in np.unique(gcr_field[on_gcr]):
            sign = GCR_SEQUENCE[(index + gcr_sequence_phase) % 8] if gcr_sequence else 1
            gcr_fields.append((int(index), sign))

    levels = picture - (BLANK - TIP) * depth
    return levels, samples_per_line, gcr_fields


def synthesize(standard=525, lines=10.0, samples=None, start_line=0, frame_lines=None,
               content='bars', flat_level=50.0, line_rate_offset=0.0,
               gcr_line=None, gcr_offset=320, gcr_kind='chirp', gcr_band_limited=True,
               gcr_sequence=False, gcr_sequence_phase=0, gcr_pedestal=50.0, gcr_amplitude=40.0,
               tip_amplitude=1200.0, carrier_offset_hz=None, carrier_phase_deg=0.0,
               sound_db=-26.0, sound_phase_deg=0.0, left_hz=1000.0, right_hz=400.0,
               left_level=0.5, right_level=0.0, pilot_hz=None, pilot_phase_deg=0.0,
               pilot_deviation=5e3, sum_deviation=25e3, diff_deviation=25e3,
               echoes=(), noise_rms=0.0, edge=4.0, sync_phase=0.25, seed=1):
    """Build one channel's input and return a Synthesis.

    standard: 525 or 625. Length: lines (nominal line periods, stretched by
    line_rate_offset) or samples. start_line is the frame line at which the
    stream begins, and frame_lines (odd) can shorten the fields. Field A has
    its broad pulses at a line start (sync field 0), field B at mid-line.
    gcr_line is the sync unit's line number (GCR_LINE.line) that carries the
    GCR in both fields, with its first sample at gcr_offset, and gcr_kind
    is 'chirp' (falling sweep), 'chirp_up' or 'prbs'. gcr_sequence
    applies the 8-field polarity + - + - - + - +, starting at step
    gcr_sequence_phase for the field that begins frame 0.
    tip_amplitude is the carrier amplitude at sync tip in input codes.
    sound_db is the sound carrier against the sync tip (None for no sound).
    echoes: (delay in samples, gain in dB[, phase in degrees]) each.
    noise_rms: Gaussian noise per component in input codes.
    """
    spec = STANDARDS[standard]
    frame_lines = frame_lines or spec['frame_lines']
    if frame_lines % 2 == 0 or frame_lines < 4 * spec['pulses'] + 3:
        raise ValueError('frame_lines must be odd and hold both vertical intervals')
    if carrier_offset_hz is None:
        carrier_offset_hz = spec['carrier_offset']
    line_length = LINE_LENGTH[standard]
    if samples is None:
        samples = int(round(lines * line_length * (1.0 + line_rate_offset)))
    rng = np.random.default_rng(seed)
    gcr = gcr_waveform(gcr_kind, gcr_band_limited, standard, seed)

    # video with margins for the filters and echoes
    longest_echo = max([int(echo[0]) for echo in echoes] + [0])
    margin = 256 + longest_echo
    n = np.arange(-margin, samples + 256, dtype=float)
    levels, samples_per_line, gcr_fields = _video_levels(
        n, standard, start_line, frame_lines, content, line_rate_offset, gcr_line, gcr_offset,
        gcr, gcr_sequence, gcr_sequence_phase, gcr_pedestal, gcr_amplitude, flat_level,
        edge, sync_phase)

    # negative AM: tip 100%, blanking 75%, white 12.5%
    envelope = tip_amplitude * (1.0 - 0.875 * (levels - TIP) / (WHITE - TIP))
    baseband = np.convolve(envelope.astype(complex), _vsb_transmit_filter(standard), mode='same')

    if sound_db is not None:
        t = n / SAMPLE_RATE
        pilot_hz = pilot_hz or SAMPLE_RATE / line_length
        pilot_phase = 2 * np.pi * pilot_hz * t + np.radians(pilot_phase_deg)
        left = left_level * np.sin(2 * np.pi * left_hz * t)
        right = right_level * np.sin(2 * np.pi * right_hz * t)
        deviation = (sum_deviation * (left + right) / 2
                     + pilot_deviation * np.sin(pilot_phase)
                     + diff_deviation * (left - right) / 2 * np.cos(2 * pilot_phase))
        phase = 2 * np.pi * np.cumsum(deviation) / SAMPLE_RATE
        sound = (tip_amplitude * 10 ** (sound_db / 20)
                 * np.exp(1j * (2 * np.pi * spec['sound_offset'] * t + phase + np.radians(sound_phase_deg))))
        baseband = baseband + sound

    # echoes, scaled so that the channel's gain at the carrier stays 1
    direct = baseband.copy()
    total = 1.0 + 0j
    for echo in echoes:
        delay = int(echo[0])
        gain = 10 ** (echo[1] / 20) * np.exp(1j * np.radians(echo[2] if len(echo) > 2 else 0.0))
        baseband[delay:] += gain * direct[:len(direct) - delay]
        total += gain
    baseband = baseband / total

    carrier = np.exp(1j * (2 * np.pi * carrier_offset_hz * n / SAMPLE_RATE + np.radians(carrier_phase_deg)))
    signal = baseband * carrier
    if noise_rms:
        signal = signal + noise_rms * (rng.standard_normal(len(n)) + 1j * rng.standard_normal(len(n)))
    signal = signal[margin:margin + samples]

    i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    words = ((i & 0xFFF) | ((q & 0xFFF) << 12)).tolist()
    return Synthesis(words=words, baseband=signal, video=levels[margin:margin + samples], gcr=gcr,
                     reference=reference_words(gcr), standard=standard,
                     samples_per_line=samples_per_line, gcr_fields=gcr_fields)


def frequency_word(hertz, rate=SAMPLE_RATE):
    return int(round(hertz / rate * 2 ** 32)) & 0xFFFFFFFF


def agc_settings(standard=525, tip_amplitude=1200.0, echoes=()):
    """AGC gain and clamp that put sync tip at 64 and blanking at 960.

    An echo fills the sync pulse with the blanking level of the delayed
    path, so the sync depth shrinks by the echoes' share of the gain.
    """
    paths = [10 ** (echo[1] / 20) * np.exp(1j * np.radians(echo[2] if len(echo) > 2 else 0.0))
             for echo in echoes]
    total = 1.0 + sum(paths)
    depth = abs(1.0 + 0.75 * sum(paths)) / abs(total) - 0.75
    dc_gain = sum(VSB_HI[standard]) / 1024.0 * 2047 / 2048
    tip = tip_amplitude * dc_gain
    gain = int(round(896 * 1024 / (depth * tip)))
    if gain > 4095:
        raise ValueError('sync too shallow for the AGC range: raise tip_amplitude')
    clamp = int(round(960 + gain * 0.75 * tip / 1024))
    return gain, clamp


def recommended_registers(standard=525, carrier_offset_hz=None, tip_amplitude=1200.0,
                          loops=True, pilot_hz=None, fm_shift=None, sound_db=-26.0, echoes=()):
    """Register writes for a synthesized signal, as (n, address, value).

    Each write is applied after n input samples have been fed. A write of
    AGC_CTRL loads the gain and one of AGC_CLAMP the clamp, so all writes go
    before the first sample. With loops False the carrier, AGC and pilot
    loops stay off. The line loop is on in both cases.
    """
    spec = STANDARDS[standard]
    if carrier_offset_hz is None:
        carrier_offset_hz = spec['carrier_offset']
    pilot_hz = pilot_hz or SAMPLE_RATE / LINE_LENGTH[standard]
    if fm_shift is None:
        fm_shift = fm_shift_for(tip_amplitude, sound_db)
    gain, clamp = agc_settings(standard, tip_amplitude, echoes)
    loop_bit = 1 << 24
    writes = [
        (0, reg.CH_CTRL, 1 if standard == 625 else 0),
        (0, reg.CARRIER_FREQ, frequency_word(carrier_offset_hz)),
        (0, reg.SOUND_FREQ, frequency_word(spec['sound_offset'])),
        (0, reg.PILOT_FREQ, frequency_word(pilot_hz, AUDIO_RATE)),
        (0, reg.AGC_CLAMP, clamp & 0xFFFF),
        (0, reg.LINE_LOOP, RECOMMENDED_LINE_LOOP),
    ]
    if loops:
        writes += [
            (0, reg.CARRIER_LOOP, RECOMMENDED_CARRIER_LOOP),
            (0, reg.AUDIO_CTRL, RECOMMENDED_AUDIO_LOOP | fm_shift),
            (0, reg.AGC_CTRL, RECOMMENDED_AGC_LOOP | gain),
        ]
    else:
        writes += [
            (0, reg.AGC_CTRL, (RECOMMENDED_AGC_LOOP & ~loop_bit) | gain),
            (0, reg.CARRIER_LOOP, RECOMMENDED_CARRIER_LOOP & ~(1 << 16)),
            (0, reg.AUDIO_CTRL, (RECOMMENDED_AUDIO_LOOP & ~loop_bit) | fm_shift),
        ]
    return writes


def fm_shift_for(tip_amplitude=1200.0, sound_db=-26.0):
    """FM_SHIFT that puts 25 kHz of deviation near 8,000 at mpx."""
    amplitude = tip_amplitude * 10 ** ((sound_db if sound_db is not None else -20.0) / 20)
    disc = amplitude * amplitude * np.sin(2 * np.pi * 25e3 / AUDIO_RATE)
    shift = int(np.floor(np.log2(max(disc, 1.0) / 8000.0) + 0.5))
    return min(max(shift, 0), 31)


def run(channel, words, writes):
    """Feed words to a Channel, applying (n, address, value) writes on the way.

    n counts input samples from the channel's reset. Writes with equal n keep
    their order.
    """
    start = channel.n
    for n, address, value in sorted(writes, key=lambda write: write[0]):
        if n > channel.n:
            channel.feed(words[channel.n - start:n - start])
        channel.write(address, value)
    channel.feed(words[channel.n - start:])


# loop settings, chosen by simulation (see the model's README)
RECOMMENDED_CARRIER_LOOP = (1 << 16) | (6 << 8) | 14
RECOMMENDED_AGC_LOOP = (1 << 24) | (2 << 20) | (3 << 16)
RECOMMENDED_LINE_LOOP = (1 << 16) | (6 << 8) | 2
RECOMMENDED_AUDIO_LOOP = (1 << 24) | (5 << 16) | (14 << 8)
