import math
import random
from fractions import Fraction

import numpy
import pytest

from model import fp32
from model.fp32 import b2f, f2b, fma, mul


def value_of(bits):
    """Exact value of a finite pattern after flush-to-zero."""
    if (bits >> 23) & 0xFF == 0:
        return Fraction(0)
    sign = -1 if bits >> 31 else 1
    exponent = ((bits >> 23) & 0xFF) - 150
    return sign * Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** exponent


def reference_round(v):
    """Independent rounding of a nonzero rational to FP32 with flush-to-zero."""
    sign = 1 if v < 0 else 0
    magnitude = abs(v)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = round(scaled)
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent >= 128:
        return 0xFF800000 if sign else 0x7F800000
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def reference_fma(a, b, c):
    product = value_of(a) * value_of(b)
    total = product + value_of(c)
    if total == 0:
        product_negative = (a ^ b) >> 31
        if product == 0 and value_of(c) == 0 and product_negative and c >> 31:
            return 0x80000000
        return 0
    return reference_round(total)


def random_normal(rng, low=-40, high=40):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high) + 127
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def test_random_against_rational():
    rng = random.Random(7)
    for _ in range(4000):
        a = random_normal(rng)
        b = random_normal(rng)
        c = random_normal(rng)
        assert fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_random_patterns_against_rational():
    rng = random.Random(13)
    checked = 0
    while checked < 4000:
        a, b, c = (rng.getrandbits(32) for _ in range(3))
        if any((w >> 23) & 0xFF == 0xFF for w in (a, b, c)):
            continue
        if rng.random() < 0.3:
            c &= 0x807FFFFF
        assert fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))
        checked += 1


def test_cancellation_against_rational():
    rng = random.Random(11)
    for _ in range(3000):
        a = random_normal(rng, -5, 5)
        b = random_normal(rng, -5, 5)
        c = f2b(-b2f(a) * b2f(b))
        c ^= rng.getrandbits(3)
        assert fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_far_smaller_product_against_rational():
    rng = random.Random(17)
    checked = 0
    while checked < 3000:
        a = random_normal(rng, -60, 60)
        c = random_normal(rng, -60, 60)
        gap = rng.randint(26, 60)
        exponent_b = ((c >> 23) & 0xFF) - ((a >> 23) & 0xFF) - gap + 127
        if not 1 <= exponent_b <= 254:
            continue
        b = (rng.getrandbits(1) << 31) | (exponent_b << 23) | rng.getrandbits(23)
        result = fma(a, b, c)
        assert result == reference_fma(a, b, c), (hex(a), hex(b), hex(c))
        if gap >= 27:
            assert result == c, (hex(a), hex(b), hex(c))
        checked += 1


def test_far_smaller_product_at_a_power_of_two():
    # Below 1.0 the half ulp is 2^-25. An exponent gap of 27 keeps the product under it, 26 does not.
    largest = 2.0 - 2.0**-23
    assert fma(f2b(-largest * 2.0**-14), f2b(largest * 2.0**-13), fp32.ONE) == fp32.ONE
    below = fma(f2b(-largest * 2.0**-13), f2b(largest * 2.0**-13), fp32.ONE)
    assert below == f2b(1.0 - 2.0**-24)
    assert below == reference_fma(f2b(-largest * 2.0**-13), f2b(largest * 2.0**-13), fp32.ONE)


@pytest.mark.parametrize("step", [0x3D80D273, 0xBDEAC700, 0x3C4F0867, 0xBE927830])
def test_start_log_price_near_zero(step):
    # x0 of a spot 1e-12 above its level, times m_price = 1.0, added to first step terms
    start = f2b(math.log(1.0 + 1e-12))
    assert start == 0x2B8CC000
    assert fma(start, fp32.ONE, step) == step == reference_fma(start, fp32.ONE, step)
    assert fma(start ^ 0x80000000, fp32.ONE, step) == step


def test_mul_matches_ieee_for_normal_results():
    rng = random.Random(3)
    for _ in range(3000):
        a = random_normal(rng)
        b = random_normal(rng)
        expected = numpy.float32(b2f(a)) * numpy.float32(b2f(b))
        assert mul(a, b) == int(numpy.array(expected, dtype=numpy.float32).view(numpy.uint32))


