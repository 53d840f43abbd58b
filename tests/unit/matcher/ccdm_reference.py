#!/usr/bin/env python3
# ==================================================================
# ccdm_reference.py   Bit-exact CCDM decoder and encoder for unit tests
# ==================================================================

import argparse
import math
import random
import sys
from fractions import Fraction

PRECISION = 24
FULL = 1 << PRECISION
HALF = 1 << (PRECISION - 1)
LETTERS = 8
BLOCK = 64

COMPOSITIONS = {
    "uniform":   [8, 8, 8, 8, 8, 8, 8, 8],
    "skewed":    [16, 14, 11, 8, 6, 4, 3, 2],
    "dominant":  [57, 1, 1, 1, 1, 1, 1, 1],
    "top_heavy": [1, 2, 3, 4, 6, 10, 16, 22],
    "zeros":     [0, 20, 0, 24, 0, 0, 20, 0],
    "two":       [32, 0, 0, 0, 0, 0, 0, 32],
    "last_only": [1, 0, 0, 0, 0, 0, 0, 63],
    "single":    [0, 0, 0, 0, 64, 0, 0, 0],
}


# ------------------------------------------------------------------
# Constants and the rule for k
# ------------------------------------------------------------------

def reciprocal(r):
    return FULL // r


def shaped_bits(counts):
    sequences = math.factorial(BLOCK)
    for count in counts:
        sequences //= math.factorial(count)
    loss = Fraction(1)
    for r in range(2, BLOCK + 1):
        loss *= Fraction(FULL + 3 * r * r, FULL)
    # A single sequence (one letter only) carries no shaped bit, so k is 0.
    k = 0
    while (1 << (k + 1)) * loss <= sequences:
        k += 1
    return k


def normalize_shift(width):
    if width == FULL:
        return 0
    shift = 0
    while (width << shift) < HALF:
        shift += 1
    return shift


class BitReader:
    """Shaped index I of k bits, MSB first, zeros beyond k."""

    def __init__(self, index, k):
        self.index = index
        self.k = k
        self.position = 0

    def take(self, count):
        value = 0
        for _ in range(count):
            bit = 0
            if self.position < self.k:
                bit = (self.index >> (self.k - 1 - self.position)) & 1
            value = (value << 1) | bit
            self.position += 1
        return value


# ------------------------------------------------------------------
# Decoder as specified
# ------------------------------------------------------------------

def decode_block(counts, k, index):
    reader = BitReader(index, k)
    counts = list(counts)
    span = FULL
    value = reader.take(PRECISION)
    remaining = BLOCK
    letters = []
    for _ in range(BLOCK):
        q = span if remaining == 1 else (span * reciprocal(remaining)) >> PRECISION
        cumulative = [0] * LETTERS
        for j in range(1, LETTERS):
            cumulative[j] = cumulative[j - 1] + counts[j - 1]
        letter = max(j for j in range(LETTERS) if counts[j] > 0 and q * cumulative[j] <= value)
        base = q * cumulative[letter]
        last = all(counts[j] == 0 for j in range(letter + 1, LETTERS))
        width = span - base if last else q * counts[letter]
        value -= base
        counts[letter] -= 1
        remaining -= 1
        shift = normalize_shift(width)
        span = width << shift
        value = (value << shift) | reader.take(shift)
        assert 0 <= value < span <= FULL
        letters.append(letter)
    return letters


# ------------------------------------------------------------------
# Decoder in the form of the pipeline
# ------------------------------------------------------------------

def decode_block_pipeline(counts, k, index):
    """Same result as decode_block, computed the way the RTL loop does.

    Stage 1 forms q with RECIP[1] = 0, stage 2 compares against every
    boundary B_j (R where C_j equals r) and selects D_a and D_{a+1},
    stage 3 forms the width as their difference and renormalizes.
    """
    reader = BitReader(index, k)
    prefix = [0] * LETTERS
    for j in range(1, LETTERS):
        prefix[j] = prefix[j - 1] + counts[j - 1]
    span = FULL
    value = reader.take(PRECISION)
    letters = []
    for step in range(BLOCK):
        remaining = BLOCK - step
        recip = 0 if remaining == 1 else reciprocal(remaining)
        q = ((span & (FULL - 1)) * recip) >> PRECISION
        if span == FULL:
            q |= recip
        last = [prefix[j] == remaining for j in range(LETTERS)]
        difference = [value]
        for j in range(1, LETTERS):
            if last[j]:
                difference.append(value - span)
            else:
                difference.append(value - ((q * (prefix[j] & 63)) & (FULL - 1)))
        difference.append(value - span)
        above = [difference[j] >= 0 for j in range(1, LETTERS)]
        letter = sum(above)
        assert above == [j <= letter for j in range(1, LETTERS)]
        kept = difference[letter]
        width = kept - difference[letter + 1]
        # The renormalizer of stage 3 covers six shifts at most.
        assert (1 << 17) <= width <= FULL
        shift = normalize_shift(width)
        span = width << shift
        value = (kept << shift) | reader.take(shift)
        for j in range(1, LETTERS):
            if not above[j - 1]:
                prefix[j] -= 1
        letters.append(letter)
    return letters


