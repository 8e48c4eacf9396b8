#!/usr/bin/env python3
"""helicon-bf model self-checks"""

import math
import os
import random
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hbf_fp as fp  # noqa: E402
import hbf_model as model  # noqa: E402
import gen_cases  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FUNCTION_SAMPLES = 200000
BINARY_SAMPLES = 100000


class CheckFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailure(message)


def random_normals(rng, count, positive=False):
    sign = np.zeros(count, dtype=np.uint32) if positive else rng.integers(0, 2, count, dtype=np.uint32)
    exponent = rng.integers(1, 255, count, dtype=np.uint32)
    fraction = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    return (sign << 31) | (exponent << 23) | fraction


def is_normal_bits(bits):
    exponent = (bits >> 23) & 0xFF
    return (exponent != 0) & (exponent != 0xFF)


# basic operations against numpy

def check_binary(operation, reference, name, rng=None):
    rng = rng or np.random.default_rng(21)
    a = random_normals(rng, BINARY_SAMPLES)

    # bias half of b towards a's exponent so that sums cancel and round
    b = random_normals(rng, BINARY_SAMPLES)
    near = rng.integers(0, 2, BINARY_SAMPLES).astype(bool)
    shifted = ((a >> 23) & 0xFF).astype(np.int64) + rng.integers(-25, 26, BINARY_SAMPLES)
    shifted = np.clip(shifted, 1, 254).astype(np.uint32)
    b = np.where(near, (b & np.uint32(0x807FFFFF)) | (shifted << 23), b)

    with np.errstate(all="ignore"):
        expected = reference(a.view(np.float32), b.view(np.float32)).view(np.uint32)
    usable = is_normal_bits(expected)
    compared = 0
    for x, y, z in zip(a[usable].tolist(), b[usable].tolist(), expected[usable].tolist()):
        got = operation(x, y)
        require(got == z, "%s(%08x, %08x) = %08x, numpy gives %08x" % (name, x, y, got, z))
        compared += 1
    return "%d normal results equal numpy float32" % compared


def check_fmul(operation=fp.fmul):
    return check_binary(operation, np.multiply, "fmul")


def check_fadd(operation=fp.fadd):
    return check_binary(operation, np.add, "fadd")


def check_fsub(operation=fp.fsub):
    return check_binary(operation, np.subtract, "fsub")


