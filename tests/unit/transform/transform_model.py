# ==================================================================
# transform_model.py   Bit-exact model of the transform path
# ==================================================================

import math

POINTS = 128
SYMBOL_CYCLES = 36
TONE_LIMIT = 1440


# ------------------------------------------------------------------
# Twiddle table
# ------------------------------------------------------------------

TWIDDLE = [
    (math.floor(1024 * math.cos(2 * math.pi * i / POINTS) + 0.5),
     math.floor(1024 * math.sin(2 * math.pi * i / POINTS) + 0.5))
    for i in range(POINTS // 2)
]


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def check_word(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")
    return value


# ------------------------------------------------------------------
# Tone vector
# ------------------------------------------------------------------

def tone_vector(writes):
    """writes: (tone, i, q) in write order; later writes win, tone 0 is no write."""
    tones = {}
    for tone, i, q in writes:
        if tone == 0:
            continue
        if not 1 <= tone <= 63:
            raise ValueError(f"tone {tone} out of range")
        tones[tone] = (i, q)

    spectrum = [(0, 0)] * POINTS
    for tone, (i, q) in tones.items():
        spectrum[tone] = (i, q)
        spectrum[POINTS - tone] = (i, -q)
    return spectrum


# ------------------------------------------------------------------
# Inverse FFT, radix-2 DIT with per-stage scaling
# ------------------------------------------------------------------

def inverse_fft(spectrum):
    a = [spectrum[bit_reverse(p, 7)] for p in range(POINTS)]
    for stage in range(1, 8):
        h = 1 << (stage - 1)
        for p in range(POINTS):
            if p % (2 * h) >= h:
                continue
            k = p % h
            wr, wi = TWIDDLE[k * 64 // h]
            ar, ai = a[p]
            br, bi = a[p + h]
            tr = br * wr - bi * wi
            ti = br * wi + bi * wr
            pr = (tr + 512) >> 10
            pi = (ti + 512) >> 10
            upper = ((ar + pr + 1) >> 1, (ai + pi + 1) >> 1)
            lower = ((ar - pr + 1) >> 1, (ai - pi + 1) >> 1)
            for value in upper + lower:
                check_word(value, 12, f"stage {stage} point {p}")
            a[p] = upper
            a[p + h] = lower
    return [re for re, _ in a]


# ------------------------------------------------------------------
# Cyclic prefix, clipping and rounding
# ------------------------------------------------------------------

def dac_sample(x, clip_level):
    y = max(-clip_level, min(clip_level, x))
    d = (y + 2) >> 2
    return max(-512, min(511, d))


def symbol_words(writes, clip_level, active=True):
    """Returns the 36 dac_data words of one symbol."""
    if not active:
        return [0] * SYMBOL_CYCLES
    x = inverse_fft(tone_vector(writes))
    samples = x[POINTS - 16:] + x
    words = []
    for j in range(SYMBOL_CYCLES):
        word = 0
        for lane in range(4):
            d = dac_sample(samples[4 * j + lane], clip_level)
            word |= (d & 0x3FF) << (10 * lane)
        words.append(word)
    return words
