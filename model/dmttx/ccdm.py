# ==================================================================
# ccdm.py   Arithmetic-decoding distribution matcher and dematcher
# ==================================================================

from math import factorial

LETTERS = 8
BLOCK_LENGTH = 64
PRECISION = 24
FULL_RANGE = 1 << PRECISION
RECIP = [0, 0] + [FULL_RANGE // r for r in range(2, BLOCK_LENGTH + 1)]
K_MAX = 255


def k_rule(counts):
    """Largest k with 2^k * prod(1 + 3 r^2 / 2^24) <= 64! / prod(c_a!).

    A composition with a single letter has no such k and gets 0, so its
    block carries only the sign bits.
    """
    assert len(counts) == LETTERS and sum(counts) == BLOCK_LENGTH
    sequences = factorial(BLOCK_LENGTH)
    for count in counts:
        sequences //= factorial(count)

    # exact comparison with the product over r = 2..64 cleared of its 2^24 denominators
    numerator = 1
    for r in range(2, BLOCK_LENGTH + 1):
        numerator *= FULL_RANGE + 3 * r * r
    limit = sequences << (PRECISION * (BLOCK_LENGTH - 1))

    k = 0
    while k < K_MAX and (numerator << (k + 1)) <= limit:
        k += 1
    return k


def _boundaries(counts, R, r):
    q = R if r == 1 else (R * RECIP[r]) >> PRECISION
    bases = []
    cumulative = 0
    for letter in range(LETTERS):
        bases.append(q * cumulative)
        cumulative += counts[letter]
    last = max(letter for letter in range(LETTERS) if counts[letter] > 0)
    return q, bases, last


def _width(counts, R, q, bases, last, letter):
    if letter == last:
        return R - bases[letter]
    return q * counts[letter]


def _shift(width):
    if width == FULL_RANGE:
        return 0
    return PRECISION - width.bit_length()


def decode_letters(counts, k, index_bits):
    """Letters 0..7 of one block from its shaped index (bits beyond k read as 0)."""
    def index_bit(position):
        return index_bits[position] if position < k else 0

    R = FULL_RANGE
    V = 0
    for position in range(PRECISION):
        V = (V << 1) | index_bit(position)
    pointer = PRECISION
    remaining = list(counts)
    letters = []

    for r in range(BLOCK_LENGTH, 0, -1):
        q, bases, last = _boundaries(remaining, R, r)
        letter = max(j for j in range(LETTERS) if remaining[j] > 0 and bases[j] <= V)
        width = _width(remaining, R, q, bases, last, letter)
        assert 0 < width <= R

        V -= bases[letter]
        remaining[letter] -= 1
        assert 0 <= V < width

        shift = _shift(width)
        R = width << shift
        for _ in range(shift):
            V = (V << 1) | index_bit(pointer)
            pointer += 1
        assert R <= FULL_RANGE and V < R
        letters.append(letter)

    return letters


def decode_block(counts, k, block_bits):
    """Signed amplitudes of one block input (k index bits, then 64 sign bits)."""
    assert len(block_bits) == k + BLOCK_LENGTH
    letters = decode_letters(counts, k, block_bits[:k])
    signs = block_bits[k:]
    return [-(2 * a + 1) if sign else 2 * a + 1 for a, sign in zip(letters, signs)]


def interleave(blocks):
    """Amplitude order of a triple: index 3 * step + block."""
    return [blocks[block][step] for step in range(len(blocks[0])) for block in range(len(blocks))]


def dematch_block(counts, k, amplitudes):
    """Block input (k index bits, then 64 sign bits) that decodes to these amplitudes.

    The decoder's interval arithmetic is replayed with the exact low end kept
    as an integer. The final interval must hold exactly one k-bit index,
    otherwise the sequence is not produced by a unique index.
    """
    letters = [(abs(value) - 1) // 2 for value in amplitudes]
    signs = [1 if value < 0 else 0 for value in amplitudes]

    R = FULL_RANGE
    low = 0
    scale = PRECISION
    remaining = list(counts)
    for r, letter in zip(range(BLOCK_LENGTH, 0, -1), letters):
        assert remaining[letter] > 0, "amplitude outside the composition"
        q, bases, last = _boundaries(remaining, R, r)
        width = _width(remaining, R, q, bases, last, letter)
        low += bases[letter]
        remaining[letter] -= 1
        shift = _shift(width)
        R = width << shift
        low <<= shift
        scale += shift

    # index = first multiple of 2^(scale - k) at or above low
    assert scale >= k, "two indices decode to this sequence"
    unit = 1 << (scale - k)
    index = -(-low // unit)
    assert index * unit < low + R, "no index decodes to this sequence"
    assert (index + 1) * unit >= low + R, "two indices decode to this sequence"
    assert index < (1 << k)

    index_bits = [(index >> (k - 1 - position)) & 1 for position in range(k)]
    return index_bits + signs
