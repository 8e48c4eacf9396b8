#!/usr/bin/env python3
"""helicon-bf reference model"""

import argparse
import os
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hbf_fp as fp  # noqa: E402

CHANNELS = 32
SUBARRAYS = 25
SIZE = 8
ENTRIES = 36
BEATS_PER_SAMPLE = 8
EPS_RESET = 0x3C800000
K_RESET = 2
N_RESET = 256
EIGHTH = 0x3E000000

SAMPLE_BEAT = 0
CONFIG_BEAT = 1

LineConfig = namedtuple("LineConfig", "eps k n")
RESET_CONFIG = LineConfig(EPS_RESET, K_RESET, N_RESET)


# entry numbering

def offset(d):
    return 8 * d - d * (d - 1) // 2


ENTRY_INDEX = {(i, i + d): offset(d) + i for d in range(SIZE) for i in range(SIZE - d)}
ENTRY_POSITION = sorted(ENTRY_INDEX, key=ENTRY_INDEX.get)


# beats

def config_word(eps, k, n, reserved_low=0, reserved_high=0):
    """Configuration beat data from raw field values (n is the 16-bit field)."""
    return ((eps & 0xFFFFFFFF)
            | ((k & 7) << 32)
            | ((reserved_low & 0x1FFF) << 35)
            | ((n & 0xFFFF) << 48)
            | ((reserved_high & ((1 << 64) - 1)) << 64))


def sample_words(sample):
    """Eight sample beat words of one sample, a list of 32 (I, Q) pairs."""
    words = []
    for beat in range(BEATS_PER_SAMPLE):
        word = 0
        for lane in range(4):
            i_part, q_part = sample[4 * beat + lane]
            word |= ((i_part & 0xFFFF) | ((q_part & 0xFFFF) << 16)) << (32 * lane)
        words.append(word)
    return words


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def decode_beat(word):
    channels = []
    for lane in range(4):
        field = (word >> (32 * lane)) & 0xFFFFFFFF
        channels.append((_signed16(field), _signed16(field >> 16)))
    return channels


def sanitize(word):
    eps = word & 0xFFFFFFFF
    biased = (eps >> 23) & 0xFF
    if eps >> 31 or biased == 0xFF:
        eps = EPS_RESET
    elif biased == 0:
        eps = fp.POS_ZERO
    k = min((word >> 32) & 7, 4)
    n = (word >> 48) & 0xFFFF
    return LineConfig(eps, k, n if n else 65536)


def read_stream(path):
    stream = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                stream.append((int(line[0], 16), int(line[1:], 16)))
    return stream


def write_stream(path, stream):
    with open(path, "w") as handle:
        for kind, word in stream:
            handle.write("%x%032x\n" % (kind, word))


# line assembly

def lines(stream):
    """Split a beat stream into lines: a list of (LineConfig, [sample, ...])."""
    shadow = RESET_CONFIG
    result = []
    beats = []
    remaining = 0
    for kind, word in stream:
        if kind == CONFIG_BEAT:
            shadow = sanitize(word)
            continue

        beats.extend(decode_beat(word))
        if len(beats) < CHANNELS:
            continue

        # latch the line configuration with the last beat of its first sample
        if remaining == 0:
            result.append((shadow, []))
            remaining = shadow.n
        result[-1][1].append(beats)
        beats = []
        remaining -= 1
    return result


# integer covariance

def covariance(sample):
    """Exact R_s entries in entry order, as (re, im) integer pairs."""
    entries = []
    for i, j in ENTRY_POSITION:
        real = 0
        imag = 0
        for l in range(SUBARRAYS):
            xr, xi = sample[l + i]
            yr, yi = sample[l + j]
            real += xr * yr + xi * yi
            imag += xi * yr - xr * yi
        entries.append((real, imag))
    return entries


def subarray_sums(sample):
    return [(sum(sample[l + i][0] for l in range(SUBARRAYS)),
             sum(sample[l + i][1] for l in range(SUBARRAYS))) for i in range(SIZE)]


# converter

def convert(window_sum, sums, eps):
    trace = sum(window_sum[e][0] for e in range(SIZE))
    delta = fp.fmul(fp.fmul(eps, fp.from_int(trace)), EIGHTH)
    diagonal = [fp.fadd(fp.from_int(window_sum[j][0]), delta) for j in range(SIZE)]
    upper = {}
    for e in range(SIZE, ENTRIES):
        upper[ENTRY_POSITION[e]] = (fp.from_int(window_sum[e][0]), fp.from_int(window_sum[e][1]))
    subarray = [(fp.from_int(re), fp.from_int(im)) for re, im in sums]
    return trace, delta, diagonal, upper, subarray


def pivot_clamp(d):
    if fp.is_nan(d):
        return d
    if d & fp.SIGN or (d & 0x7F800000) == 0:
        return fp.MIN_NORMAL
    return d


# solver

