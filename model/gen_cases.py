#!/usr/bin/env python3
"""helicon-bf test case generator"""

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hbf_fp as fp  # noqa: E402
import hbf_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FULL_POSITIVE = 32767
FULL_NEGATIVE = -32768
HUGE_EPS = 0x7F000000

# Real samples whose channels 5 to 31 are equal (channels 0 to 4, then the common value).
# With these, pivot 6 rounds to -2 or below and clamps, so |U(6,7)|^2 overflows and pivot 7
# becomes -inf. y_6 is exactly zero, which keeps the output finite. Found by search with the model.
EQUAL_TAIL_SAMPLES = [
    ([9874, -28599, 6980, -2863, -30537], 2579),
    ([-18799, -5438, 18257, 26765, -14559], 26852),
]


# stream building

class Stream:
    def __init__(self):
        self.beats = []

    def config(self, eps, k, n, reserved_low=0, reserved_high=0):
        self.beats.append((model.CONFIG_BEAT, model.config_word(eps, k, n, reserved_low,
                                                                 reserved_high)))

    def sample(self, sample, inserts=None):
        """Add one sample; inserts maps a beat number to configuration words sent before it."""
        for beat, word in enumerate(model.sample_words(sample)):
            for extra in (inserts or {}).get(beat, []):
                self.beats.append((model.CONFIG_BEAT, extra))
            self.beats.append((model.SAMPLE_BEAT, word))

    def samples(self, samples):
        for sample in samples:
            self.sample(sample)


def fp_bits(value):
    return fp.from_float(value)


def random_samples(rng, count, amplitude=8000):
    data = rng.integers(-amplitude, amplitude + 1, size=(count, model.CHANNELS, 2))
    return [[(int(c[0]), int(c[1])) for c in s] for s in data]


def echo_samples(rng, count, echoes=4, noise=60.0):
    """Plane-wave echoes with Gaussian depth envelopes over the 32 channels, plus noise."""
    channel = np.arange(model.CHANNELS)
    depth = np.arange(count)
    field = np.zeros((count, model.CHANNELS), dtype=complex)
    for _ in range(echoes):
        angle = rng.uniform(-0.35, 0.35)
        centre = rng.uniform(0, count)
        width = rng.uniform(8, 40)
        amplitude = rng.uniform(1500, 6000)
        carrier = rng.uniform(0.2, 1.2)
        phase = rng.uniform(0, 2 * np.pi)
        envelope = amplitude * np.exp(-0.5 * ((depth - centre) / width) ** 2)
        steering = np.exp(1j * np.pi * np.sin(angle) * channel)
        field += (envelope * np.exp(1j * (carrier * depth + phase)))[:, None] * steering[None, :]
    field += noise * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))
    real = np.clip(np.rint(field.real), -8000, 8000).astype(int)
    imag = np.clip(np.rint(field.imag), -8000, 8000).astype(int)
    return [[(int(real[n, c]), int(imag[n, c])) for c in channel] for n in depth]


def constant(value):
    return [value] * model.CHANNELS


# cases

def case_workload(rng):
    stream = Stream()
    stream.config(fp_bits(2.0 ** -6), 2, 256)
    stream.samples(echo_samples(rng, 256))
    return stream


def case_lines(rng):
    stream = Stream()
    first = random_samples(rng, 20)
    second = random_samples(rng, 12)
    third = random_samples(rng, 5)
    fourth = random_samples(rng, 16)

    # line of K 4, N 20, next configuration in its middle
    stream.config(fp_bits(2.0 ** -6), 4, 20)
    stream.samples(first[:10])
    stream.config(fp_bits(2.0 ** -4), 1, 12)
    stream.samples(first[10:])

    # line of K 1, N 12, a configuration inside a later sample that is overridden
    stream.samples(second[:7])
    stream.sample(second[7], {4: [model.config_word(fp_bits(2.0 ** -5), 3, 9)]})
    stream.samples(second[8:])

    # line of K 0, N 5 configured inside its own first sample
    stream.sample(third[0], {3: [model.config_word(fp_bits(2.0 ** -3), 0, 5)]})
    stream.sample(third[1])
    stream.sample(third[2], {5: [model.config_word(fp_bits(2.0 ** -7), 4, 16)]})
    stream.samples(third[3:])

    # line of K 4, N 16
    stream.samples(fourth)
    return stream


