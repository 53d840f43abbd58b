# ==================================================================
# lane.py   Payload-to-DAC chain of one lane
# ==================================================================

from collections import namedtuple

import numpy as np

from .ccdm import decode_block, interleave
from .drain import ROW_BITS, TRIPLE_AMPLITUDES, drain_schedule, gearbox_after_stop
from .ifft import ifft128
from .mapper import map_symbol
from .payload import PayloadStream, bits_per_triple
from .prefix import symbol_samples, clip_and_round, limited_masks, pack_cycles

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
        self.limited = []
        self.peaks = {}
        self.pad = None
        self.schedule = []


def decode_triples(stream, counts, ks, triples, result):
    for _ in range(triples):
        inputs = stream.triple(ks[0], ks[1])
        for matcher in range(2):
            blocks = [decode_block(counts[matcher], ks[matcher], block_bits) for block_bits in inputs[matcher]]
            result.amplitudes[matcher].extend(interleave(blocks))
        result.triples += 1


def finish_symbols(real, imaginary, banks, result):
    """Transform, prefix, clip, round and pack the mapped symbols."""
    result.spectra = (real, imaginary)
    time_real, _ = ifft128(real, imaginary, result.peaks)
    result.samples = time_real
    for symbol, bank in enumerate(banks):
        extended = symbol_samples(time_real[symbol])
        limited = np.abs(extended) > bank.clip
        result.clipped += int(np.sum(limited))
        result.limited.extend(limited_masks(limited))
        result.words.extend(pack_cycles(clip_and_round(extended, bank.clip)))
    return result


def run_lane(rows, counts, ks, banks):
    """Output of consecutive payload symbols; banks[j] is the Bank of symbol j.

    counts and ks hold the compositions and k of matcher 0 and matcher 1.
    """
    result = LaneResult()
    stream = PayloadStream(rows)
    needed = sum(len(bank.entries) for bank in banks)
    triples = -(-needed // TRIPLE_AMPLITUDES)
    decode_triples(stream, counts, ks, triples, result)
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
    return finish_symbols(real, imaginary, banks, result)


def run_stop(rows, counts, ks, bank, idle_cycle, late_rows=()):
    """Output of a lane whose host stops inside a triple and which is then stopped.

    The host sends rows on time and then no payload. The stop reaches the
    gearbox once it has cut every row, and idle_cycle is its first cycle
    in the drain, counted from the start of the mapper window of payload
    symbol 0. late_rows holds (cycle, row) pairs taken by the gearbox after
    that. The open triple is completed from late rows or zero bits, and
    its amplitudes are due from the entry after the last complete triple.
    """
    result = LaneResult()
    per_triple = bits_per_triple(*ks)
    complete, cut = divmod(ROW_BITS * len(rows), per_triple)
    assert cut, "the rows end a triple, so nothing is padded"
    result.pad = gearbox_after_stop(ks[0], ks[1], cut, idle_cycle, [cycle for cycle, _ in late_rows])

    # open triple: rows, the late rows cut before the pad, then zeros
    used = list(rows) + [row for _, row in late_rows[:result.pad.rows_used]]
    filled = (complete + 1) * per_triple
    used += [0] * max(0, -(-(filled - ROW_BITS * len(used)) // ROW_BITS))
    stream = PayloadStream(used)
    decode_triples(stream, counts, ks, complete + 1, result)
    result.bits = ROW_BITS * (len(rows) + result.pad.rows_used)

    # tone mapper, with zero tones where no amplitude is there
    length = len(bank.entries)
    on_time = TRIPLE_AMPLITUDES * complete
    result.schedule = drain_schedule(length, on_time, TRIPLE_AMPLITUDES, result.pad.ready_cycle)
    symbols = len(result.schedule)
    real = np.zeros((symbols, 128), dtype=np.int64)
    imaginary = np.zeros((symbols, 128), dtype=np.int64)
    for symbol, window in enumerate(result.schedule):
        amplitudes = [[None if index is None else result.amplitudes[matcher][index] for index in window]
                      for matcher in range(2)]
        real[symbol], imaginary[symbol] = map_symbol(bank.entries, amplitudes[0], amplitudes[1])
    return finish_symbols(real, imaginary, [bank] * symbols, result)
