#!/usr/bin/env python3
# ==================================================================
# test_model.py   Self-checks of the lane reference model
# ==================================================================

import filecmp
import math
import os
import sys
import tempfile
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from dmttx import (Bank, PayloadStream, bits_per_triple, clip_and_round, decode_block, decode_letters,
                   dematch_block, entry_cycle, gearbox_after_stop, ifft128, interleave, k_rule, make_entry,
                   map_symbol, pack_cycles, run_lane, run_stop, sign_bit_offset, symbol_samples, tone_value,
                   twiddle_table, TONE_LIMIT)
from dmttx.ifft import STAGE_INDICES, TWIDDLES, bit_reverse

COMPOSITIONS = [
    [8, 8, 8, 8, 8, 8, 8, 8],
    [20, 14, 10, 8, 6, 4, 2, 0],
    [0, 24, 20, 11, 6, 3, 0, 0],
    [3, 7, 11, 14, 13, 9, 5, 2],
    [0, 0, 0, 0, 0, 0, 32, 32],
    [57, 1, 1, 1, 1, 1, 1, 1],
    [1, 1, 1, 1, 1, 1, 1, 57],
    [0, 0, 0, 30, 0, 0, 0, 34],
    [0, 0, 0, 0, 64, 0, 0, 0],
]


# ------------------------------------------------------------------
# Distribution matcher
# ------------------------------------------------------------------

def test_k_rule_uniform():
    assert k_rule([8] * 8) == 173


def test_k_rule_against_logarithm():
    for counts in COMPOSITIONS:
        sequences = math.lgamma(65) - sum(math.lgamma(count + 1) for count in counts)
        loss = sum(math.log1p(3 * r * r / 2 ** 24) for r in range(2, 65))
        estimate = (sequences - loss) / math.log(2)
        if estimate < 0:
            assert k_rule(counts) == 0
        elif abs(estimate - round(estimate)) > 1e-6:
            assert k_rule(counts) == math.floor(estimate), counts


