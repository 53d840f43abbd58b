# ==================================================================
# ifft.py   128-point radix-2 DIT inverse FFT, 12-bit
# ==================================================================

import math

import numpy as np

POINTS = 128
STAGES = 7
DATA_MIN = -2048
DATA_MAX = 2047


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle_table():
    table = []
    for index in range(POINTS // 2):
        angle = 2 * math.pi * index / POINTS
        table.append((math.floor(1024 * math.cos(angle) + 0.5),
                      math.floor(1024 * math.sin(angle) + 0.5)))
    return table


TWIDDLES = twiddle_table()
INPUT_ORDER = np.array([bit_reverse(p, STAGES) for p in range(POINTS)])


def _stage_indices(span):
    upper = np.array([p for p in range(POINTS) if p % (2 * span) < span])
    twiddle = (upper % span) * (POINTS // 2) // span
    wr = np.array([TWIDDLES[i][0] for i in twiddle], dtype=np.int64)
    wi = np.array([TWIDDLES[i][1] for i in twiddle], dtype=np.int64)
    return upper, upper + span, wr, wi


STAGE_INDICES = [_stage_indices(1 << (stage - 1)) for stage in range(1, STAGES + 1)]


def _stages(real, imaginary):
    a_real = np.asarray(real, dtype=np.int64)[..., INPUT_ORDER]
    a_imaginary = np.asarray(imaginary, dtype=np.int64)[..., INPUT_ORDER]
    _check_range(a_real, a_imaginary)
    yield {"input": (a_real, a_imaginary)}

    for upper, lower, wr, wi in STAGE_INDICES:
        ar = a_real[..., upper]
        ai = a_imaginary[..., upper]
        br = a_real[..., lower]
        bi = a_imaginary[..., lower]

        # twiddle product
        tr = br * wr - bi * wi
        ti = br * wi + bi * wr
        pr = (tr + 512) >> 10
        pi = (ti + 512) >> 10

        # butterfly with halving
        sums = (ar + pr, ai + pi, ar - pr, ai - pi)
        a_real = a_real.copy()
        a_imaginary = a_imaginary.copy()
        a_real[..., upper] = (sums[0] + 1) >> 1
        a_imaginary[..., upper] = (sums[1] + 1) >> 1
        a_real[..., lower] = (sums[2] + 1) >> 1
        a_imaginary[..., lower] = (sums[3] + 1) >> 1
        _check_range(a_real, a_imaginary)
        yield {"product": (pr, pi), "sum": sums, "data": (a_real, a_imaginary)}


def _check_range(*arrays):
    for array in arrays:
        assert array.min(initial=0) >= DATA_MIN and array.max(initial=0) <= DATA_MAX, "IFFT overflow"


def ifft128(real, imaginary, peaks=None):
    """Bit-exact IFFT of spectra shaped (..., 128); returns the complex stage-7 output.

    peaks, when given, collects the largest magnitude of the input and stage
    output components ('input', 'data'), of the rounded products ('product')
    and of the sums before the halving ('sum'). Every stage output must fit
    12 bits.
    """
    for values in _stages(real, imaginary):
        if peaks is not None:
            for key, arrays in values.items():
                largest = max(int(np.max(np.abs(array), initial=0)) for array in arrays)
                peaks[key] = max(peaks.get(key, 0), largest)
    return values["data"]


def stage_peaks(real, imaginary):
    """Largest stage output component magnitude of every spectrum in the batch."""
    largest = None
    for values in _stages(real, imaginary):
        if "data" not in values:
            continue
        for array in values["data"]:
            item = np.max(np.abs(array), axis=-1)
            largest = item if largest is None else np.maximum(largest, item)
    return largest
