# ==================================================================
# payload.py   Payload bit stream and block input cut
# ==================================================================

import numpy as np

SIGN_BITS = 64
BLOCKS = 3


def bits_per_triple(k0, k1):
    return BLOCKS * (k0 + k1 + 2 * SIGN_BITS)


def sign_bit_offset(k0, k1, matcher, block, step):
    # Cut order in a triple: m0b0, m1b0, m0b1, m1b1, m0b2, m1b2
    offset = block * (k0 + k1 + 2 * SIGN_BITS)
    if matcher == 1:
        offset += k0 + SIGN_BITS
    shaped = k0 if matcher == 0 else k1
    return offset + shaped + step


class PayloadStream:
    """Rows of the payload file, read MSB first and repeated cyclically."""

    def __init__(self, rows):
        self.rows = [int(row) for row in rows]
        words = np.array(self.rows, dtype=np.uint64).astype(">u8")
        self.bits = np.unpackbits(words.view(np.uint8)).astype(np.int64)
        self.position = 0

    def take(self, count):
        indices = (self.position + np.arange(count)) % len(self.bits)
        self.position += count
        return [int(bit) for bit in self.bits[indices]]

    def triple(self, k0, k1):
        inputs = ([], [])
        for block in range(BLOCKS):
            inputs[0].append(self.take(k0 + SIGN_BITS))
            inputs[1].append(self.take(k1 + SIGN_BITS))
        return inputs
