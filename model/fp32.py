"""FP32 arithmetic of the engine on uint32 bit patterns, with flush-to-zero."""

import math
import struct

CANONICAL_NAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000

SIGN_BIT = 0x80000000


def is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x007FFFFF) != 0


def is_inf(a):
    return (a & 0x7FFFFFFF) == 0x7F800000


def is_zero_ftz(a):
    return (a & 0x7F800000) == 0 and not is_nan(a)


def sign_of(a):
    return (a >> 31) & 1


def decode(a):
    """Finite value as (sign, integer significand, exponent); subnormals read as zero."""
    sign = sign_of(a)
    biased = (a >> 23) & 0xFF
    if biased == 0:
        return sign, 0, 0
    return sign, (a & 0x7FFFFF) | 0x800000, biased - 150


def decode_exact(a):
    """Finite value as (sign, significand, exponent), subnormals kept."""
    sign = sign_of(a)
    biased = (a >> 23) & 0xFF
    if biased == 0:
        return sign, a & 0x7FFFFF, -149
    return sign, (a & 0x7FFFFF) | 0x800000, biased - 150


def round_to_fp32(sign, magnitude, exponent):
    """Round sign * magnitude * 2^exponent to FP32, nearest even, flushing results below 2^-126."""
    if magnitude == 0:
        return SIGN_BIT if sign else POS_ZERO

    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    # kept is now in [2^23, 2^24), value = kept * 2^exponent
    top = exponent + 23
    if top >= 128:
        return NEG_INF if sign else POS_INF
    if top < -126:
        return SIGN_BIT if sign else POS_ZERO
    return (sign << 31) | ((top + 127) << 23) | (kept & 0x7FFFFF)


def fma(a, b, c):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF

    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_sign = sign_of(a) ^ sign_of(b)
    a_inf = is_inf(a)
    b_inf = is_inf(b)
    c_inf = is_inf(c)

    # infinities and invalid operations
    if (a_inf and is_zero_ftz(b)) or (b_inf and is_zero_ftz(a)):
        return CANONICAL_NAN
    product_inf = a_inf or b_inf
    if product_inf and c_inf and product_sign != sign_of(c):
        return CANONICAL_NAN
    if product_inf:
        return NEG_INF if product_sign else POS_INF
    if c_inf:
        return c

    # exact sum
    _, mant_a, exp_a = decode(a)
    _, mant_b, exp_b = decode(b)
    c_sign, mant_c, exp_c = decode(c)
    product = mant_a * mant_b
    product_exp = exp_a + exp_b
    if product == 0 and mant_c == 0:
        if product_sign and c_sign:
            return NEG_ZERO
        return POS_ZERO

    signed_product = -product if product_sign else product
    signed_c = -mant_c if c_sign else mant_c
    if product == 0:
        return round_to_fp32(c_sign, mant_c, exp_c)
    if mant_c == 0:
        return round_to_fp32(product_sign, product, product_exp)
    base = min(product_exp, exp_c)
    total = (signed_product << (product_exp - base)) + (signed_c << (exp_c - base))
    if total == 0:
        return POS_ZERO
    return round_to_fp32(1 if total < 0 else 0, abs(total), base)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(a, b):
    return fma(a, ONE, b)


def neg(a):
    return a ^ SIGN_BIT


def to_fraction_parts(a):
    """Exact value as (numerator, denominator) of a finite FP32, subnormals kept."""
    sign, mant, exp = decode_exact(a)
    if sign:
        mant = -mant
    if exp >= 0:
        return mant << exp, 1
    return mant, 1 << -exp


# comparisons by real value, subnormals included, -0 == +0, NaN never true

def _compare(a, b):
    if is_inf(a) or is_inf(b):
        ka = 0 if not is_inf(a) else (-1 if sign_of(a) else 1)
        kb = 0 if not is_inf(b) else (-1 if sign_of(b) else 1)
        if ka != kb:
            return -1 if ka < kb else 1
        if ka != 0:
            return 0
    na, da = to_fraction_parts(a)
    nb, db = to_fraction_parts(b)
    left = na * db
    right = nb * da
    return (left > right) - (left < right)


def less(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _compare(a, b) < 0


def le(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _compare(a, b) <= 0


def ge(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _compare(a, b) >= 0


# conversions

def zq(a):
    a &= 0xFFFFFFFF
    if is_nan(a):
        return 0
    if is_inf(a):
        return -32768 if sign_of(a) else 32767
    sign, mant, exp = decode_exact(a)
    shift = exp + 12
    magnitude = mant << shift if shift >= 0 else mant >> -shift
    value = -magnitude if sign else magnitude
    return max(-32768, min(32767, value))


def fix64(a):
    a &= 0xFFFFFFFF
    low = -(1 << 63)
    high = (1 << 63) - 1
    if is_nan(a):
        return 0
    if is_inf(a):
        return low if sign_of(a) else high
    sign, mant, exp = decode_exact(a)
    shift = exp + 32
    magnitude = mant << shift if shift >= 0 else mant >> -shift
    value = -magnitude if sign else magnitude
    return max(low, min(high, value))


def i2f(n):
    if n == 0:
        return POS_ZERO
    return round_to_fp32(1 if n < 0 else 0, abs(n), 0)


def q21(n):
    if n == 0:
        return POS_ZERO
    return round_to_fp32(1 if n < 0 else 0, abs(n), -21)


# exp32 in fixed point

LOG2E_Q20 = 1512775
LN2_Q20 = 726817


def _table_entry(i):
    # round(2^(i/64) * 2^23) decided in integers: y >= n - 1/2 iff 2^(24*64 + i) >= (2n - 1)^64
    estimate = int(round(2.0 ** (i / 64.0) * (1 << 23)))
    for n in (estimate + 1, estimate, estimate - 1):
        if (2 * n - 1) ** 64 <= 1 << (24 * 64 + i):
            return n
    raise AssertionError("exp32 table entry out of reach")


EXP_TABLE = [_table_entry(i) for i in range(64)]
MINUS_EIGHTY = 0xC2A00000


def exp32(x):
    x &= 0xFFFFFFFF
    if le(x, MINUS_EIGHTY):
        return POS_ZERO

    # xf reaches -80 * 2^20 here, which needs 28 bits, so we keep it exact
    sign, mant, exp = decode_exact(x)
    shift = exp + 20
    magnitude = mant << shift if shift >= 0 else mant >> -shift
    xf = -magnitude if sign else magnitude

    t = (xf * LOG2E_Q20) >> 20
    k = t >> 20
    f = t - (k << 20)

    i = f >> 14
    rr = f & 0x3FFF
    rl = (rr * LN2_Q20) >> 20
    poly = (1 << 20) + rl + ((rl * rl) >> 21)

    mant_out = (EXP_TABLE[i] * poly) >> 20
    if mant_out >= 1 << 24:
        mant_out >>= 1
        k += 1

    if 127 + k <= 0:
        return POS_ZERO
    return ((127 + k) << 23) | (mant_out & 0x7FFFFF)


# host float helpers

def f2b(value):
    value = float(value)
    if math.isnan(value):
        return CANONICAL_NAN
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return NEG_INF if value < 0 else POS_INF


def b2f(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]
