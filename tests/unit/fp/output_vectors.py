#!/usr/bin/env python3
"""Output stage vectors from the reference model"""

import argparse
import glob
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hbf_fp as fp  # noqa: E402
import hbf_model as model  # noqa: E402

SYNTHETIC = 600
SPECIAL = [fp.POS_ZERO, fp.NEG_ZERO, 0x00000001, 0x807FFFFF, fp.MIN_NORMAL, fp.MAX_FINITE,
           0xFF7FFFFF, fp.POS_INF, fp.NEG_INF, fp.NAN, 0xFFC00001, fp.ONE, 0xBF800000]


def line(w_prime, s, r):
    _, z = model.output(w_prime, r, s)
    words = ["%08x" % r]
    words += ["%016x" % model.pack(w) for w in w_prime]
    words += ["%016x" % model.pack(value) for value in s]
    words.append("%016x" % model.pack(z))
    return "".join(words)


def case_windows():
    """Windows of every test case, as the solver hands them over."""
    lines = []
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*", "in.hex"))):
        stream = model.read_stream(path)
        windows = model.windows(stream)
        for window in windows:
            lines.append(line(window["w_prime"], window["s"], window["r"]))
        print("  %-10s %4d windows" % (os.path.basename(os.path.dirname(path)), len(windows)),
              flush=True)
    return lines


def random_value(rng, low, high):
    choice = rng.random()
    if choice < 0.08:
        return rng.choice(SPECIAL)
    if choice < 0.12:
        return rng.getrandbits(32)
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def synthetic_windows(rng):
    """Random operands, narrow exponents for cancellation and wide ones for overflow and underflow."""
    lines = []
    for count in range(SYNTHETIC):
        low, high = ((120, 134), (60, 190), (1, 254))[count % 3]
        w_prime = [(random_value(rng, low, high), random_value(rng, low, high)) for _ in range(8)]
        s = [(random_value(rng, low, high), random_value(rng, low, high)) for _ in range(8)]
        r = random_value(rng, low, high)
        lines.append(line(w_prime, s, r))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the output stage vectors from the model.")
    parser.add_argument("output", help="vector file to write")
    args = parser.parse_args()

    print("output stage vectors:", flush=True)
    lines = case_windows()
    lines += synthetic_windows(random.Random(21))
    print("  %-10s %4d windows" % ("synthetic", SYNTHETIC))
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("  wrote %d windows to %s" % (len(lines), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
