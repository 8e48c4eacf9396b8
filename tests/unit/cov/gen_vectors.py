#!/usr/bin/env python3
"""Covariance unit bench vectors"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hbf_model as model  # noqa: E402

MASK48 = (1 << 48) - 1
MASK21 = (1 << 21) - 1
CHAIN_CASES = ("lines", "short", "singular", "range", "stress")


def frame_word(eps, k, first, subtract, complete, slot_new, slot_old, slot_centre, lane, buffer):
    """Packed hbf_pkg::frame_word_t, first field in the top bits."""
    word = eps
    for value, width in ((k, 3), (first, 1), (subtract, 1), (complete, 1), (slot_new, 4),
                         (slot_old, 4), (slot_centre, 4), (lane, 2), (buffer, 1)):
        word = (word << width) | value
    return word


def channel_word(sample, channel):
    re, im = sample[channel]
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def entry_word(pair):
    return ((pair[1] & MASK48) << 48) | (pair[0] & MASK48)


def sum_word(pair):
    return ((pair[1] & MASK21) << 21) | (pair[0] & MASK21)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# random samples for the covariance unit, full scale included

def corner(rng):
    return rng.choice((-32768, 32767))


def random_samples(count, seed):
    rng = random.Random(seed)
    patterns = [
        lambda c: (-32768, -32768),
        lambda c: (32767, 32767),
        lambda c: (-32768, 32767),
        lambda c: (32767, -32768),
        lambda c: (-32768, -32768) if c % 2 else (-32768, 32767),
        lambda c: (32767, -32768) if c % 2 else (-32768, -32768),
        lambda c: (-32768, 32767) if (c // 2) % 2 else (32767, 32767),
        lambda c: (0, 0),
    ]
    samples = [[pattern(c) for c in range(32)] for pattern in patterns]
    while len(samples) < count:
        kind = len(samples) % 3
        if kind == 0:
            samples.append([(corner(rng), corner(rng)) for _ in range(32)])
        elif kind == 1:
            samples.append([(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                            for _ in range(32)])
        else:
            scale = rng.choice((1, 16, 300, 4000))
            samples.append([(rng.randint(-scale, scale), rng.randint(-scale, scale))
                            for _ in range(32)])
    return samples


def write_covariance(folder, count, seed):
    os.makedirs(folder, exist_ok=True)
    samples = random_samples(count, seed)
    write_lines(os.path.join(folder, "samples.hex"),
                [channel_word(s, c) for s in samples for c in range(32)], 8)
    write_lines(os.path.join(folder, "entries.hex"),
                [entry_word(e) for s in samples for e in model.covariance(s)], 24)
    write_lines(os.path.join(folder, "sums.hex"),
                [sum_word(p) for s in samples for p in model.subarray_sums(s)], 11)
    write_lines(os.path.join(folder, "count.hex"), [len(samples)], 8)
    print(f"covariance: {len(samples)} samples")


# frames and windows of a case for the whole chain

def write_chain(folder, case, lanes):
    os.makedirs(folder, exist_ok=True)
    stream = model.read_stream(os.path.join(ROOT, "tests", "cases", case, "in.hex"))
    words = []
    samples = []
    count = 0
    window = 0
    for config, line in model.lines(stream):
        k = config.k
        for n, sample in enumerate(line):
            complete = n >= 2 * k
            words.append(frame_word(config.eps, k, int(n == 0), int(n >= 2 * k + 1),
                                    int(complete), count % 10, (count - 2 * k - 1) % 10,
                                    (count - k) % 10, window % lanes, (window // lanes) % 2))
            samples.append(sample)
            count += 1
            window += int(complete)
    results = model.windows(stream)
    assert len(results) == window

    write_lines(os.path.join(folder, "frames.hex"), words, 14)
    write_lines(os.path.join(folder, "samples.hex"),
                [channel_word(s, c) for s in samples for c in range(32)], 8)
    write_lines(os.path.join(folder, "updates.hex"),
                [entry_word(e) for r in results for e in r["S"]], 24)
    write_lines(os.path.join(folder, "pairs.hex"),
                [sum_word(p) for r in results for p in r["subarray_int"]], 11)
    write_lines(os.path.join(folder, "words.hex"),
                [r["buffer"].get(a, 0) for r in results for a in range(44)], 16)
    write_lines(os.path.join(folder, "pivots.hex"),
                [d for r in results for d in r["diagonal"]], 8)
    write_lines(os.path.join(folder, "count.hex"), [len(samples), len(results)], 8)
    print(f"{case}: {len(samples)} frames, {len(results)} windows at LANES = {lanes}")


def main():
    parser = argparse.ArgumentParser(description="Write the covariance unit bench vectors.")
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--samples", type=int, default=48)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    write_covariance(os.path.join(args.folder, "covariance"), args.samples, args.seed)
    for case in CHAIN_CASES:
        write_chain(os.path.join(args.folder, case), case, args.lanes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
