#!/usr/bin/env python3
"""helicon-bf length bit probe"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import hbf_model as model  # noqa: E402

SANITIZE = model.sanitize


def held(bit, value):
    """sanitize with one bit of the configured length held at value"""
    def sanitize(word):
        length = (word >> 48) & 0xFFFF
        length = length | (1 << bit) if value else length & ~(1 << bit)
        return SANITIZE((word & ~(0xFFFF << 48)) | (length << 48))
    return sanitize


def outputs(beats):
    return [window["out"] for window in model.windows(beats)]


def main():
    # build every case and its outputs as the model gives them
    cases = {name: build(np.random.default_rng(seed)).beats for name, build, seed in gen_cases.CASES}
    expected = {name: outputs(beats) for name, beats in cases.items()}

    # hold each bit and list the cases whose outputs change
    unseen = 0
    for value in (0, 1):
        for bit in range(16):
            model.sanitize = held(bit, value)
            seen = [name for name, beats in cases.items() if outputs(beats) != expected[name]]
            model.sanitize = SANITIZE
            unseen += not seen
            print("length bit %2d held at %d: %s" % (bit, value, ", ".join(seen) or "seen by no case"),
                  flush=True)
    print("%d of 32 held bits are seen by no case" % unseen)
    return 0


if __name__ == "__main__":
    sys.exit(main())
