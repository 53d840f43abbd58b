#!/usr/bin/env python3
# ==================================================================
# gen_cases.py   Test case generator for the lane testbench
# ==================================================================

import argparse
import hashlib
import os
import sys
from math import gcd

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dmttx import (Bank, bits_per_triple, clip_and_round, k_rule, make_entry, run_lane, run_stop,
                   sign_bit_offset, stage_peaks, symbol_samples, TONE_LIMIT)

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# ------------------------------------------------------------------
# Compositions and register map
# ------------------------------------------------------------------

UNIFORM = [8, 8, 8, 8, 8, 8, 8, 8]
BELL = ([3, 7, 11, 14, 13, 9, 5, 2], [2, 5, 9, 13, 14, 11, 7, 3])
SKEWED = ([20, 14, 10, 8, 6, 4, 2, 0], [0, 24, 20, 11, 6, 3, 0, 0])
LOUD = ([0, 0, 0, 0, 0, 0, 32, 32], [0, 0, 0, 0, 0, 0, 29, 35])

FULLSCALE_TONES = [1, 15, 17, 31, 33, 47, 49, 63]
SATURATING_GAIN = 3546

SWAP = 0x008
SHADOW_LENGTH = 0x018
SHADOW_CLIP = 0x01C
COMPOSITION = (0x040, 0x050)
LIST = 0x100

TRIPLE_AMPLITUDES = 192
CYCLES = 36

# The clip case limits about one sample in sixteen.
CLIP_SHARE = 1 / 16

# The clip swap case moves from a level that limits about one sample in 16
# to one that limits about one in five, at the first boundary from
# CLIP_SWAP_FIRST on whose last and first cycles both levels limit samples.
CLIP_SWAP_SHARES = (1 / 16, 1 / 5)
CLIP_SWAP_FIRST = 16
CLIP_SWAP_SYMBOLS = 48

# The peak cases align the signs of 36 full-scale tones. No position gives
# a sample above +1110 or below -1109 (test_model.py). x[126] reaches +1110,
# and x[30] reaches -1109 with the tones chosen for x[126]. x[126] is sent
# twice, in the prefix and in the last cycle of the symbol. Symbols 4j + 3
# and 4j carry the positive peak and symbols 4j + 1 the negative one.
PEAK_POSITION = 126
PEAK_LOW_POSITION = 30
PEAK_SYMBOLS = 48
PEAK_SWAP_SYMBOL = 24

# The cases swap_short and swap_long change the list length at full loading
# twice, by a SWAP written during the run: at LENGTH_SWAP_SYMBOLS[0] to the
# second list and at LENGTH_SWAP_SYMBOLS[1] back to the first, and end with
# LENGTH_SWAP_SYMBOLS[2] symbols.
LENGTH_SWAP_SYMBOLS = (20, 60, 90)

# The cases swap_behind1 and swap_behind8 swap once, from a list of 1 or 8
# entries to one of 36, late enough that a host pause of 7.9 row intervals
# fits between symbol 1 and the swap, and end BEHIND_TAIL symbols later.
BEHIND_SWAP_SYMBOLS = {1: 88, 8: 24}
BEHIND_TAIL = 16

# The restart case runs at n = 12 for a few symbols between stops, and the
# slow case delivers a row every 633 core cycles at n = 1 (k0 = 54, k1 = 51).
RESTART_SYMBOLS = 64
SLOW = ([0, 0, 0, 0, 0, 0, 20, 44], [0, 0, 0, 0, 0, 0, 18, 46])
SLOW_SYMBOLS = 768

# The pad case sends 98 rows, four triples and 584 bits of the fifth, which
# end 110 bits into its block m0b1. The stop reaches the gearbox in cycle 17
# of the window of symbol 27.
PAD_ROWS = 98
PAD_IDLE_CYCLE = 27 * CYCLES + 17


def composition_writes(matcher, counts, k):
    base = COMPOSITION[matcher]
    low = sum(counts[letter] << (8 * letter) for letter in range(4))
    high = sum(counts[4 + letter] << (8 * letter) for letter in range(4))
    return [(base, low), (base + 4, high), (base + 8, k)]


def bank_writes(bank):
    writes = [(LIST + 4 * index, entry) for index, entry in enumerate(bank.entries)]
    writes.append((SHADOW_LENGTH, len(bank.entries)))
    writes.append((SHADOW_CLIP, bank.clip))
    return writes


