# ==================================================================
# lane.py   Payload-to-DAC chain of one lane
# ==================================================================

from collections import namedtuple

import numpy as np

from .ccdm import decode_block, interleave
from .ifft import ifft128
from .mapper import map_symbol
from .payload import PayloadStream
from .prefix import symbol_samples, clip_and_round, pack_cycles

Bank = namedtuple("Bank", "entries clip")


class LaneResult:
    def __init__(self):
        self.amplitudes = ([], [])
        self.triples = 0
        self.bits = 0
        self.spectra = []
        self.samples = []
        self.words = []
        self.clipped = 0
        self.peaks = {}


def run_lane(rows, counts, ks, banks):
    """Output of consecutive payload symbols; banks[j] is the Bank of symbol j.

    counts and ks hold the compositions and k of matcher 0 and matcher 1.
    """
    result = LaneResult()
    stream = PayloadStream(rows)
    needed = sum(len(bank.entries) for bank in banks)

    # matcher amplitude streams
    while len(result.amplitudes[0]) < needed:
        inputs = stream.triple(ks[0], ks[1])
        for matcher in range(2):
            blocks = [decode_block(counts[matcher], ks[matcher], block_bits) for block_bits in inputs[matcher]]
            result.amplitudes[matcher].extend(interleave(blocks))
        result.triples += 1
    result.bits = stream.position

    # tone mapper
    start = 0
    real = np.zeros((len(banks), 128), dtype=np.int64)
    imaginary = np.zeros((len(banks), 128), dtype=np.int64)
    for symbol, bank in enumerate(banks):
        count = len(bank.entries)
        real[symbol], imaginary[symbol] = map_symbol(bank.entries,
                                                     result.amplitudes[0][start:start + count],
                                                     result.amplitudes[1][start:start + count])
        start += count
    result.spectra = (real, imaginary)

    # transform
    time_real, _ = ifft128(real, imaginary, result.peaks)
    result.samples = time_real

    # prefix, clip, round, pack
    for symbol, bank in enumerate(banks):
        extended = symbol_samples(time_real[symbol])
        result.clipped += int(np.sum(np.abs(extended) > bank.clip))
        result.words.extend(pack_cycles(clip_and_round(extended, bank.clip)))
    return result
