"""Software side of the engine: run, drain and malformed descriptors from market and product terms."""

import math
from dataclasses import dataclass, field
from typing import NamedTuple

from model import corr
from model.descriptor import (DRAIN_FIELDS, ERROR_FIELD, ERROR_LENGTH, ERROR_OPCODE, ERROR_RESERVED,
                              HEADER_FIELDS, pack, pack_drain, pack_run, unpack)
from model.fp32 import ONE, f2b

COEFFICIENT_MAX = 32767
Z_FRACTION_BITS = 12


@dataclass
class RunParameters:
    spots: list
    levels: list
    vols: list
    rate: float
    dividends: list
    loadings: list
    maturity: float
    steps: int
    paths: int
    batches: int
    coupon: float = 0.0
    coupon_mask: int = 0
    knock_in: float = -math.inf
    coupon_level: float = math.inf
    seed: int = 0
    tag: int = 0
    position: int = 0


@dataclass
class RunJob:
    words: list
    df: float
    maturity: float
    total_paths: int
    job: dict
    underlyings: list
    scales: dict = field(default_factory=dict)
    scores: dict = field(default_factory=dict)


def full_scale_shift(values):
    """Largest k with every round(v * 2^k) inside 16 signed bits."""
    largest = max((abs(v) for v in values), default=0.0)
    if largest == 0.0:
        return 0
    k = math.floor(math.log2(COEFFICIENT_MAX / largest))
    while round(largest * 2.0**k) > COEFFICIENT_MAX:
        k -= 1
    return k


def quantize(values, shift):
    return [int(round(v * 2.0**shift)) for v in values]


def sat16_shift(coefficients):
    """Smallest right shift that keeps a sum of coefficient * z inside sat16 for any z."""
    reach = sum(abs(c) for c in coefficients) << 15
    shift = 0
    while (reach >> shift) > COEFFICIENT_MAX:
        shift += 1
    return shift


def inverse2(matrix):
    (a, b), (c, d) = matrix
    det = a * d - b * c
    return [[d / det, -b / det], [-c / det, a / det]]


def score_coefficients(loadings, variances, vols, dt):
    """Real score coefficients from the rank-2 inverse C^-1 = D^-1 - D^-1 B M B^T D^-1."""
    root_dt = math.sqrt(dt)
    q = [[1.0, 0.0], [0.0, 1.0]]
    for (b0, b1), d in zip(loadings, variances):
        q[0][0] += b0 * b0 / d
        q[0][1] += b0 * b1 / d
        q[1][0] += b1 * b0 / d
        q[1][1] += b1 * b1 / d
    m = inverse2(q)

    def linear(weights):
        # coefficient of Z_v in sum_u weights_u * w_u
        a0 = sum(wu * b[0] / d for wu, b, d in zip(weights, loadings, variances))
        a1 = sum(wu * b[1] / d for wu, b, d in zip(weights, loadings, variances))
        ma = (m[0][0] * a0 + m[0][1] * a1, m[1][0] * a0 + m[1][1] * a1)
        return [(wv - ma[0] * b[0] - ma[1] * b[1]) / d for wv, b, d in zip(weights, loadings, variances)]

    delta = linear([1.0 / (s * root_dt) for s in vols])
    rho = linear([root_dt / s for s in vols])
    vega = linear([-root_dt] * len(vols))
    g = [1.0 / (d * s) for d, s in zip(variances, vols)]
    p = [(b[0] / d, b[1] / d) for b, d in zip(loadings, variances)]
    h = [((m[0][0] * b[0] + m[0][1] * b[1]) / (d * s), (m[1][0] * b[0] + m[1][1] * b[1]) / (d * s))
         for b, d, s in zip(loadings, variances, vols)]
    constant = -sum(1.0 / s for s in vols)
    return {"cS": delta, "cR": rho, "cQ": vega, "g": g, "p": p, "h": h, "k": constant}