def test_round_trip_random():
    rng = np.random.default_rng(7)
    for counts in COMPOSITIONS:
        k = k_rule(counts)
        for _ in range(150):
            bits = [int(bit) for bit in rng.integers(0, 2, size=k + 64)]
            amplitudes = decode_block(counts, k, bits)
            letters = [(abs(value) - 1) // 2 for value in amplitudes]
            assert [letters.count(letter) for letter in range(8)] == counts
            assert dematch_block(counts, k, amplitudes) == bits


def test_round_trip_extremes():
    for counts in COMPOSITIONS[:4]:
        k = k_rule(counts)
        for index_bits in ([0] * k, [1] * k, [1] + [0] * (k - 1), [0] + [1] * (k - 1)):
            bits = index_bits + [0, 1] * 32
            assert dematch_block(counts, k, decode_block(counts, k, bits)) == bits


def test_exhaustive_small_compositions():
    for counts in ([63, 1, 0, 0, 0, 0, 0, 0], [62, 1, 1, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 1, 1, 62]):
        k = k_rule(counts)
        seen = set()
        for index in range(1 << k):
            index_bits = [(index >> (k - 1 - p)) & 1 for p in range(k)]
            letters = tuple(decode_letters(counts, k, index_bits))
            assert [letters.count(letter) for letter in range(8)] == counts
            seen.add(letters)
        assert len(seen) == 1 << k


def test_order_preserved():
    rng = np.random.default_rng(12)
    for counts in COMPOSITIONS[:4]:
        k = k_rule(counts)
        indices = sorted(int(value) for value in rng.integers(0, 1 << 62, size=60))
        sequences = []
        for index in indices:
            index_bits = [(index >> (61 - p)) & 1 for p in range(62)] + [int(b) for b in rng.integers(0, 2, size=k - 62)]
            sequences.append(decode_letters(counts, k, index_bits))
        assert sequences == sorted(sequences)


def test_dematcher_rejects_shared_sequence():
    # 128 indices onto 64 sequences
    counts = [63, 1, 0, 0, 0, 0, 0, 0]
    k = k_rule(counts) + 2
    sequences = {}
    for index in range(1 << k):
        index_bits = [(index >> (k - 1 - p)) & 1 for p in range(k)]
        sequences.setdefault(tuple(decode_letters(counts, k, index_bits)), []).append(index_bits)
    assert len(sequences) < 1 << k
    shared = next(letters for letters, members in sequences.items() if len(members) > 1)
    try:
        dematch_block(counts, k, [2 * letter + 1 for letter in shared])
    except AssertionError:
        return
    raise AssertionError("dematcher accepted a sequence with two indices")


def test_triple_order():
    rng = np.random.default_rng(8)
    rows = [int(row) for row in rng.integers(0, 1 << 62, size=40)]
    ks = (173, 146)
    stream = PayloadStream(rows)
    inputs = stream.triple(*ks)
    bits = PayloadStream(rows).take(bits_per_triple(*ks))
    assert stream.position == bits_per_triple(*ks)
    assert bits[:64] == [(rows[0] >> (63 - p)) & 1 for p in range(64)]
    for matcher in range(2):
        for block in range(3):
            for step in (0, 17, 63):
                assert inputs[matcher][block][ks[matcher] + step] == bits[sign_bit_offset(*ks, matcher, block, step)]
    assert interleave([[0, 3], [1, 4], [2, 5]]) == [0, 1, 2, 3, 4, 5]


# ------------------------------------------------------------------
# Tone mapper
# ------------------------------------------------------------------

def test_mapper_rounding():
    assert tone_value(15, 4095) == TONE_LIMIT
    assert tone_value(-15, 4095) == -TONE_LIMIT
    assert tone_value(13, 3546) == TONE_LIMIT
    assert tone_value(13, 3545) == 1440
    assert tone_value(11, 4095) == 1408
    assert tone_value(1, 16) == 1
    assert tone_value(-1, 16) == 0
    assert tone_value(-1, 17) == -1
    assert tone_value(-3, 100) == -9


def test_reorder_semantics():
    entries = [make_entry(0, 4000), make_entry(5, 64, 1023), make_entry(32, 32), make_entry(63, 96)]
    real, imaginary = map_symbol(entries, [15, 3, -5, 7], [-15, -1, 9, 1])
    assert real[0] == 0 and real[64] == 0 and imaginary[0] == 0 and imaginary[64] == 0
    assert (real[5], imaginary[5]) == (6, -2)
    assert (real[32], imaginary[32]) == (-5, 9) and (real[96], imaginary[96]) == (-5, -9)
    assert (real[63], imaginary[63]) == (21, 3) and (real[65], imaginary[65]) == (21, -3)
    written = {5, 32, 63, 123, 96, 65}
    assert all(real[t] == 0 and imaginary[t] == 0 for t in range(128) if t not in written)


def test_tone_zero_consumes_amplitudes():
    rows = [int(row) for row in np.random.default_rng(9).integers(0, 1 << 62, size=30)]
    counts = ([8] * 8, [8] * 8)
    ks = (173, 173)
    entries = [make_entry(0, 2000), make_entry(9, 2000), make_entry(10, 2000)]
    result = run_lane(rows, counts, ks, [Bank(entries, 2047)] * 4)
    real, imaginary = result.spectra
    for symbol in range(4):
        for entry, tone in ((1, 9), (2, 10)):
            amplitude = 3 * symbol + entry
            assert real[symbol][tone] == tone_value(result.amplitudes[0][amplitude], 2000)
            assert imaginary[symbol][tone] == tone_value(result.amplitudes[1][amplitude], 2000)


def test_missing_amplitude_writes_zero():
    entries = [make_entry(7, 2000), make_entry(9, 2000), make_entry(7, 2000)]
    real, imaginary = map_symbol(entries, [5, 3, None], [-5, 1, None])
    assert (real[7], imaginary[7]) == (0, 0) and (real[121], imaginary[121]) == (0, 0)
    assert (real[9], imaginary[9]) == (tone_value(3, 2000), tone_value(1, 2000))


# ------------------------------------------------------------------
# Zero pad after a stop
# ------------------------------------------------------------------

# At k0 = k1 = 173 a cut of 584 bits ends 110 bits into m0b1, which leaves
# 8 chunks of m0b1 and 15 of each later block for the pad.
PAD_KS = (173, 173)
PAD_CUT = 584
PAD_CHUNKS = 8 + 3 * 15


def test_pad_after_16384_idle_cycles():
    timing = gearbox_after_stop(*PAD_KS, PAD_CUT, 1000)
    assert timing.rows_used == 0
    assert timing.pad_cycle == 17384
    assert timing.last_chunk_cycle == 17384 + PAD_CHUNKS - 1
    assert timing.ready_cycle == timing.last_chunk_cycle + 5


def test_pad_row_in_last_idle_cycle():
    # taken in idle cycle 16384: refill, four chunks, and a new wait of 16384
    timing = gearbox_after_stop(*PAD_KS, PAD_CUT, 1000, [17383])
    assert timing.rows_used == 1
    assert timing.pad_cycle == 17383 + 6 + 16384
    assert timing.last_chunk_cycle == timing.pad_cycle + PAD_CHUNKS - 4 - 1
    # one cycle later the pad has begun and the row is dropped
    timing = gearbox_after_stop(*PAD_KS, PAD_CUT, 1000, [17384])
    assert timing.rows_used == 0 and timing.pad_cycle == 17384


def test_pad_slowest_line_rate():
    # n = 1 and k0 = k1 = 0 deliver a row every 1,152 cycles, and a host
    # 8 rows behind leaves a gap of 9 intervals, which is cut without a pad
    rows = [1000 + 9 * 1152 + 1152 * index for index in range(5)]
    timing = gearbox_after_stop(0, 0, 64, 1000, rows)
    assert timing.pad_cycle is None and timing.rows_used == 5


def test_pad_rows_complete_triple():
    # 23 rows, one every 40 cycles, finish the triple without a pad
    rows = [1000 + 40 * index for index in range(23)]
    timing = gearbox_after_stop(*PAD_KS, PAD_CUT, 1000, rows)
    assert timing.pad_cycle is None
    assert timing.rows_used == -(-(bits_per_triple(*PAD_KS) - PAD_CUT) // 64)


def test_stop_output():
    rng = np.random.default_rng(13)
    counts = ([8] * 8, [8] * 8)
    per_triple = bits_per_triple(*PAD_KS)
    rows = [int(row) for row in rng.integers(0, 1 << 62, size=(per_triple + PAD_CUT) // 64)]
    late = [(2000, int(rng.integers(0, 1 << 62))), (18500, int(rng.integers(0, 1 << 62)))]
    entries = [make_entry(tone, 1500) for tone in range(1, 37)]
    result = run_stop(rows, counts, PAD_KS, Bank(entries, 2047), 1800, late)

    # the first late row is cut, the second comes after the pad has begun
    assert result.pad.rows_used == 1
    assert result.pad.pad_cycle == 2000 + 6 + 16384
    assert result.bits == 64 * (len(rows) + 1)

    # the open triple holds the payload bits, one late row and then zeros
    stream = PayloadStream(rows + [late[0][1]])
    bits = stream.take(64 * (len(rows) + 1))[per_triple:]
    expected = bits + [0] * (per_triple - len(bits))
    recovered = []
    for block in range(3):
        for matcher in range(2):
            amplitudes = result.amplitudes[matcher][192 + block:384:3]
            recovered += dematch_block(counts[matcher], PAD_KS[matcher], amplitudes)
    assert recovered == expected

    # entries before ready_cycle write zero tones, later ones take the triple
    flat = [(symbol, entry, index) for symbol, window in enumerate(result.schedule)
            for entry, index in enumerate(window)]
    resumed = [item for item in flat if item[2] is not None and item[2] >= 192]
    first_symbol, first_entry, first_index = resumed[0]
    assert first_index == 192 and len(resumed) == 192
    assert entry_cycle(first_symbol, first_entry, 36) == result.pad.ready_cycle
    assert all(index is None for symbol, entry, index in flat
               if 192 <= 36 * symbol + entry < 36 * first_symbol + first_entry)
    assert len(result.words) == 36 * len(result.schedule)


# ------------------------------------------------------------------
# IFFT
# ------------------------------------------------------------------

def reference_ifft(spectrum):
    """Straight transcription of the butterfly rule, one symbol of complex integers."""
    a = [(int(spectrum[0][bit_reverse(p, 7)]), int(spectrum[1][bit_reverse(p, 7)])) for p in range(128)]
    table = twiddle_table()
    for stage in range(1, 8):
        h = 1 << (stage - 1)
        for p in range(128):
            if p % (2 * h) >= h:
                continue
            wr, wi = table[(p % h) * 64 // h]
            ar, ai = a[p]
            br, bi = a[p + h]
            pr = (br * wr - bi * wi + 512) >> 10
            pi = (br * wi + bi * wr + 512) >> 10
            a[p] = ((ar + pr + 1) >> 1, (ai + pi + 1) >> 1)
            a[p + h] = ((ar - pr + 1) >> 1, (ai - pi + 1) >> 1)
    return a


def random_spectra(rng, count, limit=TONE_LIMIT):
    real = np.zeros((count, 128), dtype=np.int64)
    imaginary = np.zeros((count, 128), dtype=np.int64)
    for symbol in range(count):
        tones = rng.choice(np.arange(1, 64), size=int(rng.integers(1, 64)), replace=False)
        real[symbol, tones] = rng.integers(-limit, limit + 1, size=len(tones))
        imaginary[symbol, tones] = rng.integers(-limit, limit + 1, size=len(tones))
    real[:, 65:] = real[:, 63:0:-1]
    imaginary[:, 65:] = -imaginary[:, 63:0:-1]
    return real, imaginary


def rounding_bound(magnitude):
    """Worst-case error of a stage-7 output against the exact scaled transform.

    Per stage: error = (e_a + e_b W + b dW + r_product) / 2 + r_halving, with
    |b| at most the largest input magnitude.
    """
    half_lsb = 0.5 * math.sqrt(2)
    error = 0.0
    for upper, lower, wr, wi in STAGE_INDICES:
        twiddle_error = 0.0
        gain = 0.0
        exact = True
        span = int(lower[0] - upper[0])
        for index in set(((upper % span) * 64 // span).tolist()):
            quantized = complex(*TWIDDLES[index]) / 1024
            ideal = complex(math.cos(2 * math.pi * index / 128), math.sin(2 * math.pi * index / 128))
            twiddle_error = max(twiddle_error, abs(quantized - ideal))
            gain = max(gain, abs(quantized))
            exact = exact and TWIDDLES[index] in ((1024, 0), (0, 1024))
        product_rounding = 0.0 if exact else half_lsb
        error = (error * (1 + gain) + magnitude * twiddle_error + product_rounding) / 2 + half_lsb
    return error


def test_ifft_against_numpy():
    rng = np.random.default_rng(10)
    real, imaginary = random_spectra(rng, 3000)
    output, _ = ifft128(real, imaginary)
    exact = np.fft.ifft(real + 1j * imaginary, axis=-1).real
    error = np.abs(output - exact)
    bound = rounding_bound(TONE_LIMIT * math.sqrt(2))
    print("    ifft error: max %.3f mean %.3f, bound %.3f" % (error.max(), error.mean(), bound))
    assert error.max() <= bound
    assert error.mean() < 1.0


def test_ifft_against_transcription():
    rng = np.random.default_rng(11)
    real, imaginary = random_spectra(rng, 12)
    output = ifft128(real, imaginary)
    for symbol in range(12):
        expected = reference_ifft((real[symbol], imaginary[symbol]))
        assert [int(v) for v in output[0][symbol]] == [v[0] for v in expected]
        assert [int(v) for v in output[1][symbol]] == [v[1] for v in expected]


def test_ifft_fullscale_tones():
    tones = gen_cases.FULLSCALE_TONES
    patterns = np.arange(1 << 16)
    real = np.zeros((len(patterns), 128), dtype=np.int64)
    imaginary = np.zeros((len(patterns), 128), dtype=np.int64)
    for entry, tone in enumerate(tones):
        real[:, tone] = np.where((patterns >> (2 * entry)) & 1, -TONE_LIMIT, TONE_LIMIT)
        imaginary[:, tone] = np.where((patterns >> (2 * entry + 1)) & 1, -TONE_LIMIT, TONE_LIMIT)
        real[:, 128 - tone] = real[:, tone]
        imaginary[:, 128 - tone] = -imaginary[:, tone]
    peaks = {}
    ifft128(real, imaginary, peaks)
    print("    full-scale tones: stage data peak %d, product peak %d, sum peak %d"
          % (peaks["data"], peaks["product"], peaks["sum"]))
    assert peaks["data"] <= 2047 and peaks["product"] <= 2047
    pattern, peak = gen_cases.worst_sign_pattern(tones)
    assert peak == peaks["data"]


def aligned_spectrum(tones, pattern):
    real = np.zeros(128, dtype=np.int64)
    imaginary = np.zeros(128, dtype=np.int64)
    for entry, tone in enumerate(tones):
        real[tone] = -TONE_LIMIT if (pattern >> (2 * entry)) & 1 else TONE_LIMIT
        imaginary[tone] = -TONE_LIMIT if (pattern >> (2 * entry + 1)) & 1 else TONE_LIMIT
        real[128 - tone] = real[tone]
        imaginary[128 - tone] = -imaginary[tone]
    return real, imaginary


def test_ifft_peak_samples():
    # 36 full-scale tones add at most 1440 (|cos| + |sin|) / 64 each to one sample
    tones = np.arange(1, 64)
    bound = max(np.sort(np.abs(np.cos(2 * np.pi * tones * n / 128)) + np.abs(np.sin(2 * np.pi * tones * n / 128)))[-36:].sum()
                for n in range(128)) * TONE_LIMIT / 64
    highest = (0, None)
    lowest = (0, None)
    for position in range(128):
        chosen = gen_cases.peak_tones(position)
        for polarity in (1, -1):
            real, imaginary = aligned_spectrum(chosen, gen_cases.peak_pattern(chosen, position, polarity))
            sample = int(ifft128(real, imaginary)[0][position])
            highest = max(highest, (sample, position))
            lowest = min(lowest, (sample, position))
    print("    aligned full-scale tones: bound %.2f, samples %d at x[%d] and %d at x[%d]"
          % (bound, highest[0], highest[1], lowest[0], lowest[1]))
    assert highest[0] == 1110 and lowest[0] == -1109 and bound < 1110

    # the tones of the peak cases reach both extremes
    chosen = gen_cases.peak_tones(gen_cases.PEAK_POSITION)
    for position, polarity, expected in ((gen_cases.PEAK_POSITION, 1, 1110), (gen_cases.PEAK_LOW_POSITION, -1, -1109)):
        real, imaginary = aligned_spectrum(chosen, gen_cases.peak_pattern(chosen, position, polarity))
        assert int(ifft128(real, imaginary)[0][position]) == expected


def test_clip_levels_at_the_top():
    # the RTL compare x > L or x < -L on 12-bit samples, against the model's |x| > L
    samples = np.arange(-2048, 2048)
    for level in (0, 1, 1109, 2045, 2046, 2047, 2048, 4095):
        compare = (samples > level) | (samples < -level)
        assert np.array_equal(compare, np.abs(samples) > level)
    assert list(samples[np.abs(samples) > 2047]) == [-2048]
    assert list(samples[np.abs(samples) > 2046]) == [-2048, -2047, 2047]
    assert not np.any(np.abs(samples) > 2048)
    assert np.array_equal(clip_and_round(samples, 2047), clip_and_round(samples, 4095))


def test_ifft_overflow_detected():
    real = np.zeros(128, dtype=np.int64)
    imaginary = np.zeros(128, dtype=np.int64)
    real[0] = 2100
    try:
        ifft128(real, imaginary)
    except AssertionError:
        return
    raise AssertionError("out-of-range input was accepted")


# ------------------------------------------------------------------
# Prefix, clip and DAC words
# ------------------------------------------------------------------

def test_prefix_and_packing():
    samples = np.arange(128)
    extended = symbol_samples(samples)
    assert list(extended[:16]) == list(range(112, 128)) and list(extended[16:]) == list(range(128))
    assert list(clip_and_round([-3, -2, 1, 2, 5, 2047, -2048, 300, -300], 2047)) == [-1, 0, 0, 1, 1, 511, -512, 75, -75]
    assert list(clip_and_round([300, -300, 99], 100)) == [25, -25, 25]
    assert pack_cycles([1, -1, 511, -512]) == [1 | (0x3FF << 10) | (0x1FF << 20) | (0x200 << 30)]


# ------------------------------------------------------------------
# Generated cases
# ------------------------------------------------------------------

def test_cases_consistent():
    directory = gen_cases.CASES_DIRECTORY
    names = ("full", "partial20", "n1", "n35", "tone32", "tone1_32", "fullscale", "swap", "pad", "clip",
             "clip_swap", "clip_peak", "clip_none", "swap_short", "swap_long", "restart", "slow")
    for name in names:
        folder = os.path.join(directory, name)
        keys = {}
        for line in open(os.path.join(folder, "case.txt")):
            if not line.startswith("#"):
                key, value = line.split()
                keys[key] = value
        expected = open(os.path.join(folder, "expected.hex")).read().split()
        payload = open(os.path.join(folder, "payload.hex")).read().split()
        assert len(expected) == 36 * int(keys["symbols"]) and all(len(word) == 10 for word in expected)
        assert len(payload) == int(keys["rows"]) and all(len(row) == 16 for row in payload)
        for line in open(os.path.join(folder, "config.txt")):
            address, data = line.split()
            assert len(address) == 3 and len(data) == 8
        if keys["period"] == "1":
            bits = int(keys["triples"]) * int(keys["bits_per_triple"])
            assert bits == 64 * int(keys["rows"])
            assert 3 * 64 * int(keys["triples"]) == int(keys["n"]) * int(keys["symbols"])
        if "idle_cycle" in keys:
            complete = int(keys["triples"]) - 1
            assert 64 * int(keys["rows"]) - complete * int(keys["bits_per_triple"]) == int(keys["cut_bits"]) > 0
            assert int(keys["pad_cycle"]) == int(keys["idle_cycle"]) + 16384
        if os.path.exists(os.path.join(folder, "limited.hex")):
            masks = [int(mask, 16) for mask in open(os.path.join(folder, "limited.hex")).read().split()]
            assert len(masks) == len(expected) and all(0 <= mask <= 15 for mask in masks)
            assert sum(bin(mask).count("1") for mask in masks) == int(keys["clipped_samples"])
            if "clipped_before_swap" in keys:
                before = masks[:36 * int(keys["swap_symbol"])]
                assert sum(bin(mask).count("1") for mask in before) == int(keys["clipped_before_swap"])


def test_cases_reproducible():
    with tempfile.TemporaryDirectory() as scratch:
        for case in gen_cases.build_cases(64, ["tone1_32", "fullscale", "pad", "clip", "clip_swap", "clip_peak",
                                               "clip_none", "swap_short", "swap_long", "restart"]):
            gen_cases.write_case(case, scratch)
            names = ["config.txt", "payload.hex", "expected.hex", "case.txt"] + ["limited.hex"] * case.limited_file
            for name in names:
                assert filecmp.cmp(os.path.join(scratch, case.name, name),
                                   os.path.join(gen_cases.CASES_DIRECTORY, case.name, name), shallow=False)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception:
            failures += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