def test_ties_to_even():
    one = fp32.ONE
    half_ulp = f2b(2.0**-24)
    assert fma(one, one, half_ulp) == one
    odd = f2b(1.0 + 2.0**-23)
    assert fma(odd, one, half_ulp) == f2b(1.0 + 2.0**-22)
    assert fma(one, one, half_ulp ^ 0x80000000) == f2b(1.0 - 2.0**-24)
    just_above = f2b(2.0**-24 + 2.0**-40)
    assert fma(one, one, just_above) == odd


def test_flush_after_rounding():
    minimum = 0x00800000
    half_minimum_product = fma(f2b(2.0**-63), f2b(2.0**-64), 0)
    assert half_minimum_product == 0
    assert fma(f2b(2.0**-63), f2b(2.0**-63), 0) == minimum
    negative = fma(f2b(-(2.0**-63)), f2b(2.0**-64), 0)
    assert negative == 0x80000000

    # a sum just below 2^-126 that rounds up to it is kept as the smallest normal
    c = f2b(-(2.0**-125))
    target = 3 * Fraction(2) ** -126 - Fraction(2) ** -151
    found = False
    for m1 in range((1 << 24) - 4000, 1 << 24):
        m2 = math.ceil(target * Fraction(2) ** 172 / m1)
        product = Fraction(m1 * m2) * Fraction(2) ** -172
        if target < product < 3 * Fraction(2) ** -126:
            a = (127 << 23) | (m1 - (1 << 23))
            b = (1 << 23) | (m2 - (1 << 23))
            assert value_of(a) * value_of(b) == product
            assert fma(a, b, c) == minimum == reference_fma(a, b, c)
            found = True
            break
    assert found


def test_subnormal_operands_are_zero():
    subnormal = 0x00000001
    assert fma(subnormal, f2b(2.0**100), f2b(1.0)) == f2b(1.0)
    assert fma(f2b(3.0), f2b(5.0), 0x80400000) == f2b(15.0)
    assert fma(0x80000001, f2b(1.0), 0x80000000) == 0x80000000


def test_signed_zero_rules():
    pz, nz = 0, 0x80000000
    one, minus_one = fp32.ONE, fp32.MINUS_ONE
    assert fma(pz, one, pz) == pz
    assert fma(nz, one, nz) == nz
    assert fma(pz, minus_one, nz) == nz
    assert fma(nz, one, pz) == pz
    assert fma(one, one, minus_one) == pz
    assert fma(minus_one, one, one) == pz
    assert mul(nz, one) == nz
    assert mul(pz, minus_one) == nz
    assert mul(pz, one) == pz
    assert mul(f2b(3.0), f2b(-2.0)) == f2b(-6.0)


def test_infinities_and_nan():
    inf, ninf, nan = fp32.POS_INF, fp32.NEG_INF, fp32.CANONICAL_NAN
    one = fp32.ONE
    assert fma(inf, 0, one) == nan
    assert fma(0x80000000, ninf, one) == nan
    assert fma(inf, 0x00000005, one) == nan
    assert fma(inf, one, ninf) == nan
    assert fma(inf, one, inf) == inf
    assert fma(ninf, one, f2b(1e30)) == ninf
    assert fma(one, one, ninf) == ninf
    assert fma(0x7F800001, one, one) == nan
    assert fma(one, 0xFFC12345, one) == nan
    assert fma(one, one, 0x7FC00000) == nan


def test_overflow():
    big = f2b(2.0**100)
    assert fma(big, big, 0) == fp32.POS_INF
    assert fma(big, big ^ 0x80000000, 0) == fp32.NEG_INF
    largest = 0x7F7FFFFF
    assert fma(largest, fp32.ONE, f2b(2.0**103)) == fp32.POS_INF
    assert fma(largest, fp32.ONE, f2b(2.0**102)) == largest
    assert fma(largest, fp32.ONE, f2b(2.0**103 + 2.0**90)) == fp32.POS_INF


def test_zq_saturation_and_truncation():
    assert fp32.zq(f2b(1.0)) == 4096
    assert fp32.zq(f2b(-1.0)) == -4096
    assert fp32.zq(f2b(2.0**-13)) == 0
    assert fp32.zq(f2b(-(2.0**-12) * 1.5)) == -1
    assert fp32.zq(f2b(7.9998)) == 32767
    assert fp32.zq(f2b(8.0)) == 32767
    assert fp32.zq(f2b(-8.0)) == -32768
    assert fp32.zq(f2b(-100.0)) == -32768
    assert fp32.zq(fp32.POS_INF) == 32767
    assert fp32.zq(fp32.NEG_INF) == -32768
    assert fp32.zq(fp32.CANONICAL_NAN) == 0


