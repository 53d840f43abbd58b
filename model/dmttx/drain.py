# ==================================================================
# drain.py   Zero pad of an open triple and its tone timing
# ==================================================================

from collections import namedtuple

from .payload import BLOCKS, SIGN_BITS

PAD_WAIT = 16384
CHUNK_BITS = 16
ROW_BITS = 64
SYMBOL_CYCLES = 36
TRIPLE_AMPLITUDES = 3 * 64

# The last chunk of a triple is cut in cycle c, is on the stage bus in
# c + 1 and fills its staging register at the end of that cycle. The idle
# matcher loads in c + 2 and has amp_valid from c + 5.
AMPLITUDE_DELAY = 5

PadTiming = namedtuple("PadTiming", "rows_used pad_cycle last_chunk_cycle ready_cycle")


def block_sizes(k0, k1):
    """Block input lengths in cut order m0b0, m1b0, m0b1, m1b1, m0b2, m1b2."""
    return [(k0, k1)[block % 2] + SIGN_BITS for block in range(2 * BLOCKS)]


def gearbox_after_stop(k0, k1, cut, idle_cycle, row_cycles=()):
    """Cycle-level gearbox after a stop, from its first cycle without bits or row.

    cut is the number of bits of the open triple cut before that cycle.
    row_cycles are the cycles in which later rows are taken into the row
    register ahead. A wait of PAD_WAIT such cycles starts the zero pad, and a
    row taken once the pad has begun is dropped. Cycles count from any
    origin, and the staging registers of the open triple are free.
    """
    sizes = block_sizes(k0, k1)
    assert 0 <= cut < sum(sizes)
    block = 0
    while cut >= sizes[block]:
        cut -= sizes[block]
        block += 1
    block_left = sizes[block] - cut

    arrivals = sorted(row_cycles)
    assert not arrivals or arrivals[0] >= idle_cycle
    buffer_bits = 0
    ahead = False
    padding = False
    waited = 0
    rows_used = 0
    pad_cycle = None
    cycle = idle_cycle
    while True:
        take = bool(arrivals) and arrivals[0] == cycle
        if take:
            arrivals.pop(0)
            assert padding or not ahead, "a row arrives while the register ahead is full"
        if padding and pad_cycle is None:
            pad_cycle = cycle
        waiting = not padding and buffer_bits == 0 and not ahead

        # cut a chunk, or refill the row being cut
        refill = not padding and buffer_bits == 0 and ahead
        if padding or buffer_bits:
            chunk = min(CHUNK_BITS, block_left, CHUNK_BITS if padding else buffer_bits)
            block_left -= chunk
            if not padding:
                buffer_bits -= chunk
            if block_left == 0:
                block += 1
                if block == len(sizes):
                    return PadTiming(rows_used, pad_cycle, cycle, cycle + AMPLITUDE_DELAY)
                block_left = sizes[block]

        # idle count
        if not waiting or take:
            waited = 0
        elif waited == PAD_WAIT - 1:
            padding = True
        else:
            waited += 1
        if take:
            ahead = True
        elif refill:
            ahead = False
            buffer_bits = ROW_BITS
            rows_used += 1
        cycle += 1


def entry_cycle(symbol, entry, length):
    """Mapper cycle of a list entry, counted from the start of the window of symbol 0."""
    return SYMBOL_CYCLES * symbol + SYMBOL_CYCLES - length + entry


def drain_schedule(length, on_time, late, ready_cycle):
    """Amplitude index taken by each entry of each window, None for a zero tone.

    The first on_time amplitudes are there when due. The next late ones are
    there from ready_cycle, and an entry that finds none writes a zero tone
    and takes nothing. The schedule ends with the window of the last one.
    """
    assert length > 0
    schedule = []
    taken = 0
    total = on_time + late
    symbol = 0
    while taken < total:
        window = []
        for entry in range(length):
            available = taken < on_time or (taken < total and entry_cycle(symbol, entry, length) >= ready_cycle)
            if available:
                window.append(taken)
                taken += 1
            else:
                window.append(None)
        schedule.append(window)
        symbol += 1
    return schedule
