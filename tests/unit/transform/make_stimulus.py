#!/usr/bin/env python3
# ==================================================================
# make_stimulus.py   Random windows and expected DAC words
# ==================================================================

import argparse
import os
import random

from transform_model import SYMBOL_CYCLES, TONE_LIMIT, symbol_words

LATENCY_LIMIT = 88
RESET_CYCLES = 80


# ------------------------------------------------------------------
# Tone lists
# ------------------------------------------------------------------

def mapper_value(rng):
    amplitude = rng.choice([1, 3, 5, 7, 9, 11, 13, 15]) * rng.choice([-1, 1])
    gain = rng.randrange(4096)
    return max(-TONE_LIMIT, min(TONE_LIMIT, (amplitude * gain + 16) >> 5))


def tone_list(rng):
    kind = rng.choice(["uniform", "uniform", "mapper", "full", "aligned", "tone32", "edge"])
    n = rng.choice([0, 1, 2, 20, 35, 36, rng.randint(0, 36), rng.randint(30, 36)])
    if kind == "tone32":
        n = max(n, 1)
    tones = []
    for e in range(n):
        if kind == "tone32" and e == n - 1:
            tone = 32
        elif rng.random() < 0.04:
            tone = 0
        elif rng.random() < 0.08:
            tone = rng.choice([1, 31, 32, 33, 63])
        else:
            tone = rng.randint(1, 63)
        if kind == "uniform":
            value = (rng.randint(-TONE_LIMIT, TONE_LIMIT), rng.randint(-TONE_LIMIT, TONE_LIMIT))
        elif kind == "mapper":
            value = (mapper_value(rng), mapper_value(rng))
        elif kind == "full":
            value = (rng.choice([-TONE_LIMIT, TONE_LIMIT]), rng.choice([-TONE_LIMIT, TONE_LIMIT]))
        elif kind == "aligned":
            value = (TONE_LIMIT, TONE_LIMIT) if rng.random() < 0.9 else (-TONE_LIMIT, -TONE_LIMIT)
        elif kind == "edge":
            value = (rng.choice([-TONE_LIMIT, -1, 0, 1, TONE_LIMIT]), rng.choice([-TONE_LIMIT, -1, 0, 1, TONE_LIMIT]))
        else:
            value = (rng.randint(-TONE_LIMIT, TONE_LIMIT), rng.randint(-TONE_LIMIT, TONE_LIMIT))
        tones.append((tone, value[0], value[1]))
    return tones


def clip_value(rng):
    return rng.choice([0, 1, 2, 3, 100, 500, 1000, 1500, 2000, 2045, 2046, 2047, 4095,
                       rng.randint(0, 2047), rng.randint(0, 2047), rng.randint(0, 2047)])


# ------------------------------------------------------------------
# Schedule
# ------------------------------------------------------------------

def window_starts(rng, args):
    """Start cycles of the windows and the reset interval, if any."""
    first = rng.randrange(SYMBOL_CYCLES)
    count = args.windows + 6
    if args.reset_at is None:
        return [first + SYMBOL_CYCLES * w for w in range(count)], None

    # The mapper and the window timer share the reset: windows stop at the
    # reset and resume after it on a new phase.
    release = args.reset_at + RESET_CYCLES
    starts = [first + SYMBOL_CYCLES * w for w in range(count) if first + SYMBOL_CYCLES * w < args.reset_at]
    resume = release + rng.randrange(2 * SYMBOL_CYCLES)
    starts += [resume + SYMBOL_CYCLES * w for w in range(count - len(starts))]
    return starts, (args.reset_at, release)


