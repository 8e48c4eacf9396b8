"""helicon-bf FP32 arithmetic"""

from fractions import Fraction
from functools import lru_cache
import math
import struct

MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF

ZERO_CLASS = 0
NORMAL_CLASS = 1
INF_CLASS = 2
NAN_CLASS = 3

TABLE_FRACTION_BITS = 17
SEGMENTS = 64


# encoding helpers

def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x & MASK32))[0]


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def negate(x):
    return x ^ SIGN


def unpack(x):
    """Return (sign, class, significand, exponent) with value = significand * 2**exponent."""
    sign = (x >> 31) & 1
    biased = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if biased == 0xFF:
        return sign, (NAN_CLASS if fraction else INF_CLASS), 0, 0
    if biased == 0:
        return sign, ZERO_CLASS, 0, 0
    return sign, NORMAL_CLASS, (1 << 23) | fraction, biased - 150


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def round_to_fp32(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to FP32."""
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        exponent += shift
        if significand == 1 << 24:
            significand >>= 1
            exponent += 1
    else:
        significand = magnitude << (24 - length)
        exponent -= 24 - length

    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


# basic operations

def fmul(a, b):
    sign_a, class_a, sig_a, exp_a = unpack(a)
    sign_b, class_b, sig_b, exp_b = unpack(b)
    sign = sign_a ^ sign_b
    if class_a == NAN_CLASS or class_b == NAN_CLASS:
        return NAN
    if class_a == INF_CLASS or class_b == INF_CLASS:
        if class_a == ZERO_CLASS or class_b == ZERO_CLASS:
            return NAN
        return (sign << 31) | POS_INF
    if class_a == ZERO_CLASS or class_b == ZERO_CLASS:
        return sign << 31
    return round_to_fp32(sign, sig_a * sig_b, exp_a + exp_b)


def fadd(a, b):
    sign_a, class_a, sig_a, exp_a = unpack(a)
    sign_b, class_b, sig_b, exp_b = unpack(b)
    if class_a == NAN_CLASS or class_b == NAN_CLASS:
        return NAN

    # infinities
    if class_a == INF_CLASS and class_b == INF_CLASS:
        return NAN if sign_a != sign_b else (sign_a << 31) | POS_INF
    if class_a == INF_CLASS:
        return (sign_a << 31) | POS_INF
    if class_b == INF_CLASS:
        return (sign_b << 31) | POS_INF

    # zeros, subnormals included
    if class_a == ZERO_CLASS and class_b == ZERO_CLASS:
        return NEG_ZERO if sign_a and sign_b else POS_ZERO
    if class_a == ZERO_CLASS:
        return b
    if class_b == ZERO_CLASS:
        return a

    # exact sum
    exponent = min(exp_a, exp_b)
    value_a = sig_a << (exp_a - exponent)
    value_b = sig_b << (exp_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return POS_ZERO
    if total < 0:
        return round_to_fp32(1, -total, exponent)
    return round_to_fp32(0, total, exponent)


def fsub(a, b):
    return fadd(a, b ^ SIGN)


def from_int(value, width=None):
    """Convert a signed integer to FP32. With width, value is a two's complement bit field."""
    if width is not None:
        value &= (1 << width) - 1
        if value >> (width - 1):
            value -= 1 << width
    if value == 0:
        return POS_ZERO
    if value < 0:
        return round_to_fp32(1, -value, 0)
    return round_to_fp32(0, value, 0)


# complex operations on (re, im) pairs

def cmul(a, b):
    return (fsub(fmul(a[0], b[0]), fmul(a[1], b[1])),
            fadd(fmul(a[0], b[1]), fmul(a[1], b[0])))


def cmulc(a, b):
    return (fadd(fmul(a[0], b[0]), fmul(a[1], b[1])),
            fsub(fmul(a[1], b[0]), fmul(a[0], b[1])))


def csub(t, p):
    return (fsub(t[0], p[0]), fsub(t[1], p[1]))


def cadd(t, p):
    return (fadd(t[0], p[0]), fadd(t[1], p[1]))


def cscale(a, s):
    return (fmul(a[0], s), fmul(a[1], s))


def abs2(a):
    return fadd(fmul(a[0], a[0]), fmul(a[1], a[1]))


# seed tables

def _round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def _inverse_sqrt_bounds(value, bits=96):
    """Bounds low <= 1/sqrt(value) < high, 2**-bits apart."""
    scaled = math.isqrt(math.floor(Fraction(1 << (2 * bits)) / value))
    return Fraction(scaled, 1 << bits), Fraction(scaled + 2, 1 << bits)


def _round_bounded(low, high):
    # Refuse an entry whose bounds round apart. No table entry lies on a tie, so it never happens.
    result = _round_half_up(low)
    if result != _round_half_up(high):
        raise ArithmeticError("seed table entry too close to a rounding tie")
    return result


@lru_cache(maxsize=None)
def _rsqrt_table():
    scale = 1 << TABLE_FRACTION_BITS
    table = []
    for p in (0, 1):
        for j in range(SEGMENTS):
            start = Fraction(SEGMENTS + j, SEGMENTS) * (1 << p)
            end = Fraction(SEGMENTS + j + 1, SEGMENTS) * (1 << p)
            start_low, start_high = _inverse_sqrt_bounds(start)
            end_low, end_high = _inverse_sqrt_bounds(end)
            c0 = _round_bounded(scale * start_low, scale * start_high)
            c1 = _round_bounded(scale * (start_low - end_high), scale * (start_high - end_low))
            table.append((c0, c1))
    return tuple(table)


@lru_cache(maxsize=None)
def _recip_table():
    scale = 1 << TABLE_FRACTION_BITS
    table = []
    for j in range(SEGMENTS):
        start = Fraction(SEGMENTS, SEGMENTS + j)
        end = Fraction(SEGMENTS, SEGMENTS + j + 1)
        table.append((_round_half_up(scale * start), _round_half_up(scale * (start - end))))
    return tuple(table)


def rsqrt_table():
    """128 entries (C0, C1): segments 0-63 for an even exponent, 64-127 for an odd one."""
    return list(_rsqrt_table())


def recip_table():
    """64 entries (C0, C1)."""
    return list(_recip_table())


# reciprocal square root and reciprocal

def rsqrt_seed(x):
    """Table index, interpolation fraction and seed y0 of a normal input."""
    fraction = x & 0x7FFFFF
    e = ((x >> 23) & 0xFF) - 127
    p = e & 1
    index = 64 * p + (fraction >> 17)
    t = (fraction >> 7) & 0x3FF
    c0, c1 = _rsqrt_table()[index]
    return index, t, c0 - ((c1 * t) >> 10)


def recip_seed(x):
    fraction = x & 0x7FFFFF
    index = fraction >> 17
    t = (fraction >> 7) & 0x3FF
    c0, c1 = _recip_table()[index]
    return index, t, c0 - ((c1 * t) >> 10)


def rsqrt_q(x):
    """Goldschmidt result q (30 fraction bits) and the even exponent e' of a normal input."""
    significand = (1 << 23) | (x & 0x7FFFFF)
    e = ((x >> 23) & 0xFF) - 127
    p = e & 1
    u = significand << p
    _, _, y0 = rsqrt_seed(x)
    g = (u * y0) >> 10
    h = y0 << 12
    r = (1 << 29) - ((g * h) >> 30)
    h1 = h + ((h * r) >> 30)
    return 2 * h1, e - p


def recip_q(x):
    significand = (1 << 23) | (x & 0x7FFFFF)
    _, _, y0 = recip_seed(x)
    d = (significand * y0) >> 10
    k = (1 << 31) - d
    return ((y0 << 13) * k) >> 30


def rsqrt(x):
    sign, kind, _, _ = unpack(x)
    if kind == NAN_CLASS:
        return NAN
    if kind == ZERO_CLASS:
        return POS_INF
    if sign:
        return NAN
    if kind == INF_CLASS:
        return POS_ZERO
    q, e_even = rsqrt_q(x)
    return round_to_fp32(0, q, -30 - e_even // 2)


def recip(x):
    sign, kind, _, _ = unpack(x)
    if kind == NAN_CLASS:
        return NAN
    if kind == ZERO_CLASS:
        return (sign << 31) | POS_INF
    if kind == INF_CLASS:
        return sign << 31
    q = recip_q(x)
    e = ((x >> 23) & 0xFF) - 127
    return round_to_fp32(sign, q, -30 - e)