def expected_quadratic(g, p_int, h_int, shift_y, shift_e, covariance):
    """Mean of the quadratic part of one path-step's vega increment, in units of aV.

    We set kV to minus this value rather than to -sum(1/sigma) scaled. That way the vega score stays
    unbiased after zq truncates toward zero, the shifts floor and the coefficients are rounded, which
    otherwise adds up to a visible offset over 64 steps of 8 underlyings.
    """
    count = len(g)
    half = math.sqrt(2.0 / math.pi) / 2.0
    second = [[0.0] * count for _ in range(count)]
    for u in range(count):
        for v in range(count):
            c = covariance[u][v]
            # z = 4096 Z - sign(Z) * delta with delta uniform in [0, 1)
            second[u][v] = 4096.0**2 * c - 4096.0 * half * (c / math.sqrt(covariance[v][v]) + c / math.sqrt(covariance[u][u]))
        second[u][u] += 1.0 / 3.0
    total = sum(g[u] * (second[u][u] / 4096.0 - 0.5) for u in range(count))
    for k in range(2):
        p = p_int[k::2]
        h = h_int[k::2]
        product = sum(p[u] * h[v] * second[u][v] for u in range(count) for v in range(count))
        loss_y = 0.5 * (1.0 - 2.0**-shift_y)
        loss_e = 0.5 * (1.0 - 2.0**-shift_e)
        total -= product / 2.0 ** (shift_y + shift_e) + loss_y * loss_e
    return total


def scale_scores(real, steps, covariance):
    """Integer score coefficients and the power-of-two scales fS, fR, fV, sY, sE."""
    count = len(real["g"])
    shift = Z_FRACTION_BITS

    # delta and rho: each coefficient list at full scale, S = fS * aS with fS = 2^-FS
    delta_exp = full_scale_shift(real["cS"]) + shift
    rho_exp = full_scale_shift(real["cR"]) + shift
    cS = quantize(real["cS"], delta_exp - shift)
    cR = quantize(real["cR"], rho_exp - shift)

    # vega: cQ and g share the scale of aV, and the cross term must land on it too
    vega_exp = full_scale_shift(real["cQ"] + real["g"]) + shift
    p_flat = [c for pair in real["p"] for c in pair]
    h_flat = [c for pair in real["h"] for c in pair]
    p_exp = full_scale_shift(p_flat)
    h_exp = full_scale_shift(h_flat)
    cross = any(p_flat) and any(h_flat)
    if cross:
        p_int = quantize(p_flat, p_exp)
        h_int = quantize(h_flat, h_exp)
        y_min = max(sat16_shift(p_int[0::2]), sat16_shift(p_int[1::2]))
        e_min = max(sat16_shift(h_int[0::2]), sat16_shift(h_int[1::2]))

        # (y >> sY) * (e >> sE) carries 2^(p_exp + h_exp + 24 - sY - sE) per unit, which must be 2^vega_exp
        vega_exp = min(vega_exp, p_exp + h_exp + 2 * shift - y_min - e_min)
        while p_exp + h_exp + 2 * shift - vega_exp > 62:
            h_exp -= 1
        h_int = quantize(h_flat, h_exp)
        total = p_exp + h_exp + 2 * shift - vega_exp
        shift_y = max(y_min, total - 31)
        shift_e = total - shift_y
    else:
        p_int = [0] * (2 * count)
        h_int = [0] * (2 * count)
        shift_y = 0
        shift_e = 0
    cQ = quantize(real["cQ"], vega_exp - shift)
    g = quantize(real["g"], vega_exp - shift)

    kV = int(round(-expected_quadratic(g, p_int, h_int, shift_y, shift_e, covariance)))

    # With 16-bit coefficients, |z| <= 2^15 and zz <= 2^18, no accumulator can wrap
    reach_v = steps * (count * (COEFFICIENT_MAX << 15) + count * (COEFFICIENT_MAX << 18) + (1 << 31) + abs(kV))
    if reach_v >= 1 << 47 or not -(1 << 47) <= kV < 1 << 47:
        raise ValueError("vega accumulator could wrap")

    for name, exponent in (("fS", delta_exp), ("fR", rho_exp), ("fV", vega_exp)):
        if not -126 <= exponent <= 126:
            raise ValueError(f"{name} = 2^-{exponent} is not a normal FP32")

    return {
        "cS": cS, "cR": cR, "cQ": cQ, "g": g,
        "p0": p_int[0::2], "p1": p_int[1::2], "h0": h_int[0::2], "h1": h_int[1::2],
        "kV": kV, "sY": shift_y, "sE": shift_e,
        "fS": 2.0**-delta_exp, "fR": 2.0**-rho_exp, "fV": 2.0**-vega_exp,
    }