def build(args):
    rng = random.Random(args.seed)
    starts, reset = window_starts(rng, args)
    total_windows = len(starts)
    cycles = starts[-1] + SYMBOL_CYCLES + args.output_latency + 2 * SYMBOL_CYCLES

    # Bank runs of one to eight windows, flush windows idle at the end
    banks = []
    bank = rng.randrange(2)
    while len(banks) < total_windows:
        banks.extend([bank] * rng.randint(1, 8))
        bank ^= 1
    banks = banks[:total_windows]
    half = rng.randrange(2)

    inputs = [dict(start=0, half=0, bank=0, active=0, we=0, tone=0, i=0, q=0, reset=0) for _ in range(cycles)]
    clip_changes = [(0, 0, clip_value(rng)), (0, 1, clip_value(rng))]
    clip_now = [clip_changes[0][2], clip_changes[1][2]]
    windows = []
    last_of_bank = {}

    for w, start in enumerate(starts):
        active = 1 if w < args.windows and rng.random() < 0.85 else 0
        bank = banks[w]
        tones = tone_list(rng) if w < args.windows or rng.random() < 0.5 else []

        # A bank's clip level changes only while none of its symbols is in
        # flight, from the end of its last output to the start of its next window.
        if w > 0 and banks[w - 1] != bank and bank in last_of_bank and rng.random() < 0.8:
            earliest = last_of_bank[bank] + args.output_latency + SYMBOL_CYCLES
            latest = start - 1
            if earliest <= latest:
                clip_now[bank] = clip_value(rng)
                clip_changes.append((rng.randint(earliest, latest), bank, clip_now[bank]))
        last_of_bank[bank] = start

        stop = reset[0] if reset and start < reset[0] else cycles
        inputs[start]["start"] = 1
        for offset in range(SYMBOL_CYCLES):
            if start + offset < stop:
                inputs[start + offset].update(half=half, bank=bank, active=active)
        last_tone = None
        for e, (tone, i, q) in enumerate(tones):
            cycle = start + SYMBOL_CYCLES - len(tones) + e + args.tone_delay
            if cycle < stop:
                inputs[cycle].update(we=1, tone=tone, i=i & 0xFFF, q=q & 0xFFF)
                last_tone = cycle
        cut = reset is not None and start < reset[0] < start + args.output_latency + SYMBOL_CYCLES
        windows.append(dict(start=start, active=active, bank=bank, tones=tones, clip=clip_now[bank],
                            last_tone=last_tone, cut=cut))
        half ^= 1

    # Clip levels per cycle
    clip = [[0, 0] for _ in range(cycles)]
    level = [0, 0]
    changes = sorted(clip_changes)
    index = 0
    for cycle in range(cycles):
        while index < len(changes) and changes[index][0] <= cycle:
            level[changes[index][1]] = changes[index][2]
            index += 1
        clip[cycle] = list(level)

    expected = [0] * cycles
    owner = [None] * cycles
    for window in windows:
        words = symbol_words(window["tones"], window["clip"], window["active"])
        for j, word in enumerate(words):
            expected[window["start"] + args.output_latency + j] = word
            owner[window["start"] + args.output_latency + j] = window

    # From a reset on, the port sends zeros until the first window after it
    # comes out. The words in flight still show in the cycle of the reset and
    # the three after it, which are not checked.
    if reset:
        for cycle in range(reset[0], reset[1]):
            inputs[cycle]["reset"] = 1
        for cycle in range(reset[0], cycles):
            if owner[cycle] is not None and owner[cycle]["start"] < reset[0]:
                expected[cycle] = None if cycle < reset[0] + 4 else 0
        for window in windows:
            if window["cut"]:
                window["active"] = 0

    return inputs, clip, expected, windows, len(changes) - 2


def summary(windows, expected, clip_changes):
    active = [w for w in windows if w["active"]]
    samples = [(word >> (10 * lane)) & 0x3FF for word in expected if word is not None for lane in range(4)]
    figures = {
        "active symbols": len(active),
        "idle symbols": len(windows) - len(active),
        "symbols with tone 32": sum(any(t == 32 for t, _, _ in w["tones"]) for w in active),
        "full-scale symbols": sum(bool(w["tones"]) and all(abs(i) == TONE_LIMIT and abs(q) == TONE_LIMIT
                                                           for t, i, q in w["tones"]) for w in active),
        "bank switches": sum(a["bank"] != b["bank"] for a, b in zip(active, active[1:])),
        "clip level changes": clip_changes,
        "samples at +511": samples.count(511),
        "samples at -512": samples.count(512),
    }
    return ", ".join(f"{key} {value}" for key, value in figures.items())


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

def write_files(args, inputs, clip, expected, windows):
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for value, levels in zip(inputs, clip):
            word = (value["start"] | value["half"] << 1 | value["bank"] << 2 | value["active"] << 3
                    | value["we"] << 4 | value["tone"] << 5 | value["i"] << 11 | value["q"] << 23
                    | levels[0] << 35 | levels[1] << 47 | value["reset"] << 59)
            f.write(f"{word:016x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for word in expected:
            f.write(f"{1 << 40 | word:011x}\n" if word is not None else f"{0:011x}\n")
    with open(os.path.join(args.out, "windows.hex"), "w") as f:
        for window in windows:
            timed = window["active"] and window["last_tone"] is not None
            last_tone = window["last_tone"] if timed else 0
            f.write(f"{window['start']:08x}{last_tone:08x}{int(bool(timed)):08x}\n")
    with open(os.path.join(args.out, "case.txt"), "w") as f:
        f.write(f"cycles {len(inputs)}\n")
        f.write(f"windows {len(windows)}\n")
        f.write(f"active {sum(w['active'] for w in windows)}\n")
        f.write(f"seed {args.seed}\n")


def main():
    parser = argparse.ArgumentParser(description="Transform path unit test case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--windows", type=int, default=200)
    parser.add_argument("--output-latency", type=int, required=True)
    parser.add_argument("--tone-delay", type=int, default=2)
    parser.add_argument("--reset-at", type=int, default=None)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    latency = args.output_latency - (SYMBOL_CYCLES - 1 + args.tone_delay)
    if latency > LATENCY_LIMIT:
        raise SystemExit(f"latency {latency} cycles exceeds {LATENCY_LIMIT}")

    inputs, clip, expected, windows, clip_changes = build(args)
    write_files(args, inputs, clip, expected, windows)
    print(f"case seed {args.seed}: {len(inputs)} cycles, {summary(windows, expected, clip_changes)}")


if __name__ == "__main__":
    main()