def test_zq_far_outside_the_generator_range():
    assert fp32.zq(f2b(2.0**65)) == 32767
    assert fp32.zq(f2b(-(2.0**65))) == -32768
    assert fp32.zq(f2b(1.5 * 2.0**66)) == 32767
    assert fp32.zq(f2b(-(1.5 * 2.0**66))) == -32768
    assert fp32.zq(0x7F7FFFFF) == 32767
    assert fp32.zq(0xFF7FFFFF) == -32768
    assert fp32.zq(0x00000001) == 0
    assert fp32.zq(0x80400000) == 0


def test_fix64_saturation_and_truncation():
    assert fp32.fix64(f2b(1.0)) == 1 << 32
    assert fp32.fix64(f2b(-0.75)) == -(3 << 30)
    assert fp32.fix64(f2b(-(2.0**-33))) == 0
    assert fp32.fix64(f2b(2.0**31)) == (1 << 63) - 1
    assert fp32.fix64(f2b(-(2.0**31))) == -(1 << 63)
    assert fp32.fix64(f2b(2.0**30 * 1.5)) == 3 << 61
    assert fp32.fix64(f2b(-1e20)) == -(1 << 63)
    assert fp32.fix64(fp32.POS_INF) == (1 << 63) - 1
    assert fp32.fix64(fp32.CANONICAL_NAN) == 0


def test_integer_conversions():
    assert fp32.i2f(0) == 0
    assert fp32.i2f(-1) == fp32.MINUS_ONE
    assert fp32.i2f((1 << 24) + 1) == f2b(2.0**24)
    assert fp32.i2f((1 << 24) + 3) == f2b(2.0**24 + 4)
    assert fp32.i2f(-(1 << 47)) == f2b(-(2.0**47))
    for n in (5, -12345, (1 << 40) + 12345, -(1 << 45) - 7):
        assert fp32.i2f(n) == f2b(float(n)) or abs(n) > 1 << 53
    assert fp32.q21(1 << 21) == fp32.ONE
    assert fp32.q21(-(3 << 20)) == f2b(-1.5)
    assert fp32.q21(0) == 0
    assert fp32.q21(1) == f2b(2.0**-21)


def test_comparisons():
    assert not fp32.less(0x80000000, 0)
    assert fp32.le(0x80000000, 0) and fp32.ge(0, 0x80000000)
    assert fp32.less(f2b(-2.0), f2b(-1.0))
    assert fp32.less(fp32.NEG_INF, f2b(-1e30))
    assert fp32.less(f2b(1e30), fp32.POS_INF)
    assert not fp32.less(fp32.CANONICAL_NAN, 0)
    assert not fp32.ge(fp32.CANONICAL_NAN, 0)
    assert fp32.less(0x00000001, 0x00000002)


def test_exp32_accuracy():
    worst = 0.0
    rng = random.Random(5)
    points = [-30.0 * rng.random() for _ in range(20000)]
    points += [-(2.0**-k) for k in range(1, 30)]
    for x in points:
        bits = f2b(x)
        got = b2f(fp32.exp32(bits))
        exact = math.exp(b2f(bits))
        worst = max(worst, abs(got - exact) / exact)
    assert worst < 1e-5


def test_exp32_limits():
    assert fp32.exp32(f2b(-80.0)) == 0
    assert fp32.exp32(f2b(-200.0)) == 0
    assert fp32.exp32(0x80000000) == fp32.ONE
    near_limit = b2f(fp32.exp32(f2b(-79.5)))
    assert abs(near_limit - math.exp(-79.5)) < 3e-5 * math.exp(-79.5)


def test_exp32_table():
    for i, entry in enumerate(fp32.EXP_TABLE):
        assert abs(entry - 2.0 ** (i / 64) * 2**23) <= 0.5
    assert fp32.EXP_TABLE[0] == 1 << 23


@pytest.mark.parametrize("value", [0.1, -3.75, 1e-40, 3e38, 1e39, -1e39])
def test_host_helpers(value):
    bits = f2b(value)
    if abs(value) > 3.5e38:
        assert fp32.is_inf(bits)
    else:
        assert b2f(bits) == float(numpy.float32(value))