def build_run(params):
    count = len(params.spots)
    if not 1 <= count <= 8:
        raise ValueError("1 to 8 underlyings")
    dt = params.maturity / params.steps
    root_dt = math.sqrt(dt)
    variances = [1.0 - b0 * b0 - b1 * b1 for b0, b1 in params.loadings]
    if min(variances) <= 0.0:
        raise ValueError("every underlying needs an own variance above zero")

    correlation = corr.quantize(corr.coefficients(params.loadings, variances))
    real = score_coefficients(params.loadings, variances, params.vols, dt)
    generated = corr.covariance([tuple(c / 8192.0 for c in row) for row in correlation])
    scores = scale_scores(real, params.steps, generated)

    job = {
        "tag": params.tag, "position": params.position, "underlyings": count,
        "paths": params.paths, "batches": params.batches, "steps": params.steps, "seed": params.seed,
        "coupon_mask": params.coupon_mask, "coupon": f2b(params.coupon), "lb": f2b(params.knock_in),
        "lc": f2b(params.coupon_level), "sqrt_dt": f2b(root_dt), "dt": f2b(dt), "fS": f2b(scores["fS"]),
        "m_price": ONE, "m_spot": ONE, "m_vol": ONE, "m_rate": ONE,
        "fR": f2b(scores["fR"]), "fV": f2b(scores["fV"]), "kV": scores["kV"],
        "sY": scores["sY"], "sE": scores["sE"],
    }
    underlyings = []
    for u in range(count):
        sigma = params.vols[u]
        a0, a1, length, g0, g1 = correlation[u]
        underlyings.append({
            "x0": f2b(math.log(params.spots[u] / params.levels[u])),
            "a_price": f2b(sigma * root_dt),
            "b_price": f2b((params.rate - params.dividends[u] - 0.5 * sigma * sigma) * dt),
            "b_vol": f2b(-sigma * dt),
            "cS": scores["cS"][u], "cR": scores["cR"][u], "cQ": scores["cQ"][u], "g": scores["g"][u],
            "p0": scores["p0"][u], "p1": scores["p1"][u], "h0": scores["h0"][u], "h1": scores["h1"][u],
            "A0": a0, "A1": a1, "L": length, "G0": g0, "G1": g1,
        })

    return RunJob(
        words=pack_run(job, underlyings),
        df=math.exp(-params.rate * params.maturity),
        maturity=params.maturity,
        total_paths=params.paths * params.batches,
        job=job,
        underlyings=underlyings,
        scales={name: scores[name] for name in ("fS", "fR", "fV", "sY", "sE", "kV")},
        scores=real,
    )


def drain(first, count, clear=False, tag=0):
    return [pack_drain(tag, first, count, clear)]


# malformed descriptors for the testbench, each with the error it must produce

class Malformed(NamedTuple):
    words: list
    tag: int
    code: int
    index: int


def _tag(words):
    return (words[0] >> 8) & 0xFF


def bad_opcode(words, opcode=0):
    if opcode in (1, 2) or not 0 <= opcode < 16:
        raise ValueError("opcode must be unknown")
    changed = [(words[0] & ~0xF) | opcode] + list(words[1:])
    return Malformed(changed, _tag(words), ERROR_OPCODE, 0)


def reserved_bit(words, index, bit):
    changed = list(words)
    changed[index] |= 1 << bit
    return Malformed(changed, _tag(words), ERROR_RESERVED, index)


def field_out_of_range(words, name, value):
    """D0 field (or coupon_mask of a run, first or count of a drain) set to an illegal value."""
    changed = list(words)
    opcode = words[0] & 0xF
    if name == "coupon_mask":
        changed[1] = (words[1] & ~((1 << 64) - 1)) | value
        return Malformed(changed, _tag(words), ERROR_FIELD, 1)
    fields = HEADER_FIELDS if opcode == 1 else DRAIN_FIELDS
    values = unpack(fields, words[0])
    values[name] = value
    changed[0] = (words[0] & ~((1 << 64) - 1 if opcode == 1 else (1 << 33) - 1)) | \
        (pack(fields, values) & ((1 << 64) - 1))
    return Malformed(changed, _tag(words), ERROR_FIELD, 0)


def truncated(words, keep):
    if not 1 <= keep < len(words):
        raise ValueError("keep at least one word and drop at least one")
    return Malformed(list(words[:keep]), _tag(words), ERROR_LENGTH, keep - 1)


def extended(words, extra=1):
    return Malformed(list(words) + [0] * extra, _tag(words), ERROR_LENGTH, len(words))
