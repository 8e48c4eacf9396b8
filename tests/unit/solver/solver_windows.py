#!/usr/bin/env python3
"""Solver lane bench windows"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hbf_fp as fp  # noqa: E402
import hbf_model  # noqa: E402

# windows taken from each case, in this order
SOURCES = [
    ("singular", None),
    ("workload", 8),
    ("stress", 8),
    ("range", 8),
]

ADDRESSES = list(range(28)) + list(range(36, 44))

# pivots that the converter does not give but the clamp must handle
MINUS_ONE = 0xBF800000
SUBNORMAL = 0x00000001
NEGATIVE_NAN = 0xFFC00000


def special_windows():
    """Windows with negative, zero, subnormal and NaN pivots.

    The row of the special pivot is decoupled from the others, so that a clamped
    pivot gives finite weights and a wrong clamp shows in w'.
    """
    generator = random.Random(7)

    def base(decoupled):
        diagonal = [fp.from_float(generator.uniform(20.0, 40.0)) for _ in range(8)]
        upper = {}
        for j in range(8):
            for i in range(j + 1, 8):
                if j in decoupled or i in decoupled:
                    upper[(j, i)] = (fp.POS_ZERO, fp.POS_ZERO)
                else:
                    upper[(j, i)] = (fp.from_float(generator.uniform(-1.0, 1.0)),
                                     fp.from_float(generator.uniform(-1.0, 1.0)))
        sums = [(fp.from_float(generator.uniform(-100.0, 100.0)),
                 fp.from_float(generator.uniform(-100.0, 100.0))) for _ in range(8)]
        return diagonal, upper, sums

    windows = []
    # The first pivot is taken before any subtraction, which would flush a subnormal.
    for value, index in ((SUBNORMAL, 0), (NEGATIVE_NAN, 0), (MINUS_ONE, 2), (fp.NEG_ZERO, 3),
                         (fp.POS_ZERO, 6), (fp.NAN, 4), (fp.POS_INF, 5)):
        diagonal, upper, sums = base({index})
        diagonal[index] = value
        windows.append((diagonal, upper, sums))

    # a pivot that turns negative after its subtraction: d1 = 1 - |2|^2
    diagonal, upper, sums = base({0, 1})
    diagonal[0] = fp.ONE
    diagonal[1] = fp.ONE
    upper[(0, 1)] = (fp.from_float(2.0), fp.POS_ZERO)
    windows.append((diagonal, upper, sums))
    return windows


def main():
    parser = argparse.ArgumentParser(description="Write the lane bench windows from the model.")
    parser.add_argument("output", help="hex file for the bench")
    args = parser.parse_args()

    lines = []
    count = 0
    clamped = 0
    nan = 0
    for case, limit in SOURCES:
        path = os.path.join(ROOT, "tests", "cases", case, "in.hex")
        results = hbf_model.windows(hbf_model.read_stream(path))
        if limit is not None:
            results = results[:limit]
        for window in results:
            words = window["buffer"]
            lines += ["%016x" % d for d in window["diagonal"]]
            lines += ["%016x" % words[a] for a in ADDRESSES]
            lines += ["%016x" % hbf_model.pack(w) for w in window["w_prime"]]
            lines.append("%016x" % window["r"])
            count += 1
            clamped += sum(window["clamped"])
            nan += any(hbf_model.fp.is_nan(x) for w in window["w_prime"] for x in w)
        print("solver windows: %d from %s" % (len(results), case))

    specials = special_windows()
    for diagonal, upper, sums in specials:
        result = hbf_model.solve(diagonal, upper)
        words = hbf_model.converter_words(upper, sums)
        lines += ["%016x" % d for d in diagonal]
        lines += ["%016x" % words[a] for a in ADDRESSES]
        lines += ["%016x" % hbf_model.pack(w) for w in result["w_prime"]]
        lines.append("%016x" % result["r"])
        count += 1
        clamped += sum(raw != fixed for raw, fixed in zip(result["pivot_raw"], result["pivot"]))
        nan += any(fp.is_nan(x) for w in result["w_prime"] for x in w)
    print("solver windows: %d with special pivots" % len(specials))

    with open(args.output, "w") as handle:
        handle.write("%016x\n" % count)
        handle.write("\n".join(lines) + "\n")
    print("solver windows: %d windows, %d clamped pivots, %d with a NaN weight, in %s"
          % (count, clamped, nan, args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