def solve(diagonal, upper):
    U = {}
    raw_pivots = []
    pivots = []
    rs = []
    y = []
    for j in range(SIZE):
        # pivot
        d = diagonal[j]
        for k in range(j):
            d = fp.fsub(d, fp.abs2(U[(k, j)]))
        raw_pivots.append(d)
        d = pivot_clamp(d)
        pivots.append(d)
        rs.append(fp.rsqrt(d))

        # row j of the factor
        for i in range(j + 1, SIZE):
            t = upper[(j, i)]
            for k in range(j):
                t = fp.csub(t, fp.cmulc(U[(k, i)], U[(k, j)]))
            U[(j, i)] = fp.cscale(t, rs[j])

        # forward substitution
        t = (fp.ONE, fp.POS_ZERO)
        for k in range(j):
            t = fp.csub(t, fp.cmulc(y[k], U[(k, j)]))
        y.append(fp.cscale(t, rs[j]))

    # back substitution, column order
    w_prime = [None] * SIZE
    partial = list(y)
    w_prime[SIZE - 1] = fp.cscale(y[SIZE - 1], rs[SIZE - 1])
    for k in range(SIZE - 1, 0, -1):
        for i in range(k):
            partial[i] = fp.csub(partial[i], fp.cmul(U[(i, k)], w_prime[k]))
        w_prime[k - 1] = fp.cscale(partial[k - 1], rs[k - 1])

    # denominator
    den = fp.POS_ZERO
    for k in range(SIZE):
        den = fp.fadd(den, fp.abs2(y[k]))
    r = fp.recip(den)
    return {"U": U, "pivot_raw": raw_pivots, "pivot": pivots, "rs": rs, "y": y,
            "w_prime": w_prime, "den": den, "r": r}


def output(w_prime, r, subarray):
    weights = [fp.cscale(w, r) for w in w_prime]
    z = (fp.POS_ZERO, fp.POS_ZERO)
    for i in range(SIZE):
        z = fp.cadd(z, fp.cmulc(subarray[i], weights[i]))
    return weights, z


def pack(pair):
    return (pair[1] << 32) | pair[0]


def solve_window(window_sum, sums, eps):
    """Everything from the windowed sums and the centre's subarray sums to the output."""
    trace, delta, diagonal, upper, subarray = convert(window_sum, sums, eps)
    result = solve(diagonal, upper)
    weights, z = output(result["w_prime"], result["r"], subarray)
    result.update({
        "S": list(window_sum), "subarray_int": list(sums), "trace": trace, "delta": delta,
        "diagonal": diagonal, "R": upper, "s": subarray, "w": weights, "z": z, "out": pack(z),
    })
    result["clamped"] = [raw != fixed for raw, fixed in zip(result["pivot_raw"], result["pivot"])]
    result["buffer"] = converter_words(upper, subarray)
    return result


def converter_words(upper, subarray):
    """Converter writes to a window buffer, address to 64-bit {im, re}."""
    words = {}
    for e in range(SIZE, ENTRIES):
        words[e - SIZE] = pack(upper[ENTRY_POSITION[e]])
    for i in range(SIZE):
        words[36 + i] = pack(subarray[i])
    return words


# sliding window per line

def windows(stream):
    """Intermediate results of every complete window, in output order."""
    results = []
    for line_index, (config, samples) in enumerate(lines(stream)):
        k = config.k
        terms = []
        sums = []
        window_sum = None
        for n, sample in enumerate(samples):
            terms.append(covariance(sample))
            sums.append(subarray_sums(sample))

            # update the windowed sum
            if n == 0:
                window_sum = list(terms[n])
            elif n <= 2 * k:
                window_sum = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(window_sum, terms[n])]
            else:
                old = terms[n - 2 * k - 1]
                window_sum = [(a[0] + b[0] - c[0], a[1] + b[1] - c[1])
                              for a, b, c in zip(window_sum, terms[n], old)]

            if n < 2 * k:
                continue
            centre = n - k
            result = solve_window(window_sum, sums[centre], config.eps)
            result.update({"line": line_index, "centre": centre, "config": config})
            results.append(result)
    return results


def outputs(stream):
    return [w["out"] for w in windows(stream)]


# summary

def summary(stream, results):
    line_list = lines(stream)
    samples = sum(len(s) for _, s in line_list)
    configs = sum(1 for kind, _ in stream if kind == CONFIG_BEAT)
    clamped = sum(sum(w["clamped"]) for w in results)
    nan_outputs = sum(1 for w in results if fp.is_nan(w["z"][0]) or fp.is_nan(w["z"][1]))
    text = ["beats %d (%d configuration), samples %d, lines %d, outputs %d"
            % (len(stream), configs, samples, len(line_list), len(results))]
    for index, (config, line_samples) in enumerate(line_list):
        text.append("  line %d: eps 0x%08x K %d N %d, %d samples"
                    % (index, config.eps, config.k, config.n, len(line_samples)))
    text.append("clamped pivots %d, NaN outputs %d" % (clamped, nan_outputs))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on an input beat file.")
    parser.add_argument("input", help="in.hex of a case")
    parser.add_argument("--check", metavar="OUT_HEX", help="compare with an expected out.hex")
    parser.add_argument("--show", type=int, default=0, metavar="COUNT",
                        help="print the first COUNT outputs")
    args = parser.parse_args()

    stream = read_stream(args.input)
    results = windows(stream)
    print(summary(stream, results))
    for w in results[:args.show]:
        print("  line %d centre %d: %016x (%g, %g)" % (w["line"], w["centre"], w["out"],
              fp.to_float(w["z"][0]), fp.to_float(w["z"][1])))

    if args.check:
        with open(args.check) as handle:
            expected = [int(line, 16) for line in handle if line.strip()]
        got = [w["out"] for w in results]
        mismatches = sum(1 for a, b in zip(got, expected) if a != b) + abs(len(got) - len(expected))
        print("check against %s: %d mismatches" % (args.check, mismatches))
        return 1 if mismatches else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
