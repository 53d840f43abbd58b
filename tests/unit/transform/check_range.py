#!/usr/bin/env python3
# ==================================================================
# check_range.py   Worst-case point magnitude of every IFFT stage
# ==================================================================

import sys

from transform_model import POINTS, TONE_LIMIT, TWIDDLE, bit_reverse

LIMIT = 1840
WORD_LIMIT = 2047


def tone_coefficients(index):
    """Point X[index] as complex weights on the real inputs (I1, Q1, ..., I63, Q63)."""
    weights = [0j] * 126
    if index in (0, POINTS // 2):
        return weights
    tone = index if index < POINTS // 2 else POINTS - index
    sign = 1 if index < POINTS // 2 else -1
    weights[2 * (tone - 1)] = 1
    weights[2 * (tone - 1) + 1] = sign * 1j
    return weights


def main():
    a = [tone_coefficients(bit_reverse(p, 7)) for p in range(POINTS)]

    # Bound on the rounding error per component. The rotation scales an
    # error by at most (|wr| + |wi|) / 1024 and rounds once more, and the
    # halving adds up to 1/2. Stages 1 and 2 rotate exactly.
    gain = max(abs(wr) + abs(wi) for wr, wi in TWIDDLE) / 1024
    error = 0.0
    worst = 0.0
    for stage in range(1, 8):
        h = 1 << (stage - 1)
        if stage <= 2:
            error = error + 0.5
        else:
            error = (error + gain * error + 0.5) / 2 + 0.5
        for p in range(POINTS):
            if p % (2 * h) >= h:
                continue
            wr, wi = TWIDDLE[(p % h) * 64 // h]
            twiddle = complex(wr, wi) / 1024
            upper = a[p]
            lower = [w * twiddle for w in a[p + h]]
            a[p] = [(x + y) / 2 for x, y in zip(upper, lower)]
            a[p + h] = [(x - y) / 2 for x, y in zip(upper, lower)]
        exact = max(TONE_LIMIT * sum(abs(part(w)) for w in point)
                    for point in a for part in (lambda w: w.real, lambda w: w.imag))
        bound = exact + error
        worst = max(worst, bound)
        print(f"stage {stage}: exact {exact:7.1f}, rounding {error:4.2f}, bound {bound:7.1f}")

    if worst > LIMIT or worst > WORD_LIMIT:
        print(f"FAIL: worst point {worst:.1f} exceeds {LIMIT}")
        return 1
    print(f"PASS: no point exceeds {LIMIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
