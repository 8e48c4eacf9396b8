#!/usr/bin/env python3
"""helicon-bf FP unit vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hbf_fp as fp  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COUNT = 20000
INT_WIDTH = 48

SPECIAL = [
    0x00000000, 0x80000000,
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000, 0x80123456,
    0x00800000, 0x80800000, 0x00800001, 0x80FFFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0xFF7FFFFE,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF, 0xFFA00000,
    0x3F800000, 0xBF800000, 0x40000000, 0x3F000000, 0x3F800001, 0x3FFFFFFF,
    0x1F800000, 0x5F800000, 0x20000000, 0x5F000000,
]


# operand sources

def random_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def random_operand(rng):
    """Any encoding: raw bits, a normal of uniform exponent, or a special value."""
    choice = rng.random()
    if choice < 0.35:
        return rng.getrandbits(32)
    if choice < 0.9:
        return random_normal(rng)
    return rng.choice(SPECIAL)


def with_exponent(x, biased):
    return (x & 0x807FFFFF) | (biased << 23)


def neighbours(x, spread=2):
    magnitude = x & 0x7FFFFFFF
    sign = x & fp.SIGN
    return [sign | (magnitude + d) for d in range(-spread, spread + 1)
            if 0 <= magnitude + d <= 0x7F7FFFFF]


def tie_significands(rng, count):
    """Pairs of significands whose product sits exactly on a rounding tie."""
    pairs = []
    while len(pairs) < count:
        a = (1 << 23) | rng.getrandbits(23) | 1
        for target, modulus in ((1 << 23, 1 << 24), (1 << 22, 1 << 23)):
            b = (target * pow(a, -1, modulus)) % modulus
            while b < (1 << 23):
                b += modulus
            if b < (1 << 24):
                product = a * b
                drop = product.bit_length() - 24
                if product & ((1 << drop) - 1) == 1 << (drop - 1):
                    pairs.append((a, b))
    return pairs


# fmul

def border_operand(a, target):
    """Operand b whose product with a lies closest to the normal value target."""
    sig_a = (1 << 23) | (a & 0x7FFFFF)
    sig_t = (1 << 23) | (target & 0x7FFFFF)
    exponent = ((target >> 23) & 0xFF) - ((a >> 23) & 0xFF) + 127
    scaled = (sig_t << 23) // sig_a
    if scaled < (1 << 23):
        scaled = (sig_t << 24) // sig_a
        exponent -= 1
    if not 1 <= exponent <= 254:
        return None
    return (exponent << 23) | (scaled & 0x7FFFFF)


def fmul_operands(rng):
    pairs = [(a, b) for a in SPECIAL for b in SPECIAL]

    # rounding ties and their neighbours
    for a, b in tie_significands(rng, 600):
        ea = rng.randint(100, 154)
        eb = rng.randint(100, 154)
        x = (rng.getrandbits(1) << 31) | (ea << 23) | (a & 0x7FFFFF)
        y = (rng.getrandbits(1) << 31) | (eb << 23) | (b & 0x7FFFFF)
        pairs.append((x, y))
        pairs.append((x, y + 1))

    # products at the underflow and overflow borders
    for _ in range(1500):
        a = random_normal(rng)
        target = rng.choice((fp.MIN_NORMAL, fp.MAX_FINITE, 0x7F000000, 0x00FFFFFF))
        quotient = border_operand(a, target)
        if quotient is None:
            continue
        for b in neighbours(quotient, 2):
            pairs.append((a, b ^ (rng.getrandbits(1) << 31)))

    # exponents that straddle both borders
    for _ in range(1500):
        a = random_normal(rng)
        b = with_exponent(random_normal(rng), max(1, min(254, 254 - ((a >> 23) & 0xFF)
                                                              + rng.randint(-2, 130))))
        pairs.append((a, b))

    while len(pairs) < COUNT:
        pairs.append((random_operand(rng), random_operand(rng)))
    return pairs[:COUNT]


# fadd

def fadd_operands(rng):
    triples = [(s, a, b) for a in SPECIAL for b in SPECIAL for s in (0, 1)]

    # ties against the last place of a
    for _ in range(1500):
        a = random_normal(rng, 30, 250)
        ea = (a >> 23) & 0xFF
        half = (ea - 24) << 23
        tail = (ea - 24) << 23 | rng.getrandbits(23)
        below = (ea - 25) << 23 | rng.getrandbits(23)
        for b in (half, half ^ fp.SIGN, tail, below, below ^ fp.SIGN):
            triples.append((rng.getrandbits(1), a, b))

    # exact and near cancellation
    for _ in range(1200):
        a = random_normal(rng)
        triples.append((1, a, a))
        triples.append((0, a, a ^ fp.SIGN))
        triples.append((rng.getrandbits(1), a, rng.choice(neighbours(a, 3)) ^ fp.SIGN))

    # results at the underflow border
    for _ in range(1200):
        a = fp.MIN_NORMAL + rng.getrandbits(rng.randint(1, 23))
        b = fp.MIN_NORMAL + rng.getrandbits(rng.randint(1, 23))
        signs = rng.getrandbits(2)
        triples.append((signs & 1, a ^ ((signs >> 1) << 31), b))
        triples.append((0, a, with_exponent(b, 2) ^ fp.SIGN))

    # results at the overflow border
    for _ in range(800):
        a = 0x7F000000 | rng.getrandbits(23)
        b = rng.randint(0x7E800000, 0x7F7FFFFF)
        c = rng.randint(0x73000000, 0x73FFFFFF)
        triples.append((0, a, b))
        triples.append((0, fp.MAX_FINITE, c))
        triples.append((1, fp.MAX_FINITE ^ fp.SIGN, c))

    # zeros and subnormals against everything
    for _ in range(800):
        zero = rng.choice((0x00000000, 0x80000000, rng.getrandbits(23),
                           fp.SIGN | rng.getrandbits(23)))
        other = random_operand(rng)
        triples.append((rng.getrandbits(1), zero, other))
        triples.append((rng.getrandbits(1), other, zero))

    # operands of close exponents
    for _ in range(1500):
        a = random_normal(rng, 2, 253)
        b = with_exponent(random_normal(rng), max(1, min(254, ((a >> 23) & 0xFF)
                                                         + rng.randint(-26, 26))))
        triples.append((rng.getrandbits(1), a, b))

    while len(triples) < COUNT:
        triples.append((rng.getrandbits(1), random_operand(rng), random_operand(rng)))
    return triples[:COUNT]


# from_int

def int_operands(rng):
    top = 1 << (INT_WIDTH - 1)
    values = [0, 1, -1, 2, -2, top - 1, -top, -top + 1, (1 << 24) - 1, 1 << 24, (1 << 24) + 1,
              (1 << 24) + 3, -(1 << 24) - 1, -(1 << 24) - 3, (1 << 25) + 2, (1 << 25) + 6]

    # ties and their neighbours at every length beyond 24 bits
    for length in range(25, INT_WIDTH):
        for _ in range(40):
            drop = length - 24
            value = ((1 << 23) | rng.getrandbits(23)) << drop | (1 << (drop - 1))
            for d in (-1, 0, 1):
                values.append(value + d)
                values.append(-(value + d))

    # carry out of the significand
    for length in range(25, INT_WIDTH):
        value = (1 << length) - 1 - rng.getrandbits(length - 25)
        values.extend((value, -value))

    while len(values) < COUNT:
        value = rng.getrandbits(rng.randint(1, INT_WIDTH - 1))
        values.append(-value if rng.getrandbits(1) else value)
    return values[:COUNT]


# rsqrt and recip

def function_operands(rng, q_function):
    values = list(SPECIAL)
    values += [0x80000000 | rng.getrandbits(31) for _ in range(300)]

    # segment borders for both exponent parities
    for biased in (126, 127, 128, 129, 1, 2, 253, 254):
        for j in range(64):
            for low in (0, 1, 0x1FFFF, 0x1FF80, 0x7F):
                values.append((biased << 23) | (j << 17) | low)

    # every exponent at both ends of the significand
    for biased in range(1, 255):
        values += [biased << 23, (biased << 23) | 0x7FFFFF, (biased << 23) | rng.getrandbits(23)]

    # results on a rounding tie of q
    ties = []
    while len(ties) < 400:
        x = random_normal(rng, 1, 254) & 0x7FFFFFFF
        q = q_function(x)
        drop = q.bit_length() - 24
        if q & ((1 << drop) - 1) == 1 << (drop - 1):
            ties.append(x)
    values += ties

    while len(values) < COUNT:
        values.append(random_normal(rng) & 0x7FFFFFFF if rng.random() < 0.8 else random_operand(rng))
    return values[:COUNT]


def rsqrt_q(x):
    return fp.rsqrt_q(x)[0]


# files

def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%-12s %6d vectors" % (os.path.basename(path), len(lines)), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the FP unit vectors from the reference model.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "vectors"),
                        help="folder of the vectors (default tests/vectors)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = random.Random(11)
    write(os.path.join(args.out, "fmul.hex"),
          ["%08x%08x%08x" % (a, b, fp.fmul(a, b)) for a, b in fmul_operands(rng)])

    rng = random.Random(12)
    write(os.path.join(args.out, "fadd.hex"),
          ["%x%08x%08x%08x" % (s, a, b, fp.fsub(a, b) if s else fp.fadd(a, b))
           for s, a, b in fadd_operands(rng)])

    rng = random.Random(13)
    mask = (1 << INT_WIDTH) - 1
    write(os.path.join(args.out, "from_int48.hex"),
          ["%012x%08x" % (v & mask, fp.from_int(v)) for v in int_operands(rng)])

    rng = random.Random(14)
    write(os.path.join(args.out, "rsqrt.hex"),
          ["%08x%08x" % (x, fp.rsqrt(x)) for x in function_operands(rng, rsqrt_q)])

    rng = random.Random(15)
    write(os.path.join(args.out, "recip.hex"),
          ["%08x%08x" % (x, fp.recip(x)) for x in function_operands(rng, fp.recip_q)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
