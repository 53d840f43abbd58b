# ==================================================================
# mapper.py   Tone mapper and reorder spectrum
# ==================================================================

import numpy as np

POINTS = 128
TONE_LIMIT = 1440


def make_entry(tone, gain, spare=0):
    assert 0 <= tone < 64 and 0 <= gain < 4096 and 0 <= spare < 1024
    return (gain << 16) | (spare << 6) | tone


def entry_tone(entry):
    return entry & 0x3F


def entry_gain(entry):
    return (entry >> 16) & 0xFFF


def tone_value(amplitude, gain):
    value = (amplitude * gain + 16) >> 5
    return max(-TONE_LIMIT, min(TONE_LIMIT, value))


def map_symbol(entries, amplitudes_i, amplitudes_q):
    """Spectrum X[0..127] of one symbol, as two integer arrays (real, imaginary).

    Entry e takes amplitude e of each matcher. Tone 0 entries use their
    amplitudes and write nothing, and a later entry for the same tone
    overwrites an earlier one. An entry whose amplitudes are None found
    none and writes its tone as zero.
    """
    assert len(entries) == len(amplitudes_i) == len(amplitudes_q)
    real = np.zeros(POINTS, dtype=np.int64)
    imaginary = np.zeros(POINTS, dtype=np.int64)

    for entry, amplitude_i, amplitude_q in zip(entries, amplitudes_i, amplitudes_q):
        tone = entry_tone(entry)
        gain = entry_gain(entry)
        if tone == 0:
            continue
        if amplitude_i is None or amplitude_q is None:
            real[tone] = 0
            imaginary[tone] = 0
            continue
        real[tone] = tone_value(amplitude_i, gain)
        imaginary[tone] = tone_value(amplitude_q, gain)

    # Hermitian half, X[0] and X[64] stay zero
    for tone in range(1, 64):
        real[POINTS - tone] = real[tone]
        imaginary[POINTS - tone] = -imaginary[tone]
    return real, imaginary