SPECIAL_RESULTS = [
    ("fmul", 0x00000000, 0x7F800000, fp.NAN),
    ("fmul", 0x80000000, 0xFF800000, fp.NAN),
    ("fmul", 0x00000001, 0x7F800000, fp.NAN),
    ("fmul", 0xFFFFFFFF, 0x3F800000, fp.NAN),
    ("fmul", 0x7F800001, 0x00000000, fp.NAN),
    ("fmul", 0x80000000, 0x3F800000, 0x80000000),
    ("fmul", 0x807FFFFF, 0x4B000000, 0x80000000),
    ("fmul", 0xFF800000, 0xBF800000, 0x7F800000),
    ("fmul", 0x7F7FFFFF, 0x40000000, 0x7F800000),
    ("fmul", 0xFF7FFFFF, 0x40000000, 0xFF800000),
    ("fmul", 0x00800000, 0x3F000000, 0x00000000),
    ("fmul", 0x80800000, 0x3F000000, 0x80000000),
    ("fmul", 0x00FFFFFF, 0x3F000000, 0x00000000),
    ("fmul", 0x00FFFFFE, 0x3F000001, 0x00800000),
    ("fmul", 0x00800001, 0x3F7FFFFF, 0x00800000),
    ("fmul", 0x3F800001, 0x3F7FFFFF, 0x3F800000),
    ("fadd", 0x80000000, 0x80000000, 0x80000000),
    ("fadd", 0x80000000, 0x00000000, 0x00000000),
    ("fadd", 0x00000000, 0x80000000, 0x00000000),
    ("fadd", 0x807FFFFF, 0x80000001, 0x80000000),
    ("fadd", 0x007FFFFF, 0x80000000, 0x00000000),
    ("fadd", 0x007FFFFF, 0x3F800000, 0x3F800000),
    ("fadd", 0x3F800000, 0xBF800000, 0x00000000),
    ("fadd", 0xBF800000, 0x3F800000, 0x00000000),
    ("fadd", 0x7F800000, 0xFF800000, fp.NAN),
    ("fadd", 0xFF800000, 0xFF800000, 0xFF800000),
    ("fadd", 0x7F800000, 0x7F7FFFFF, 0x7F800000),
    ("fadd", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    ("fadd", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("fadd", 0x7F7FFFFF, 0x73800000, 0x7F800000),
    ("fadd", 0x7F7FFFFE, 0x73000000, 0x7F7FFFFE),
    ("fadd", 0xFF7FFFFF, 0xF3000000, 0xFF800000),
    ("fadd", 0x00800001, 0x80800000, 0x00000000),
    ("fadd", 0x80800001, 0x00800000, 0x80000000),
    ("fadd", 0x01000001, 0x80800000, 0x00800002),
    ("fadd", 0x3F800000, 0x33800000, 0x3F800000),
    ("fadd", 0x3F800001, 0x33800000, 0x3F800002),
    ("fadd", 0xFFC00001, 0x3F800000, fp.NAN),
    ("fsub", 0x80000000, 0x00000000, 0x80000000),
    ("fsub", 0x00000000, 0x00000000, 0x00000000),
    ("fsub", 0x7F800000, 0x7F800000, fp.NAN),
    ("fsub", 0xC0400000, 0xC0400000, 0x00000000),
    ("rsqrt", 0x7FC00000, None, fp.NAN),
    ("rsqrt", 0x80000000, None, fp.POS_INF),
    ("rsqrt", 0x00000000, None, fp.POS_INF),
    ("rsqrt", 0x807FFFFF, None, fp.POS_INF),
    ("rsqrt", 0xBF800000, None, fp.NAN),
    ("rsqrt", 0xFF800000, None, fp.NAN),
    ("rsqrt", 0x7F800000, None, fp.POS_ZERO),
    ("rsqrt", 0x3F800000, None, 0x3F800000),
    ("rsqrt", 0x40800000, None, 0x3F000000),
    ("rsqrt", 0x00800000, None, 0x5F000000),
    ("recip", 0x7FC00000, None, fp.NAN),
    ("recip", 0x00000000, None, fp.POS_INF),
    ("recip", 0x80000001, None, fp.NEG_INF),
    ("recip", 0x7F800000, None, fp.POS_ZERO),
    ("recip", 0xFF800000, None, fp.NEG_ZERO),
    ("recip", 0x3F800000, None, 0x3F800000),
    ("recip", 0xC0000000, None, 0xBF000000),
    ("recip", 0x7F000000, None, 0x00000000),
    ("recip", 0x7E800000, None, 0x00800000),
    ("recip", 0x00800000, None, 0x7E800000),
]


def check_special(operations=None):
    operations = operations or {"fmul": fp.fmul, "fadd": fp.fadd, "fsub": fp.fsub,
                                "rsqrt": fp.rsqrt, "recip": fp.recip}
    for name, a, b, expected in SPECIAL_RESULTS:
        got = operations[name](a) if b is None else operations[name](a, b)
        operands = "%08x" % a if b is None else "%08x, %08x" % (a, b)
        require(got == expected, "%s(%s) = %08x, expected %08x" % (name, operands, got, expected))
    return "%d special operands give their defined results" % len(SPECIAL_RESULTS)


def check_from_int(convert=fp.from_int):
    rng = random.Random(22)
    values = [0, 1, -1, (1 << 47) - 1, -(1 << 47), (1 << 24) + 1, (1 << 24) + 3, -(1 << 25) - 2]
    for _ in range(BINARY_SAMPLES):
        value = rng.getrandbits(rng.randint(1, 53))
        values.append(-value if rng.getrandbits(1) else value)
    for value in values:
        # a double holds every value below 2**53, so numpy rounds once here
        expected = int(np.float32(float(value)).view(np.uint32))
        got = convert(value)
        require(got == expected, "from_int(%d) = %08x, expected %08x" % (value, got, expected))
        if -(1 << 47) <= value < (1 << 47):
            field = convert(value & ((1 << 48) - 1), 48)
            require(field == expected, "from_int(%x, 48) = %08x, expected %08x"
                    % (value & ((1 << 48) - 1), field, expected))
    return "%d integers of up to 53 bits round as numpy does" % len(values)


# reciprocal square root and reciprocal

def function_errors(operation, exact_ulps, rng, count, may_flush=None):
    inputs = random_normals(rng, count, positive=True).tolist()
    worst = 0.0
    worst_input = None
    correct = 0
    measured = 0
    flushed = 0
    for x in inputs:
        y = operation(x)
        if may_flush is not None and y == fp.POS_ZERO:
            require(may_flush(x), "%08x flushed to zero although its result is normal" % x)
            flushed += 1
            continue
        require(is_normal_bits(np.uint32(y)), "result %08x of %08x is not normal" % (y, x))
        error = exact_ulps(x, y)
        measured += 1
        if abs(error) < 0.5:
            correct += 1
        if abs(error) > worst:
            worst = abs(error)
            worst_input = x
    return worst, worst_input, correct, measured, flushed


def rsqrt_error(x, y):
    """y minus the exact 1/sqrt(x), in units of y's last place."""
    significand = (1 << 23) | (x & 0x7FFFFF)
    biased = (x >> 23) & 0xFF
    result_significand = (1 << 23) | (y & 0x7FFFFF)
    result_biased = (y >> 23) & 0xFF
    guard = 40
    power = 450 - 2 * result_biased - biased + 2 * guard
    exact = math.isqrt((1 << power) // significand)
    return result_significand - exact / (1 << guard)


def recip_error(x, y):
    significand = (1 << 23) | (x & 0x7FFFFF)
    biased = (x >> 23) & 0xFF
    result_significand = (1 << 23) | (y & 0x7FFFFF)
    result_biased = (y >> 23) & 0xFF
    guard = 40
    exact = (1 << (300 - result_biased - biased + guard)) // significand
    return result_significand - exact / (1 << guard)


def recip_may_flush(x):
    """The exact 1/x lies below 2**-126 by less than one place of the smallest normal."""
    significand = (1 << 23) | (x & 0x7FFFFF)
    biased = (x >> 23) & 0xFF
    return (1 << (299 - biased)) < significand * ((1 << 23) + 1)


def check_function(name, operation, error, may_flush=None):
    worst, worst_input, correct, measured, flushed = function_errors(
        operation, error, np.random.default_rng(23), FUNCTION_SAMPLES, may_flush)
    require(worst < 1.0, "%s worst error %.4f ulp at %08x" % (name, worst, worst_input))
    text = "worst %.4f ulp at %08x, %.2f%% correctly rounded over %d inputs" % (
        worst, worst_input, 100.0 * correct / measured, measured)
    if flushed:
        text += ", %d flushed" % flushed
    return text


def check_rsqrt(operation=fp.rsqrt):
    return check_function("rsqrt", operation, rsqrt_error)


def check_recip(operation=fp.recip):
    return check_function("recip", operation, recip_error, recip_may_flush)


def check_tables(rsqrt_table=None, recip_table=None):
    rsqrt_table = rsqrt_table or fp.rsqrt_table()
    recip_table = recip_table or fp.recip_table()
    require(len(rsqrt_table) == 128 and len(recip_table) == 64, "table sizes")
    for index, (c0, c1) in enumerate(rsqrt_table):
        p, j = divmod(index, 64)
        start = (64 + j) / 64 * 2 ** p
        end = (65 + j) / 64 * 2 ** p
        require(abs(c0 - 2 ** 17 / math.sqrt(start)) <= 0.5 + 1e-9, "rsqrt C0[%d]" % index)
        require(abs(c1 - 2 ** 17 * (1 / math.sqrt(start) - 1 / math.sqrt(end))) <= 0.5 + 1e-9,
                "rsqrt C1[%d]" % index)
    for j, (c0, c1) in enumerate(recip_table):
        require(abs(c0 - 2 ** 17 * 64 / (64 + j)) <= 0.5 + 1e-9, "recip C0[%d]" % j)
        require(abs(c1 - 2 ** 17 * (64 / (64 + j) - 64 / (65 + j))) <= 0.5 + 1e-9, "recip C1[%d]" % j)
    return "rsqrt C0 %d..%d, recip C0 %d..%d" % (
        min(c[0] for c in rsqrt_table), max(c[0] for c in rsqrt_table),
        min(c[0] for c in recip_table), max(c[0] for c in recip_table))


# covariance and window sums

def complex_samples(samples):
    return np.array([[complex(re, im) for re, im in s] for s in samples])


def check_covariance(covariance=model.covariance, subarray_sums=model.subarray_sums):
    rng = np.random.default_rng(24)
    samples = gen_cases.random_samples(rng, 40, amplitude=32767)
    samples += gen_cases.full_scale_patterns(rng)
    for sample in samples:
        x = complex_samples([sample])[0]
        blocks = np.array([x[l:l + model.SIZE] for l in range(model.SUBARRAYS)])
        direct = blocks.T @ blocks.conj()
        got = covariance(sample)
        for e, (i, j) in enumerate(model.ENTRY_POSITION):
            require(got[e] == (int(direct[i, j].real), int(direct[i, j].imag)),
                    "entry %d (%d, %d): %s against %s" % (e, i, j, got[e], direct[i, j]))
        sums = blocks.sum(axis=0)
        require(subarray_sums(sample) == [(int(v.real), int(v.imag)) for v in sums],
                "subarray sums")
    return "%d samples, every entry and subarray sum exact" % len(samples)


def check_window_sums(windows=model.windows):
    rng = np.random.default_rng(25)
    stream = gen_cases.Stream()
    plan = [(4, 14), (0, 3), (2, 9), (1, 6)]
    line_samples = []
    for k, n in plan:
        stream.config(fp.from_float(2.0 ** -6), k, n)
        samples = gen_cases.random_samples(rng, n, amplitude=32767)
        stream.samples(samples)
        line_samples.append(samples)
    results = windows(stream.beats)
    expected_count = sum(max(0, n - 2 * k) for k, n in plan)
    require(len(results) == expected_count, "%d windows, expected %d" % (len(results), expected_count))
    largest = 0
    for w in results:
        k = plan[w["line"]][0]
        terms = [model.covariance(s) for s in line_samples[w["line"]][w["centre"] - k:w["centre"] + k + 1]]
        for e in range(model.ENTRIES):
            total = (sum(t[e][0] for t in terms), sum(t[e][1] for t in terms))
            require(w["S"][e] == total, "window sum line %d centre %d entry %d"
                    % (w["line"], w["centre"], e))
            largest = max(largest, abs(total[0]), abs(total[1]))
    return "%d windows, largest windowed entry needs %d bits" % (len(results), largest.bit_length() + 1)


# weights against a float64 solution

def reference_weights(w):
    size = model.SIZE
    matrix = np.zeros((size, size), dtype=complex)
    for e, (i, j) in enumerate(model.ENTRY_POSITION):
        matrix[i, j] = complex(w["S"][e][0], w["S"][e][1])
        matrix[j, i] = matrix[i, j].conjugate()
    eps = fp.to_float(w["config"].eps)
    matrix += np.eye(size) * (eps * w["trace"] / 8.0)
    solution = np.linalg.solve(matrix, np.ones(size))
    weights = solution / np.vdot(np.ones(size), solution).real
    sums = np.array([complex(re, im) for re, im in w["subarray_int"]])
    return weights, np.vdot(weights, sums), np.linalg.cond(matrix)


def pair_complex(pair):
    return complex(fp.to_float(pair[0]), fp.to_float(pair[1]))


def check_weights(windows=model.windows, limit=1e-3):
    rng = np.random.default_rng(26)
    stream = gen_cases.Stream()
    stream.config(fp.from_float(2.0 ** -6), 2, 60)
    stream.samples(gen_cases.echo_samples(rng, 60))
    stream.config(fp.from_float(2.0 ** -3), 1, 20)
    stream.samples(gen_cases.random_samples(rng, 20))
    results = windows(stream.beats)
    worst_weight = 0.0
    worst_output = 0.0
    largest_condition = 0.0
    for w in results:
        weights, output, condition = reference_weights(w)
        got = np.array([pair_complex(v) for v in w["w"]])
        weight_error = np.linalg.norm(got - weights) / np.linalg.norm(weights)
        scale = np.linalg.norm(weights) * np.linalg.norm([complex(*s) for s in w["subarray_int"]])
        output_error = abs(pair_complex(w["z"]) - output) / scale
        require(weight_error < limit, "line %d centre %d: weight error %.3g, condition %.3g"
                % (w["line"], w["centre"], weight_error, condition))
        require(output_error < limit, "line %d centre %d: output error %.3g"
                % (w["line"], w["centre"], output_error))
        worst_weight = max(worst_weight, weight_error)
        worst_output = max(worst_output, output_error)
        largest_condition = max(largest_condition, condition)
    return "%d windows up to condition %.0f, worst relative error %.2g (weights), %.2g (output)" % (
        len(results), largest_condition, worst_weight, worst_output)


# configuration rules

def check_sanitize(sanitize=model.sanitize):
    word = model.config_word
    expected = [
        (word(0x3D000000, 5, 9), model.LineConfig(0x3D000000, 4, 9)),
        (word(0x3D000000, 6, 9), model.LineConfig(0x3D000000, 4, 9)),
        (word(0x3D000000, 7, 9), model.LineConfig(0x3D000000, 4, 9)),
        (word(0x3D000000, 4, 9), model.LineConfig(0x3D000000, 4, 9)),
        (word(0x3D000000, 0, 0), model.LineConfig(0x3D000000, 0, 65536)),
        (word(0x3D000000, 1, 0xFFFF), model.LineConfig(0x3D000000, 1, 65535)),
        (word(0xBD000000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0x80000000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0x7F800000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0xFF800000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0x7FC00000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0x7F800001, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0x00000001, 2, 9), model.LineConfig(0, 2, 9)),
        (word(0x007FFFFF, 2, 9), model.LineConfig(0, 2, 9)),
        (word(0x00000000, 2, 9), model.LineConfig(0, 2, 9)),
        (word(0x807FFFFF, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0x80000001, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0xFFC12345, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0x7FA00001, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0xBC800000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0xBE800000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
        (word(0x00800000, 2, 9), model.LineConfig(0x00800000, 2, 9)),
        (word(0x7F7FFFFF, 2, 9), model.LineConfig(0x7F7FFFFF, 2, 9)),
        (word(0x3D000000, 3, 9, 0x1FFF, (1 << 64) - 1), model.LineConfig(0x3D000000, 3, 9)),
    ]
    for data, config in expected:
        got = sanitize(data)
        require(got == config, "%032x gives %s, expected %s" % (data, got, config))
    require(model.RESET_CONFIG == model.LineConfig(0x3C800000, 2, 256), "reset configuration")
    return "%d configuration words" % len(expected)


def check_line_rules(lines=model.lines):
    rng = np.random.default_rng(27)
    beats = model.sample_words(gen_cases.random_samples(rng, 1)[0])
    a = model.config_word(0x3C000000, 1, 3)
    b = model.config_word(0x3D000000, 0, 2)
    c = model.config_word(0x3E000000, 3, 4)
    d = model.config_word(0x3F000000, 4, 2)
    stream = []

    def add_sample(inserts=None):
        for beat, data in enumerate(beats):
            for extra in (inserts or {}).get(beat, []):
                stream.append((model.CONFIG_BEAT, extra))
            stream.append((model.SAMPLE_BEAT, data))

    # reset values hold until a line ends
    add_sample()
    add_sample({3: [a]})
    add_sample()
    got = [(config, len(samples)) for config, samples in lines(stream)]
    require(got == [(model.RESET_CONFIG, 3)], "reset line %s" % got)

    # inside the first sample, inside later samples, back to back
    stream.clear()
    stream.append((model.CONFIG_BEAT, a))
    add_sample({7: [b]})
    add_sample({1: [c]})
    add_sample()
    add_sample({0: [d]})
    add_sample({7: [a]})
    add_sample({2: [b]})
    stream.append((model.CONFIG_BEAT, c))
    stream.append((model.CONFIG_BEAT, d))
    add_sample()
    got = [(config.k, config.n, len(samples)) for config, samples in lines(stream)]
    wanted = [(0, 2, 2), (3, 4, 4), (4, 2, 1)]
    require(got == wanted, "line assignment %s, expected %s" % (got, wanted))
    return "reset values, mid-line, first-sample and back-to-back configuration beats"


def check_output_counts(windows=model.windows):
    rng = np.random.default_rng(28)
    plan = [(0, 1), (4, 8), (4, 9), (3, 10), (2, 4), (1, 3), (0, 2)]
    stream = gen_cases.Stream()
    for k, n in plan:
        stream.config(fp.from_float(2.0 ** -6), k, n)
        stream.samples(gen_cases.random_samples(rng, n))
    results = windows(stream.beats)
    centres = [(w["line"], w["centre"]) for w in results]
    wanted = [(line, c) for line, (k, n) in enumerate(plan) for c in range(k, n - k)]
    require(centres == wanted, "window centres %s, expected %s" % (centres, wanted))
    return "%d lines, %d outputs at their centres" % (len(plan), len(results))


# stored files

def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def check_cases(directory=os.path.join(ROOT, "tests", "cases")):
    for name, build, seed in gen_cases.CASES:
        folder = os.path.join(directory, name)
        require(os.path.isdir(folder), "%s is missing, run model/gen_cases.py" % folder)
        stream = model.read_stream(os.path.join(folder, "in.hex"))
        expected = ["%016x" % v for v in model.outputs(stream)]
        require(read_hex(os.path.join(folder, "out.hex")) == expected, "%s: out.hex differs" % name)
        counts = [int(v, 16) for v in read_hex(os.path.join(folder, "count.hex"))]
        require(counts == [len(stream), len(expected)], "%s: count.hex differs" % name)
        fresh = build(np.random.default_rng(seed)).beats
        require(fresh == stream, "%s: in.hex differs from the generator" % name)
    return "%d cases match the model and the generator" % len(gen_cases.CASES)


def check_vectors(directory=os.path.join(ROOT, "tests", "vectors")):
    mask48 = (1 << 48) - 1
    decoders = {
        "fmul": lambda t: (fp.fmul(int(t[0:8], 16), int(t[8:16], 16)), int(t[16:24], 16)),
        "fadd": lambda t: ((fp.fsub if t[0] == "1" else fp.fadd)(int(t[1:9], 16), int(t[9:17], 16)),
                           int(t[17:25], 16)),
        "from_int48": lambda t: (fp.from_int(int(t[0:12], 16) & mask48, 48), int(t[12:20], 16)),
        "rsqrt": lambda t: (fp.rsqrt(int(t[0:8], 16)), int(t[8:16], 16)),
        "recip": lambda t: (fp.recip(int(t[0:8], 16)), int(t[8:16], 16)),
    }
    widths = {"fmul": 24, "fadd": 25, "from_int48": 20, "rsqrt": 16, "recip": 16}
    total = 0
    for name, decode in decoders.items():
        path = os.path.join(directory, name + ".hex")
        require(os.path.isfile(path), "%s is missing, run model/gen_vectors.py" % path)
        lines = read_hex(path)
        require(len(lines) >= 20000, "%s holds %d vectors" % (name, len(lines)))
        for number, text in enumerate(lines, 1):
            require(len(text) == widths[name], "%s line %d: width %d" % (name, number, len(text)))
            got, stored = decode(text)
            require(got == stored, "%s line %d: model gives %08x" % (name, number, got))
        total += len(lines)
    return "%d vectors match the model" % total


CHECKS = [
    ("fmul against numpy", check_fmul),
    ("fadd against numpy", check_fadd),
    ("fsub against numpy", check_fsub),
    ("special operands", check_special),
    ("from_int rounding", check_from_int),
    ("seed tables", check_tables),
    ("rsqrt accuracy", check_rsqrt),
    ("recip accuracy", check_recip),
    ("covariance", check_covariance),
    ("window sums", check_window_sums),
    ("weights against float64", check_weights),
    ("configuration fields", check_sanitize),
    ("line rules", check_line_rules),
    ("output counts", check_output_counts),
    ("stored cases", check_cases),
    ("stored vectors", check_vectors),
]


def run(checks):
    passed = 0
    failed = 0
    for name, check in checks:
        start = time.time()
        print("%-26s ..." % name, end=" ", flush=True)
        try:
            detail = check()
        except CheckFailure as failure:
            failed += 1
            print("FAIL: %s" % failure, flush=True)
            continue
        passed += 1
        print("pass: %s [%.1f s]" % (detail, time.time() - start), flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return failed


if __name__ == "__main__":
    sys.exit(1 if run(CHECKS) else 0)