def case_range(rng):
    stream = Stream()
    lines = [
        (0xBF000000, 5, 10, 0, 0),
        (0x80000000, 6, 10, 0, 0),
        (0x7F800000, 7, 10, 0, 0),
        (0x7FC00001, 2, 8, 0, 0),
        (0xFF800000, 1, 6, 0, 0),
        (0x00000123, 1, 6, 0, 0),
        (0x807FFFFF, 0, 3, 0, 0),
        (0x3D000000, 2, 7, 0x1FFF, (1 << 64) - 1),
        (0x3C800000, 1, 7, 0x0AAA, 0x0123456789ABCDEF),
    ]
    for eps, k, n, low, high in lines:
        stream.config(eps, k, n, low, high)
        stream.samples(random_samples(rng, n))

    # N of 0 is 65536 samples, so only the start of that line is sent
    stream.config(fp_bits(2.0 ** -6), 1, 0)
    stream.samples(random_samples(rng, 12))
    return stream


def case_long(rng):
    stream = Stream()

    # N of 0x8009 sets the top bit of the length field, so only the line's start is sent
    stream.config(fp_bits(2.0 ** -6), 2, 0x8009)
    stream.samples(random_samples(rng, 24))
    return stream


def case_short(rng):
    stream = Stream()
    stream.config(fp_bits(2.0 ** -6), 0, 1)
    stream.samples(random_samples(rng, 1))

    # three back-to-back configuration beats, the last counts
    stream.config(fp_bits(2.0 ** -6), 2, 100)
    stream.config(fp_bits(2.0 ** -2), 1, 50)
    stream.config(fp_bits(2.0 ** -5), 3, 6)
    stream.samples(random_samples(rng, 6))

    for k, n in ((4, 9), (0, 3), (4, 12), (2, 5), (1, 2)):
        stream.config(fp_bits(2.0 ** -6), k, n)
        stream.samples(random_samples(rng, n))
    return stream


def case_eps(rng):
    stream = Stream()
    damaged = lambda eps, k, n: model.config_word(eps, k, n)

    # one line for each class of eps, most damaged ones after a usable one
    lines = [
        (fp_bits(2.0 ** -3), 1, 4),
        (fp.NEG_ZERO, 1, 4),
        (fp_bits(2.0 ** -2), 1, 4),
        (fp_bits(-0.25), 1, 4),
        (fp.POS_ZERO, 1, 4),
        (fp.POS_INF, 0, 3),
        (0x00000123, 1, 4),
        (fp.NEG_INF, 2, 6),
        (fp_bits(2.0 ** -5), 1, 4),
        (0x7FC12345, 1, 4),
        (fp_bits(2.0 ** -4), 1, 4),
        (0x807FFFFF, 7, 9),
        (fp_bits(2.0 ** -1), 1, 4),
        (0xFFA00001, 1, 4),
        (fp.MIN_NORMAL, 1, 4),
        (fp_bits(-(2.0 ** -6)), 1, 3),
    ]
    for eps, k, n in lines:
        stream.config(eps, k, n)
        stream.samples(random_samples(rng, n))

    # damaged beat inside a line's last sample applies to the next line only
    stream.config(fp_bits(2.0 ** -3), 1, 4)
    block = random_samples(rng, 4)
    stream.samples(block[:3])
    stream.sample(block[3], {4: [damaged(0xC0000000, 1, 4)]})
    stream.samples(random_samples(rng, 4))

    # damaged beat between the beats of a line's first sample applies to that line
    stream.config(fp_bits(2.0 ** -2), 2, 9)
    block = random_samples(rng, 5)
    stream.sample(block[0], {2: [damaged(0xFFC00000, 1, 5)]})
    stream.samples(block[1:])

    # the same just before the first sample's last beat, then +0 overrides a damaged beat there
    stream.config(fp_bits(2.0 ** -4), 1, 6)
    block = random_samples(rng, 4)
    stream.sample(block[0], {7: [damaged(0x80000000, 1, 4)]})
    stream.samples(block[1:])
    block = random_samples(rng, 4)
    stream.config(0xBF800000, 1, 4)
    stream.sample(block[0], {6: [model.config_word(fp.POS_ZERO, 1, 4)]})
    stream.samples(block[1:])

    # back to back: damaged then usable, usable then damaged
    stream.config(fp.NEG_INF, 0, 3)
    stream.config(fp_bits(2.0 ** -5), 1, 4)
    stream.samples(random_samples(rng, 4))
    stream.config(fp_bits(2.0 ** -5), 0, 3)
    stream.config(0x7F800001, 1, 4)
    stream.samples(random_samples(rng, 4))

    # damaged beat in the middle of a line, then overridden before the next line
    stream.config(fp_bits(2.0 ** -3), 1, 5)
    block = random_samples(rng, 5)
    stream.samples(block[:2])
    stream.sample(block[2], {3: [damaged(0xFF800000, 1, 4)]})
    stream.samples(block[3:])
    stream.config(fp.POS_ZERO, 1, 4)
    stream.samples(random_samples(rng, 4))
    return stream