def lcm(a, b):
    return a * b // gcd(a, b)


def period(ks, length):
    """Triples, rows and symbols of the shortest payload file with a periodic output."""
    bits = bits_per_triple(*ks)
    triples = lcm(64 // gcd(bits, 64), length // gcd(TRIPLE_AMPLITUDES, length))
    return triples, triples * bits // 64, triples * TRIPLE_AMPLITUDES // length


# ------------------------------------------------------------------
# Random inputs
# ------------------------------------------------------------------

def random_rows(rng, count):
    words = rng.integers(0, 1 << 16, size=(count, 4))
    return [(int(w[0]) << 48) | (int(w[1]) << 32) | (int(w[2]) << 16) | int(w[3]) for w in words]


def random_tones(rng, count, include=()):
    pool = [tone for tone in range(1, 64) if tone not in include]
    chosen = list(include) + [int(tone) for tone in rng.choice(pool, size=count - len(include), replace=False)]
    return [int(tone) for tone in rng.permutation(chosen)]


def random_bank(rng, tones, low_gain=256, high_gain=4096, spare=False):
    entries = []
    for tone in tones:
        gain = int(rng.integers(low_gain, high_gain))
        extra = int(rng.integers(0, 1024)) if spare else 0
        entries.append(make_entry(tone, gain, extra))
    return entries


def clip_for(samples, clipped):
    """Clip level that cuts about this many samples of the given symbols."""
    magnitudes = np.sort(np.abs(symbol_samples(samples)).ravel())
    return int(min(2047, magnitudes[-clipped - 1]))


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

class Case:
    def __init__(self, name, counts, rows, banks, config, period_flag, notes=()):
        self.name = name
        self.counts = counts
        self.ks = tuple(k_rule(c) for c in counts)
        self.rows = rows
        self.banks = banks
        self.config = config
        self.period_flag = period_flag
        self.notes = list(notes)
        self.keys = {}
        self.idle_cycle = None
        self.limited_file = False

    def run(self):
        if self.idle_cycle is None:
            return run_lane(self.rows, self.counts, self.ks, self.banks)
        return run_stop(self.rows, self.counts, self.ks, self.banks[0], self.idle_cycle)


def single_bank_case(name, seed, counts, length, include=(), clipped=0, tones=None,
                     spare=False, silent_entry=None):
    rng = np.random.default_rng(seed)
    ks = tuple(k_rule(c) for c in counts)
    triples, rows, symbols = period(ks, length)
    if tones is None:
        tones = random_tones(rng, length, include)
    if silent_entry is not None:
        tones = list(tones)
        tones[silent_entry] = 0
    entries = random_bank(rng, tones, spare=spare)
    payload = random_rows(rng, rows)

    clip = 2047
    if clipped:
        trial = run_lane(payload, counts, ks, [Bank(entries, 2047)] * symbols)
        clip = clip_for(trial.samples, clipped)
    bank = Bank(entries, clip)

    config = composition_writes(0, counts[0], ks[0]) + composition_writes(1, counts[1], ks[1])
    config += bank_writes(bank) + [(SWAP, 1)]
    return Case(name, counts, payload, [bank] * symbols, config, 1)


def fullscale_case(seed):
    rng = np.random.default_rng(seed)
    counts = LOUD
    ks = tuple(k_rule(c) for c in counts)
    triples, rows, symbols = period(ks, len(FULLSCALE_TONES))
    entries = random_bank(rng, FULLSCALE_TONES, low_gain=SATURATING_GAIN)
    payload = random_rows(rng, rows)

    # worst sign pattern on every eighth symbol, written straight into the sign bits
    pattern, peak = worst_sign_pattern(FULLSCALE_TONES)
    payload = set_signs(payload, ks, len(FULLSCALE_TONES), {symbol: pattern for symbol in range(3, symbols, 8)})

    bank = Bank(entries, 2047)
    config = composition_writes(0, counts[0], ks[0]) + composition_writes(1, counts[1], ks[1])
    config += bank_writes(bank) + [(SWAP, 1)]
    case = Case("fullscale", counts, payload, [bank] * symbols, config, 1)
    case.keys["worst_pattern"] = "%04x" % pattern
    case.keys["worst_first"] = 3
    case.keys["worst_step"] = 8
    case.keys["worst_peak"] = peak
    return case


def set_signs(payload, ks, length, patterns):
    """Payload rows with the sign bits of some symbols replaced.

    patterns maps a symbol to its sign pattern: bit 2e is the sign of I of
    entry e, bit 2e+1 the sign of Q (1 = negative).
    """
    bits = np.unpackbits(np.array(payload, dtype=np.uint64).astype(">u8").view(np.uint8))
    for symbol, pattern in patterns.items():
        for entry in range(length):
            for matcher in range(2):
                amplitude = length * symbol + entry
                triple, index = divmod(amplitude, TRIPLE_AMPLITUDES)
                position = triple * bits_per_triple(*ks) + sign_bit_offset(*ks, matcher, index % 3, index // 3)
                bits[position] = (pattern >> (2 * entry + matcher)) & 1
    return [int(word) for word in np.packbits(bits).view(">u8")]


def worst_sign_pattern(tones):
    """Sign pattern of full-scale tones with the largest IFFT stage value.

    Bit 2e of the pattern is the sign of I of tone e, bit 2e+1 the sign of Q
    (1 = negative).
    """
    patterns = np.arange(1 << (2 * len(tones)))
    best_peak = -1
    best_pattern = 0
    for start in range(0, len(patterns), 8192):
        chunk = patterns[start:start + 8192]
        real = np.zeros((len(chunk), 128), dtype=np.int64)
        imaginary = np.zeros((len(chunk), 128), dtype=np.int64)
        for entry, tone in enumerate(tones):
            real[:, tone] = np.where((chunk >> (2 * entry)) & 1, -TONE_LIMIT, TONE_LIMIT)
            imaginary[:, tone] = np.where((chunk >> (2 * entry + 1)) & 1, -TONE_LIMIT, TONE_LIMIT)
            real[:, 128 - tone] = real[:, tone]
            imaginary[:, 128 - tone] = -imaginary[:, tone]
        peaks = stage_peaks(real, imaginary)
        index = int(np.argmax(peaks))
        if peaks[index] > best_peak:
            best_peak = int(peaks[index])
            best_pattern = int(chunk[index])
    return best_pattern, best_peak


def swap_case(seed, swap_symbol, symbols=192):
    rng = np.random.default_rng(seed)
    counts = (UNIFORM, UNIFORM)
    ks = tuple(k_rule(c) for c in counts)
    first = random_bank(rng, random_tones(rng, 30))
    tones = random_tones(rng, 24)
    tones[9] = 0
    second = random_bank(rng, tones, low_gain=1024)

    amplitudes = 30 * swap_symbol + 24 * (symbols - swap_symbol)
    triples = -(-amplitudes // TRIPLE_AMPLITUDES)
    rows = -(-triples * bits_per_triple(*ks) // 64)
    payload = random_rows(rng, rows)

    # clip levels from a trial run of each list
    trial = run_lane(payload, counts, ks, [Bank(first, 2047)] * swap_symbol + [Bank(second, 2047)] * (symbols - swap_symbol))
    bank_a = Bank(first, clip_for(trial.samples[:swap_symbol], 6))
    bank_b = Bank(second, clip_for(trial.samples[swap_symbol:], 20))

    config = composition_writes(0, counts[0], ks[0]) + composition_writes(1, counts[1], ks[1])
    config += bank_writes(bank_a) + [(SWAP, 1)] + bank_writes(bank_b)
    banks = [bank_a] * swap_symbol + [bank_b] * (symbols - swap_symbol)
    case = Case("swap", counts, payload, banks, config, 0)
    case.keys["n_b"] = len(second)
    case.keys["clip_a"] = bank_a.clip
    case.keys["clip_b"] = bank_b.clip
    case.keys["swap_symbol"] = swap_symbol
    case.notes = [
        "The second swap is not in config.txt. The testbench writes SWAP = 1 during the run so",
        "that it lands on the mapper window boundary that starts symbol swap_symbol.",
        "Symbol 0 leaves the DAC port in cycle t0 (the first cycle that matches line 0 of",
        "expected.hex), so the mapper window of symbol j starts in cycle",
        "t0 + 36 j - OUTPUT_LATENCY. The SWAP write is issued so that it reaches the core",
        "early in the window of symbol swap_symbol - 1, that is with AW and W valid from",
        "cycle t0 + 36 (swap_symbol - 1) + 4 - OUTPUT_LATENCY. Symbols before swap_symbol use",
        "list A (n, clip_a) and later symbols list B (n_b, clip_b).",
        "gen_cases.py --only swap --swap-symbol S writes this case for another S.",
    ]
    return case


def length_swap_case(name, seed, lengths, swap_symbols=LENGTH_SWAP_SYMBOLS):
    """Two lists at full loading, the second from swap_symbol on and the first again
    from back_symbol on, or to the end when back_symbol is None."""
    rng = np.random.default_rng(seed)
    counts = (UNIFORM, UNIFORM)
    ks = tuple(k_rule(c) for c in counts)
    swap_symbol, back_symbol, symbols = swap_symbols
    swap_back = back_symbol is not None
    if not swap_back:
        back_symbol = symbols
    bank_a = Bank(random_bank(rng, random_tones(rng, lengths[0])), 2047)
    bank_b = Bank(random_bank(rng, random_tones(rng, lengths[1])), 2047)
    banks = ([bank_a] * swap_symbol + [bank_b] * (back_symbol - swap_symbol)
             + [bank_a] * (symbols - back_symbol))
    triples = -(-sum(len(bank.entries) for bank in banks) // TRIPLE_AMPLITUDES)
    payload = random_rows(rng, -(-triples * bits_per_triple(*ks) // 64))

    config = composition_writes(0, counts[0], ks[0]) + composition_writes(1, counts[1], ks[1])
    config += bank_writes(bank_a) + [(SWAP, 1)] + bank_writes(bank_b)
    case = Case(name, counts, payload, banks, config, 0)
    case.keys["n_b"] = lengths[1]
    case.keys["swap_symbol"] = swap_symbol
    if not swap_back:
        case.notes = [
            "Symbols before swap_symbol use the first list (n) and later ones the second (n_b).",
            "The testbench writes the SWAP during the run, timed as in the swap case.",
        ]
        return case
    case.keys["back_symbol"] = back_symbol
    case.notes = [
        "Symbols before swap_symbol and from back_symbol on use the first list (n), the others",
        "the second (n_b). The testbench writes both SWAPs during the run, timed as in the swap",
        "case, and writes the first list into the shadow bank again before the second one.",
    ]
    return case


def behind_swap_case(name, seed, length):
    swap_symbol = BEHIND_SWAP_SYMBOLS[length]
    return length_swap_case(name, seed, (length, 36), (swap_symbol, None, swap_symbol + BEHIND_TAIL))


def slow_case(seed):
    rng = np.random.default_rng(seed)
    ks = tuple(k_rule(c) for c in SLOW)
    bank = Bank(random_bank(rng, random_tones(rng, 1)), 2047)
    payload = random_rows(rng, payload_rows(ks, SLOW_SYMBOLS, 1))
    config = composition_writes(0, SLOW[0], ks[0]) + composition_writes(1, SLOW[1], ks[1])
    config += bank_writes(bank) + [(SWAP, 1)]
    return Case("slow", SLOW, payload, [bank] * SLOW_SYMBOLS, config, 0)


def restart_case(seed):
    rng = np.random.default_rng(seed)
    counts = (UNIFORM, UNIFORM)
    ks = tuple(k_rule(c) for c in counts)
    bank = Bank(random_bank(rng, random_tones(rng, 12)), 2047)
    payload = random_rows(rng, payload_rows(ks, RESTART_SYMBOLS, 12))
    config = composition_writes(0, counts[0], ks[0]) + composition_writes(1, counts[1], ks[1])
    config += bank_writes(bank) + [(SWAP, 1)]
    return Case("restart", counts, payload, [bank] * RESTART_SYMBOLS, config, 0)


def pad_case(seed):
    rng = np.random.default_rng(seed)
    counts = (UNIFORM, UNIFORM)
    ks = tuple(k_rule(c) for c in counts)
    bank = Bank(random_bank(rng, random_tones(rng, 36, include=(32,))), 2047)
    payload = random_rows(rng, PAD_ROWS)

    config = composition_writes(0, counts[0], ks[0]) + composition_writes(1, counts[1], ks[1])
    config += bank_writes(bank) + [(SWAP, 1)]
    case = Case("pad", counts, payload, [bank], config, 0)
    case.idle_cycle = PAD_IDLE_CYCLE
    result = case.run()
    case.banks = [bank] * (len(result.words) // CYCLES)
    complete, cut = divmod(64 * PAD_ROWS, bits_per_triple(*ks))
    case.keys["cut_bits"] = cut
    case.keys["idle_cycle"] = PAD_IDLE_CYCLE
    case.keys["pad_cycle"] = result.pad.pad_cycle
    case.keys["ready_cycle"] = result.pad.ready_cycle
    case.notes = [
        "The host sends the rows once and then no payload, so the last triple stays open.",
        "Cycles count from the start of the mapper window of symbol 0, which is",
        "OUTPUT_LATENCY cycles before symbol 0 leaves the DAC port. The stop reaches the",
        "gearbox so that idle_cycle is its first cycle in the drain, 16384 idle cycles later it",
        "pads the open triple from pad_cycle, and the matchers have its amplitudes from",
        "ready_cycle. Entries due before that, after the last complete triple, write zero tones.",
    ]
    return case


def clip_case(seed):
    counts = SKEWED
    ks = tuple(k_rule(c) for c in counts)
    triples, rows, symbols = period(ks, 36)
    case = single_bank_case("clip", seed, counts, 36, clipped=round(CLIP_SHARE * symbols * 144))
    level = case.banks[0].clip
    magnitudes = np.abs(symbol_samples(case.run().samples))
    case.limited_file = True
    case.keys["level_samples"] = int(np.sum(magnitudes == level))
    case.notes = [
        "limited.hex holds one hex digit per line of expected.hex, bit l set when the sample in",
        "dac_data lane l was limited by the clip level (|x| > clip). clipped_samples is their",
        "total and level_samples the number of samples with |x| equal to the clip level.",
    ]
    return case


def payload_rows(ks, symbols, length):
    """Rows that carry the amplitudes of a number of symbols."""
    triples = -(-symbols * length // TRIPLE_AMPLITUDES)
    return -(-triples * bits_per_triple(*ks) // 64)


def level_swap_case(name, counts, payload, entries, symbols, swap_symbol, levels):
    """One list in both banks with two clip levels, the second from swap_symbol on."""
    ks = tuple(k_rule(c) for c in counts)
    bank_a = Bank(entries, levels[0])
    bank_b = Bank(entries, levels[1])
    config = composition_writes(0, counts[0], ks[0]) + composition_writes(1, counts[1], ks[1])
    config += bank_writes(bank_a) + [(SWAP, 1)] + bank_writes(bank_b)
    banks = [bank_a] * swap_symbol + [bank_b] * (symbols - swap_symbol)
    case = Case(name, counts, payload, banks, config, 0)
    case.limited_file = True

    result = case.run()
    before = sum(bin(mask).count("1") for mask in result.limited[:CYCLES * swap_symbol])
    case.keys["n_b"] = len(entries)
    case.keys["clip_b"] = levels[1]
    case.keys["swap_symbol"] = swap_symbol
    case.keys["clipped_before_swap"] = before
    case.keys["clipped_after_swap"] = result.clipped - before
    case.notes = [
        "Both banks hold the same list. The testbench writes SWAP = 1 during the run so that",
        "symbol swap_symbol is the first one with clip level clip_b, as in the swap case.",
        "limited.hex holds one hex digit per line of expected.hex, bit l set when the sample in",
        "dac_data lane l was limited by the clip level of its symbol (|x| > clip).",
    ]
    return case


def clip_swap_case(seed):
    rng = np.random.default_rng(seed)
    counts = SKEWED
    ks = tuple(k_rule(c) for c in counts)
    symbols = CLIP_SWAP_SYMBOLS
    entries = random_bank(rng, random_tones(rng, 36))
    payload = random_rows(rng, payload_rows(ks, symbols, 36))
    trial = run_lane(payload, counts, ks, [Bank(entries, 2047)] * symbols)
    levels = [clip_for(trial.samples, round(share * symbols * 144)) for share in CLIP_SWAP_SHARES]

    # Both levels limit samples at the boundary, and either level would
    # change the symbol on the other side, so a swap one symbol early or
    # late changes dac_data.
    extended = symbol_samples(trial.samples)
    for swap_symbol in range(CLIP_SWAP_FIRST, symbols - 4):
        last = extended[swap_symbol - 1]
        first = extended[swap_symbol]
        if (np.any(np.abs(last[-4:]) > levels[0]) and np.any(np.abs(first[:4]) > levels[1])
                and np.any(clip_and_round(last, levels[0]) != clip_and_round(last, levels[1]))
                and np.any(clip_and_round(first, levels[0]) != clip_and_round(first, levels[1]))):
            break
    else:
        raise AssertionError("no swap symbol with limited samples on both sides")
    return level_swap_case("clip_swap", counts, payload, entries, symbols, swap_symbol, levels)


def peak_pattern(tones, position, polarity):
    """Sign pattern that adds every tone's I and Q to x[position] with one polarity.

    Tone t turns x[position] by m = t * position (mod 128) steps of pi / 64,
    so its I adds with the sign of cos and its Q against the sign of sin.
    Components that add nothing keep sign bit 0.
    """
    pattern = 0
    for entry, tone in enumerate(tones):
        turn = tone * position % 128
        negative_i = 32 < turn < 96
        negative_q = 0 < turn < 64
        if polarity < 0:
            negative_i = not negative_i and turn not in (32, 96)
            negative_q = not negative_q and turn not in (0, 64)
        pattern |= (int(negative_i) << (2 * entry)) | (int(negative_q) << (2 * entry + 1))
    return pattern


def peak_tones(position, count=36):
    """The tones whose full-scale values can add most to x[position]."""
    tones = np.arange(1, 64)
    angles = 2 * np.pi * tones * position / 128
    weight = np.round(np.abs(np.cos(angles)) + np.abs(np.sin(angles)), 12)
    return sorted(int(tone) for tone in tones[np.argsort(-weight, kind="stable")[:count]])


def peak_payload(seed):
    """Full-scale tones for x[PEAK_POSITION], with signs aligned on three symbols in four."""
    rng = np.random.default_rng(seed)
    counts = LOUD
    ks = tuple(k_rule(c) for c in counts)
    tones = [int(tone) for tone in rng.permutation(peak_tones(PEAK_POSITION))]
    entries = random_bank(rng, tones, low_gain=SATURATING_GAIN)
    payload = random_rows(rng, payload_rows(ks, PEAK_SYMBOLS, len(tones)))
    high = peak_pattern(tones, PEAK_POSITION, 1)
    low = peak_pattern(tones, PEAK_LOW_POSITION, -1)
    patterns = {}
    for symbol in range(PEAK_SYMBOLS):
        if symbol % 4 in (0, 3):
            patterns[symbol] = high
        elif symbol % 4 == 1:
            patterns[symbol] = low
    return counts, entries, set_signs(payload, ks, len(tones), patterns)


def clip_peak_case(seed):
    counts, entries, payload = peak_payload(seed)
    ks = tuple(k_rule(c) for c in counts)
    trial = run_lane(payload, counts, ks, [Bank(entries, 2047)] * PEAK_SYMBOLS)
    extended = symbol_samples(trial.samples)
    peak = int(extended.max())
    assert peak == 1110 and int(extended.min()) == -1109, "peak samples moved"

    # the largest level that limits a sample, then the level of the peak itself
    case = level_swap_case("clip_peak", counts, payload, entries, PEAK_SYMBOLS, PEAK_SWAP_SYMBOL, (peak - 1, peak))
    case.keys["peak"] = peak
    case.keys["peak_low"] = int(extended.min())
    case.keys["peak_samples"] = int(np.sum(extended == peak))
    case.keys["peak_low_samples"] = int(np.sum(extended == extended.min()))
    case.notes += [
        "peak is the largest sample, so clip = peak - 1 limits only the peak_samples equal to",
        "peak (those before swap_symbol), and the samples at peak_low lie on -clip and do not count.",
    ]
    return case


def clip_none_case(seed):
    counts, entries, payload = peak_payload(seed)
    case = level_swap_case("clip_none", counts, payload, entries, PEAK_SYMBOLS, PEAK_SWAP_SYMBOL, (2047, 4095))
    assert case.keys["clipped_before_swap"] == case.keys["clipped_after_swap"] == 0
    return case


def build_cases(swap_symbol, only=None):
    builders = {
        "full": lambda: single_bank_case("full", 1001, (UNIFORM, UNIFORM), 36, include=(32,), clipped=24),
        "partial20": lambda: single_bank_case("partial20", 1002, SKEWED, 20, clipped=10, spare=True, silent_entry=7),
        "n1": lambda: single_bank_case("n1", 1003, BELL, 1),
        "n35": lambda: single_bank_case("n35", 1004, BELL, 35, clipped=10),
        "tone32": lambda: single_bank_case("tone32", 1005, BELL, 1, tones=[32]),
        "tone1_32": lambda: single_bank_case("tone1_32", 1006, BELL, 2, tones=[1, 32]),
        "fullscale": lambda: fullscale_case(1007),
        "swap": lambda: swap_case(1008, swap_symbol),
        "pad": lambda: pad_case(1009),
        "clip": lambda: clip_case(1010),
        "clip_swap": lambda: clip_swap_case(1011),
        "clip_peak": lambda: clip_peak_case(1012),
        "clip_none": lambda: clip_none_case(1012),
        "swap_short": lambda: length_swap_case("swap_short", 1013, (36, 3)),
        "swap_long": lambda: length_swap_case("swap_long", 1014, (1, 36)),
        "restart": lambda: restart_case(1015),
        "slow": lambda: slow_case(1016),
        "swap_behind1": lambda: behind_swap_case("swap_behind1", 1017, 1),
        "swap_behind8": lambda: behind_swap_case("swap_behind8", 1018, 8),
    }
    for name, builder in builders.items():
        if only is None or name in only:
            yield builder()


# ------------------------------------------------------------------
# Output files
# ------------------------------------------------------------------

def write_case(case, directory, dump=None):
    result = case.run()
    folder = os.path.join(directory, case.name)
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "config.txt"), "w") as handle:
        for address, data in case.config:
            handle.write("%03x %08x\n" % (address, data))

    with open(os.path.join(folder, "payload.hex"), "w") as handle:
        for row in case.rows:
            handle.write("%016x\n" % row)

    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for word in result.words:
            handle.write("%010x\n" % word)

    if case.limited_file:
        with open(os.path.join(folder, "limited.hex"), "w") as handle:
            for mask in result.limited:
                handle.write("%x\n" % mask)

    symbols = len(case.banks)
    assert len(result.words) == CYCLES * symbols
    keys = {
        "symbols": symbols,
        "rows": len(case.rows),
        "n": len(case.banks[0].entries),
        "k0": case.ks[0],
        "k1": case.ks[1],
        "period": case.period_flag,
        "triples": result.triples,
        "bits_per_triple": bits_per_triple(*case.ks),
        "clip": case.banks[0].clip,
        "clipped_samples": result.clipped,
    }
    keys.update(case.keys)
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        for key, value in keys.items():
            handle.write("%s %s\n" % (key, value))
        for line in case.notes:
            handle.write("# %s\n" % line)

    if dump:
        write_dump(case, result, os.path.join(dump, case.name))
    return result, keys


def write_dump(case, result, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "amplitudes.txt"), "w") as handle:
        for amplitude_i, amplitude_q in zip(*result.amplitudes):
            handle.write("%d %d\n" % (amplitude_i, amplitude_q))
    real, imaginary = result.spectra
    with open(os.path.join(folder, "tones.txt"), "w") as handle:
        for symbol in range(len(real)):
            handle.write(" ".join("%d,%d" % (real[symbol][t], imaginary[symbol][t]) for t in range(64)) + "\n")
    with open(os.path.join(folder, "samples.txt"), "w") as handle:
        for symbol in range(len(result.samples)):
            handle.write(" ".join(str(int(value)) for value in result.samples[symbol]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the lane test cases.")
    parser.add_argument("--out", default=CASES_DIRECTORY, help="case folder (default tests/cases)")
    parser.add_argument("--only", nargs="+", help="case names to write")
    parser.add_argument("--swap-symbol", type=int, default=64, help="symbol at which the second list starts")
    parser.add_argument("--dump", help="folder for amplitudes, tones and samples of each case")
    arguments = parser.parse_args()

    for case in build_cases(arguments.swap_symbol, arguments.only):
        result, keys = write_case(case, arguments.out, arguments.dump)
        folder = os.path.join(arguments.out, case.name)
        sizes = {name: os.path.getsize(os.path.join(folder, name))
                 for name in ("config.txt", "payload.hex", "expected.hex", "case.txt")}
        digest = hashlib.sha256(open(os.path.join(folder, "expected.hex"), "rb").read()).hexdigest()[:12]
        print("%-10s symbols %4d rows %4d n %2d k0 %3d k1 %3d period %d clip %4d clipped %3d "
              "ifft peak %4d expected %6d B payload %6d B sha %s"
              % (case.name, keys["symbols"], keys["rows"], keys["n"], keys["k0"], keys["k1"],
                 keys["period"], keys["clip"], keys["clipped_samples"], result.peaks["data"],
                 sizes["expected.hex"], sizes["payload.hex"], digest))


if __name__ == "__main__":
    main()