# ------------------------------------------------------------------
# Encoder (dematcher)
# ------------------------------------------------------------------

def encode_block(counts, k, letters):
    counts = list(counts)
    span = FULL
    low = 0
    total_shift = 0
    remaining = BLOCK
    for letter in letters:
        assert counts[letter] > 0
        q = span if remaining == 1 else (span * reciprocal(remaining)) >> PRECISION
        base = q * sum(counts[:letter])
        last = all(counts[j] == 0 for j in range(letter + 1, LETTERS))
        width = span - base if last else q * counts[letter]
        low += base
        counts[letter] -= 1
        remaining -= 1
        shift = normalize_shift(width)
        span = width << shift
        low <<= shift
        total_shift += shift
    length = PRECISION + total_shift
    assert length >= k
    unit = 1 << (length - k)
    index = -(-low // unit)
    if index * unit >= low + span or index >= (1 << k):
        raise ValueError("sequence has no index")
    return index


def amplitudes(letters, signs):
    return [-(2 * a + 1) if sign else 2 * a + 1 for a, sign in zip(letters, signs)]


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------

def check_block(counts, k, index, results):
    letters = decode_block(counts, k, index)
    composition = [letters.count(a) for a in range(LETTERS)]
    results.append(("composition", composition == list(counts)))
    results.append(("pipeline form", decode_block_pipeline(counts, k, index) == letters))
    results.append(("encode back", encode_block(counts, k, letters) == index))


def self_test(blocks, seed):
    rng = random.Random(seed)
    results = []
    for name, counts in COMPOSITIONS.items():
        k = shaped_bits(counts)
        indexes = [0, (1 << k) - 1] + [rng.getrandbits(k) for _ in range(blocks)]
        before = len(results)
        for index in indexes:
            check_block(counts, k, index, results)
        failed = sum(1 for _, ok in results[before:] if not ok)
        print(f"{name:10s} k={k:3d} blocks={len(indexes):5d} failed={failed}")
    for _ in range(blocks // 4):
        counts = random_composition(rng)
        k = shaped_bits(counts)
        check_block(counts, k, rng.getrandbits(k), results)
    print(f"random compositions: {blocks // 4} blocks")
    failed = sum(1 for _, ok in results if not ok)
    for kind in ("composition", "pipeline form", "encode back"):
        bad = sum(1 for name, ok in results if name == kind and not ok)
        print(f"{kind:14s} checks={sum(1 for name, _ in results if name == kind)} failed={bad}")
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed == 0


def random_composition(rng):
    letters_used = rng.randint(1, LETTERS)
    chosen = rng.sample(range(LETTERS), letters_used)
    cuts = sorted(rng.sample(range(1, BLOCK), letters_used - 1))
    sizes = [b - a for a, b in zip([0] + cuts, cuts + [BLOCK])]
    counts = [0] * LETTERS
    for letter, size in zip(chosen, sizes):
        counts[letter] = size
    return counts


# ------------------------------------------------------------------
# Test vectors for the RTL testbench
# ------------------------------------------------------------------

def write_vectors(folder, name, triples, seed):
    rng = random.Random(seed)
    counts = COMPOSITIONS[name]
    k = shaped_bits(counts)
    blocks = []
    amps = []
    for _ in range(triples):
        letters = []
        signs = []
        for _ in range(3):
            index = rng.getrandbits(k)
            sign_bits = [rng.getrandbits(1) for _ in range(BLOCK)]
            block_letters = decode_block(counts, k, index)
            assert encode_block(counts, k, block_letters) == index
            word = index
            for bit in sign_bits:
                word = (word << 1) | bit
            word <<= 240 - (k + BLOCK)
            blocks.append(word)
            letters.append(block_letters)
            signs.append(sign_bits)
        for step in range(BLOCK):
            for block in range(3):
                amps.extend(amplitudes([letters[block][step]], [signs[block][step]]))
    with open(f"{folder}/{name}.cfg", "w") as handle:
        handle.write(" ".join(str(c) for c in counts) + f" {k} {triples}\n")
    with open(f"{folder}/{name}.blocks.hex", "w") as handle:
        for word in blocks:
            handle.write(f"{word:060x}\n")
    with open(f"{folder}/{name}.amps.hex", "w") as handle:
        for amp in amps:
            handle.write(f"{amp & 31:02x}\n")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    test = sub.add_parser("selftest")
    test.add_argument("--blocks", type=int, default=2000)
    test.add_argument("--seed", type=int, default=1)
    vectors = sub.add_parser("vectors")
    vectors.add_argument("folder")
    vectors.add_argument("--triples", type=int, default=6)
    vectors.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    if arguments.command == "selftest":
        return 0 if self_test(arguments.blocks, arguments.seed) else 1
    for position, name in enumerate(COMPOSITIONS):
        write_vectors(arguments.folder, name, arguments.triples, arguments.seed + position)
    print(" ".join(COMPOSITIONS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