def full_scale_patterns(rng):
    """Samples of +32767 and -32768 that drive the windowed sums to their extremes."""
    low = FULL_NEGATIVE
    high = FULL_POSITIVE
    rotation = [(low, low), (high, low), (high, high), (low, high)]
    return [
        constant((low, low)),
        constant((high, high)),
        [(low, low) if c % 2 == 0 else (high, high) for c in range(model.CHANNELS)],
        [(low, high) if c % 2 == 0 else (high, low) for c in range(model.CHANNELS)],
        [rotation[c % 4] for c in range(model.CHANNELS)],
        [rotation[(-c) % 4] for c in range(model.CHANNELS)],
        [(low, low) if (c // 2) % 2 == 0 else (high, high) for c in range(model.CHANNELS)],
        [(int(a), int(b)) for a, b in rng.choice([low, high], size=(model.CHANNELS, 2))],
    ]


def case_singular(rng):
    stream = Stream()

    # silence without loading
    stream.config(fp.POS_ZERO, 1, 4)
    stream.samples([constant((0, 0))] * 4)

    # full-scale patterns, each held over a whole window
    for pattern in full_scale_patterns(rng):
        stream.config(fp_bits(2.0 ** -6), 4, 9)
        stream.samples([pattern] * 9)

    # rank-one window: a plane wave at a quarter turn per channel without loading
    quarter = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    stream.config(fp.POS_ZERO, 2, 6)
    for _ in range(6):
        a, b = (int(v) for v in rng.integers(-8000, 8001, size=2))
        sample = []
        for c in range(model.CHANNELS):
            re, im = quarter[c % 4]
            sample.append((a * re - b * im, a * im + b * re))
        stream.sample(sample)

    # loading that overflows to +inf on every pivot
    stream.config(HUGE_EPS, 0, 1)
    stream.samples(random_samples(rng, 1))

    # channels 0 to 24 silent without loading, so pivot 0 is +0 under a nonzero trace
    stream.config(fp.POS_ZERO, 1, 3)
    stream.samples([leading_silence(rng, 25) for _ in range(3)])

    # channels 0 to 26 silent, so three pivots clamp and r flushes to zero
    stream.config(fp.POS_ZERO, 0, 1)
    stream.sample(leading_silence(rng, 27))

    # rows 5 to 7 equal, one window for each solver lane
    stream.config(fp.POS_ZERO, 0, len(EQUAL_TAIL_SAMPLES))
    for head, tail in EQUAL_TAIL_SAMPLES:
        stream.sample([(value, 0) for value in head] + [(tail, 0)] * (model.CHANNELS - 5))
    return stream


def leading_silence(rng, silent):
    data = rng.integers(-8000, 8001, size=(model.CHANNELS - silent, 2))
    return [(0, 0)] * silent + [(int(a), int(b)) for a, b in data]


def check_singular(results):
    """Confirm that the windows after the rank-one line reach their corners."""
    huge, leading, flush = results[12:15]
    equal_tail = results[15:]
    checks = [
        ("loading overflows", huge["delta"] == fp.POS_INF and fp.is_nan(huge["z"][0])),
        ("pivot 0 is +0 under a nonzero trace",
         leading["pivot_raw"][0] == fp.POS_ZERO and leading["trace"] > 0
         and leading["clamped"] == [True] + [False] * 7),
        ("r flushes to zero", flush["clamped"][:3] == [True] * 3
         and fp.to_float(flush["den"]) > 2.0 ** 127 and flush["den"] != fp.POS_INF
         and flush["r"] == fp.POS_ZERO),
    ]
    for w in equal_tail:
        checks.append(("pivot 7 is -inf with a finite output",
                       fp.to_float(w["pivot_raw"][6]) <= -2.0
                       and w["pivot_raw"][7] == fp.NEG_INF
                       and w["y"][6] == (fp.POS_ZERO, fp.POS_ZERO)
                       and not any(fp.is_nan(v) or (v & 0x7F800000) == 0x7F800000 for v in w["z"])))
    for w, (name, passed) in zip(results[12:], checks):
        print("  singular centre %d of line %d: %s: %s" % (w["centre"], w["line"], name,
                                                          "yes" if passed else "NO"), flush=True)
    return all(passed for _, passed in checks)


def case_stress(rng):
    stream = Stream()
    for n in (15, 12, 13):
        k = int(rng.integers(0, 5))
        eps = fp_bits(float(2.0 ** rng.integers(-10, 0)))
        stream.config(eps, k, n)
        stream.samples(random_samples(rng, n, amplitude=int(rng.integers(100, 32768))))
    return stream


def case_reset_a(rng):
    stream = Stream()
    stream.config(fp_bits(2.0 ** -5), 1, 7)
    stream.samples(random_samples(rng, 12))
    return stream


def case_reset_b(rng):
    stream = Stream()
    stream.samples(random_samples(rng, 12))
    return stream


CORNERS = {"singular": check_singular}

CASES = [
    ("workload", case_workload, 1),
    ("lines", case_lines, 2),
    ("range", case_range, 3),
    ("short", case_short, 4),
    ("singular", case_singular, 5),
    ("stress", case_stress, 6),
    ("reset_a", case_reset_a, 7),
    ("reset_b", case_reset_b, 8),
    ("eps", case_eps, 9),
    ("long", case_long, 10),
]


# files

def write_case(directory, stream, results):
    os.makedirs(directory, exist_ok=True)
    model.write_stream(os.path.join(directory, "in.hex"), stream.beats)
    with open(os.path.join(directory, "out.hex"), "w") as handle:
        for w in results:
            handle.write("%016x\n" % w["out"])
    with open(os.path.join(directory, "count.hex"), "w") as handle:
        handle.write("%x\n%x\n" % (len(stream.beats), len(results)))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder of the cases (default tests/cases)")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()

    names = [name for name, _, _ in CASES]
    unknown = [name for name in args.cases if name not in names]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))

    start = time.time()
    total_clamped = 0
    total_nan = 0
    missed = []
    for name, build, seed in CASES:
        if args.cases and name not in args.cases:
            continue
        stream = build(np.random.default_rng(seed))
        results = model.windows(stream.beats)
        write_case(os.path.join(args.out, name), stream, results)

        line_list = model.lines(stream.beats)
        samples = sum(len(s) for _, s in line_list)
        clamped = sum(sum(w["clamped"]) for w in results)
        nan_outputs = sum(1 for w in results if fp.is_nan(w["z"][0]) or fp.is_nan(w["z"][1]))
        total_clamped += clamped
        total_nan += nan_outputs
        print("%-9s beats %5d  samples %4d  lines %3d  outputs %4d  clamped pivots %3d  "
              "NaN outputs %2d" % (name, len(stream.beats), samples, len(line_list),
                                   len(results), clamped, nan_outputs), flush=True)
        if name in CORNERS and not CORNERS[name](results):
            missed.append(name)

    print("clamped pivots %d, NaN outputs %d, %.1f s" % (total_clamped, total_nan,
                                                         time.time() - start))
    if missed:
        print("corners missed in %s" % ", ".join(missed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
