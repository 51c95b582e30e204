import math
import random

import pytest

from model import corr


def target_covariance(loadings, variances):
    count = len(loadings)
    return [[loadings[i][0] * loadings[j][0] + loadings[i][1] * loadings[j][1] + (variances[i] if i == j else 0.0)
             for j in range(count)] for i in range(count)]


def check(loadings, variances, tolerance=1e-12):
    got = corr.covariance(corr.coefficients(loadings, variances))
    want = target_covariance(loadings, variances)
    for row_got, row_want in zip(got, want):
        for a, b in zip(row_got, row_want):
            assert abs(a - b) < tolerance


@pytest.mark.parametrize("count", range(1, 9))
def test_random_loadings(count):
    rng = random.Random(count)
    loadings = []
    for _ in range(count):
        angle = rng.uniform(0, 2 * math.pi)
        radius = rng.uniform(0.0, 0.95)
        loadings.append((radius * math.cos(angle), radius * math.sin(angle)))
    variances = [1.0 - b0 * b0 - b1 * b1 for b0, b1 in loadings]
    check(loadings, variances)


def test_four_at_pairwise_036():
    loadings = [(0.6, 0.0)] * 4
    check(loadings, [0.64] * 4)
    got = corr.covariance(corr.coefficients(loadings, [0.64] * 4))
    assert abs(got[2][3] - 0.36) < 1e-12 and abs(got[0][0] - 1.0) < 1e-12


def test_eight_with_two_factors():
    loadings = [(0.8, 0.1)] * 4 + [(0.1, -0.7)] * 4
    check(loadings, [1.0 - b0 * b0 - b1 * b1 for b0, b1 in loadings])


def test_quantized_coefficients_within_rounding():
    loadings = [(0.8, 0.1)] * 4 + [(0.1, -0.7)] * 4
    variances = [1.0 - b0 * b0 - b1 * b1 for b0, b1 in loadings]
    words = corr.quantize(corr.coefficients(loadings, variances))
    real = [tuple(w / 8192.0 for w in row) for row in words]
    got = corr.covariance(real)
    want = target_covariance(loadings, variances)
    for i in range(8):
        for j in range(8):
            assert abs(got[i][j] - want[i][j]) < 2e-3


def test_wrong_coefficients_are_caught():
    loadings = [(0.5, 0.2), (0.3, 0.4)]
    variances = [0.71, 0.75]
    coefs = corr.coefficients(loadings, variances)
    a0, a1, length, g0, g1 = coefs[0]
    coefs[0] = (a0, a1, length, g0 + 0.01, g1)
    got = corr.covariance(coefs)
    want = target_covariance(loadings, variances)
    assert abs(got[0][1] - want[0][1]) > 1e-3


def test_fixed_point_apply():
    coefs = [(4096, 0, 8192, -8192, 100), (8191, -8192, 4096, 1, 2)]
    n_list = [3 << 21, -(5 << 20)]
    z = corr.apply(n_list, coefs)
    s0 = (-8192 * n_list[0]) >> 13
    s1 = (100 * n_list[0]) >> 13
    assert z[0] == (8192 * n_list[0]) >> 13
    assert z[1] == (8191 * s0 - 8192 * s1 + 4096 * n_list[1]) >> 13


def test_sum_wraps_at_32_bits():
    coefs = [(0, 0, 0, 32767, 0)] * 3 + [(8192, 0, 0, 0, 0)]
    big = (1 << 31) - 1
    z = corr.apply([big, big, big, 0], coefs)
    s0 = 0
    for _ in range(3):
        s0 = corr.wrap(s0 + ((32767 * big) >> 13), 32)
    assert z[3] == s0
