# ==================================================================
# prefix.py   Cyclic prefix, clipping and DAC word packing
# ==================================================================

import numpy as np

PREFIX = 16
SAMPLE_MIN = -512
SAMPLE_MAX = 511
LANES = 4
SAMPLE_BITS = 10


def symbol_samples(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return np.concatenate([samples[..., -PREFIX:], samples], axis=-1)


def clip_and_round(samples, level):
    assert 0 <= level <= 4095
    clipped = np.clip(np.asarray(samples, dtype=np.int64), -level, level)
    return np.clip((clipped + 2) >> 2, SAMPLE_MIN, SAMPLE_MAX)


def pack_cycles(rounded):
    """DAC words of one symbol; dac_data[9:0] holds the earliest sample of the cycle."""
    mask = (1 << SAMPLE_BITS) - 1
    words = []
    for cycle in range(len(rounded) // LANES):
        word = 0
        for lane in range(LANES):
            word |= (int(rounded[LANES * cycle + lane]) & mask) << (SAMPLE_BITS * lane)
        words.append(word)
    return words


def limited_masks(limited):
    """Limited flags of one symbol, one mask per output cycle, bit l for the sample of dac_data lane l."""
    flags = np.asarray(limited, dtype=np.int64).reshape(-1, LANES)
    return [int(sum(int(flags[cycle, lane]) << lane for lane in range(LANES))) for cycle in range(len(flags))]
