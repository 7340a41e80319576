"""Correlator and peak finder of the top level."""

LAGS = 1024
PEAKS = 8


def _signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def reference_signs(ref_words):
    """CORR_REF words to 1,024 signs (+1 for bit 0, -1 for bit 1)."""
    if len(ref_words) != 32:
        raise ValueError('need 32 reference words')
    return [-1 if (ref_words[k >> 5] >> (k & 31)) & 1 else 1 for k in range(LAGS)]


def profile(sums, ref_words):
    """R(m) for m = 0..1,023 as 32-bit unsigned values."""
    if len(sums) != LAGS:
        raise ValueError('need 1,024 sums')
    signs = reference_signs(ref_words)
    x = [_signed32(value) for value in sums]
    result = []
    for lag in range(LAGS):
        total = 0
        for n in range(lag, LAGS):
            total += x[n] if signs[n - lag] > 0 else -x[n]
        result.append(total & 0xFFFFFFFF)
    return result


def find_peaks(profile_words, guard):
    """Peak table as (list of (lag, value), count), values 32-bit unsigned."""
    guard &= 0x3FF
    magnitude = [abs(_signed32(value)) for value in profile_words]

    strongest = 0
    for lag in range(LAGS):
        if magnitude[lag] > magnitude[strongest]:
            strongest = lag

    table = []
    for lag in range(LAGS):
        left = magnitude[lag - 1] if lag > 0 else 0
        right = magnitude[lag + 1] if lag < LAGS - 1 else 0
        if magnitude[lag] < left or magnitude[lag] < right:
            continue
        if 0 < abs(lag - strongest) <= guard:
            continue

        # ties go behind the entries already held
        position = len(table)
        while position > 0 and table[position - 1][0] < magnitude[lag]:
            position -= 1
        if position < PEAKS:
            table.insert(position, (magnitude[lag], lag))
            del table[PEAKS:]

    peaks = [(lag, profile_words[lag] & 0xFFFFFFFF) for _, lag in table]
    return peaks, len(peaks)


def correlate(sums, ref_words, guard):
    """Run the correlator on one channel's GCR sums.

    sums: 1,024 values, 32-bit two's complement (unsigned or signed ints).
    ref_words: the 32 CORR_REF words.
    guard: PEAK_GUARD.
    Returns (profile, peaks, count): the profile as 1,024 32-bit unsigned
    values, peaks as up to eight (lag, value) pairs, strongest first, with
    value 32-bit unsigned as PEAK_VAL reads it, and count as PEAK_COUNT.
    """
    result = profile(sums, ref_words)
    peaks, count = find_peaks(result, guard)
    return result, peaks, count
