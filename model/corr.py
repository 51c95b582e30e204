"""Sequential two-factor correlation of the generator."""

import math

FRACTION_BITS = 13
MASK32 = 0xFFFFFFFF


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coefficients(loadings, variances):
    """Real (A0, A1, L, G0, G1) per underlying for covariance B B^T + D."""
    p = [[1.0, 0.0], [0.0, 1.0]]
    result = []
    for (b0, b1), d in zip(loadings, variances):
        pb = (p[0][0] * b0 + p[0][1] * b1, p[1][0] * b0 + p[1][1] * b1)
        spread = d + b0 * pb[0] + b1 * pb[1]
        if spread <= 0.0:
            raise ValueError("covariance is not positive definite")
        length = math.sqrt(spread)
        g0 = pb[0] / length
        g1 = pb[1] / length
        p = [[p[0][0] - g0 * g0, p[0][1] - g0 * g1], [p[1][0] - g1 * g0, p[1][1] - g1 * g1]]
        result.append((b0, b1, length, g0, g1))
    return result


def covariance(coefs):
    """Covariance that a set of real coefficients generates."""
    count = len(coefs)
    # rows of the lower-triangular map from raw normals to z
    rows = []
    s = [[0.0] * count, [0.0] * count]
    for u, (a0, a1, length, g0, g1) in enumerate(coefs):
        row = [a0 * s[0][j] + a1 * s[1][j] for j in range(count)]
        row[u] += length
        rows.append(row)
        s[0][u] += g0
        s[1][u] += g1
    return [[sum(rows[i][k] * rows[j][k] for k in range(count)) for j in range(count)] for i in range(count)]


def quantize(coefs):
    result = []
    for values in coefs:
        words = tuple(int(round(v * (1 << FRACTION_BITS))) for v in values)
        if any(not -32768 <= w <= 32767 for w in words):
            raise ValueError(f"correlation coefficient out of range: {values}")
        result.append(words)
    return result


def apply(n_list, coefs):
    """Correlated normals z (21 fraction bits) of one channel for one path-step."""
    s0 = 0
    s1 = 0
    z_list = []
    for n, (a0, a1, length, g0, g1) in zip(n_list, coefs):
        # z is kept exact, wider than 32 bits if it must be, and q21 rounds it
        z_list.append((a0 * s0 + a1 * s1 + length * n) >> FRACTION_BITS)
        s0 = wrap(s0 + ((g0 * n) >> FRACTION_BITS), 32)
        s1 = wrap(s1 + ((g1 * n) >> FRACTION_BITS), 32)
    return z_list
