"""Random operands for the arithmetic unit benches, biased toward hard cases."""

import random
from fractions import Fraction

from model import fp32

SPECIAL_WORDS = [
    0x00000000, 0x80000000,          # zeros
    0x00000001, 0x807FFFFF,          # subnormals
    0x00800000, 0x80800000,          # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF,          # largest normals
    0x7F800000, 0xFF800000,          # infinities
    0x7FC00000, 0xFFC00001, 0x7F800001,
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x33800000,
]


def word(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def sparse_fraction(rng):
    fraction = 0
    for _ in range(rng.randint(0, 3)):
        fraction |= 1 << rng.randrange(23)
    return fraction


def clamp_exponent(exponent):
    return max(1, min(254, exponent))


def integer_word(sign, magnitude, exponent):
    """Exact FP32 word for sign * magnitude * 2^exponent, or None if not representable."""
    if magnitude == 0:
        return sign << 31
    length = magnitude.bit_length()
    if length > 24:
        if magnitude & ((1 << (length - 24)) - 1):
            return None
        magnitude >>= length - 24
        exponent += length - 24
    else:
        magnitude <<= 24 - length
        exponent -= 24 - length
    biased = exponent + 150
    if biased < 1 or biased > 254:
        return None
    return word(sign, biased, magnitude)


def fma_operands(rng, count):
    kinds = [
        "bits", "normal", "special", "cancel", "near_cancel", "tie",
        "align", "tiny", "huge", "sparse", "c_zero",
    ]
    out = []
    while len(out) < count:
        kind = rng.choice(kinds)
        if kind == "bits":
            out.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
        elif kind == "normal":
            out.append((random_normal(rng), random_normal(rng), random_normal(rng)))
        elif kind == "special":
            pick = [rng.choice(SPECIAL_WORDS) if rng.random() < 0.5 else random_normal(rng, 100, 154) for _ in range(3)]
            out.append(tuple(pick))
        elif kind in ("cancel", "near_cancel"):
            a = random_normal(rng, 80, 174)
            b = random_normal(rng, 80, 174)
            product = fp32.mul(a, b)
            if fp32.is_inf(product) or fp32.is_zero_ftz(product):
                continue
            c = product ^ 0x80000000
            if kind == "near_cancel":
                c = (c & 0x80000000) | ((c & 0x7FFFFFFF) + rng.randint(-4, 4))
            out.append((a, b, c))
        elif kind == "tie":
            a = random_normal(rng, 90, 164)
            b = random_normal(rng, 90, 164)
            _, mant_a, exp_a = fp32.decode(a)
            _, mant_b, exp_b = fp32.decode(b)
            product = mant_a * mant_b
            sign = fp32.sign_of(a) ^ fp32.sign_of(b)
            cut = rng.choice((23, 24))
            low = product & ((1 << cut) - 1)
            adjust = -low + (1 << (cut - 1)) + rng.choice((0, 0, 0, 1, -1))
            c = integer_word(sign ^ (adjust < 0), abs(adjust), exp_a + exp_b)
            if c is None:
                continue
            out.append((a, b, c))
        elif kind == "align":
            a = random_normal(rng, 60, 190)
            b = random_normal(rng, 60, 190)
            exp_c = (a >> 23 & 0xFF) + (b >> 23 & 0xFF) - 100 - rng.randint(-6, 82)
            if not 1 <= exp_c <= 254:
                continue
            out.append((a, b, word(rng.getrandbits(1), exp_c, rng.choice((0, 0x7FFFFF, rng.getrandbits(23)))) ))
        elif kind == "tiny":
            # products around the flush boundary 2^-126
            exp_a = rng.randint(1, 126)
            exp_b = clamp_exponent(127 + 1 - exp_a + rng.randint(-2, 1))
            fraction = rng.choice((0x7FFFFF, 0x7FFFFE, rng.getrandbits(23)))
            a = word(rng.getrandbits(1), exp_a, fraction)
            b = word(rng.getrandbits(1), exp_b, rng.choice((0x7FFFFF, 0, rng.getrandbits(23))))
            c = rng.choice((0, 0x80000000, 0x00000001, word(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))))
            out.append((a, b, c))
        elif kind == "huge":
            # products around the overflow boundary 2^128
            exp_a = rng.randint(128, 254)
            exp_b = clamp_exponent(127 + 254 - exp_a + rng.randint(-1, 2))
            a = word(rng.getrandbits(1), exp_a, rng.choice((0x7FFFFF, rng.getrandbits(23))))
            b = word(rng.getrandbits(1), exp_b, rng.choice((0x7FFFFF, 0, rng.getrandbits(23))))
            c = rng.choice((0, 0xFF7FFFFF, 0x7F7FFFFF, random_normal(rng, 200, 254)))
            out.append((a, b, c))
        elif kind == "sparse":
            e = rng.randint(100, 154)
            a = word(rng.getrandbits(1), e, sparse_fraction(rng))
            b = word(rng.getrandbits(1), rng.randint(100, 154), sparse_fraction(rng))
            c = word(rng.getrandbits(1), e + rng.randint(-30, 30), sparse_fraction(rng))
            out.append((a, b, c))
        else:
            out.append((random_normal(rng), random_normal(rng), rng.choice((0, 0x80000000, 0x00400000, 0x80000001))))
    return out[:count]


def reference_fma(a, b, c):
    """Second, independent reference of the fma rule, in rational arithmetic."""
    def value(x):
        exponent = (x >> 23) & 0xFF
        if exponent == 0:
            return Fraction(0)
        magnitude = Fraction((x & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
        return -magnitude if x >> 31 else magnitude

    def kind(x):
        exponent = (x >> 23) & 0xFF
        if exponent == 0xFF:
            return "nan" if x & 0x7FFFFF else "inf"
        return "zero" if exponent == 0 else "num"

    ka, kb, kc = kind(a), kind(b), kind(c)
    sa, sb, sc = a >> 31, b >> 31, c >> 31
    sp = sa ^ sb
    if "nan" in (ka, kb, kc):
        return 0x7FC00000
    if (ka == "inf" and kb == "zero") or (kb == "inf" and ka == "zero"):
        return 0x7FC00000
    if "inf" in (ka, kb):
        if kc == "inf" and sc != sp:
            return 0x7FC00000
        return (sp << 31) | 0x7F800000
    if kc == "inf":
        return (sc << 31) | 0x7F800000
    exact = value(a) * value(b) + value(c)
    if exact == 0:
        product_zero = ka == "zero" or kb == "zero"
        return 0x80000000 if product_zero and kc == "zero" and sp and sc else 0
    sign = 1 if exact < 0 else 0
    exact = abs(exact)
    exponent = 0
    while exact >= 2 ** 24:
        exact /= 2
        exponent += 1
    while exact < 2 ** 23:
        exact *= 2
        exponent -= 1
    whole = exact.numerator // exact.denominator
    rest = exact - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 2 ** 24:
        whole //= 2
        exponent += 1
    biased = exponent + 150
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (whole & 0x7FFFFF)
