"""Greeks of the float64 estimator, which test_engine.py ties to the bit-exact engine."""

import math
from statistics import NormalDist

import numpy
import pytest

import estimator
from model import driver

NORMAL = NormalDist()
PATHS = 400_000


def digital(count, vols, spots, loadings, mask, steps=2, maturity=0.5, rate=0.03, level=0.0):
    params = driver.RunParameters(
        spots=spots, levels=[100.0] * count, vols=vols, rate=rate, dividends=[0.0] * count, loadings=loadings,
        maturity=maturity, steps=steps, paths=64, batches=1, coupon=1.0, coupon_mask=mask,
        knock_in=math.inf, coupon_level=level)
    return params, driver.build_run(params)


def standardized(params, step):
    tau = params.maturity / params.steps * (step + 1)
    result = []
    for spot, level, sigma, q in zip(params.spots, params.levels, params.vols, params.dividends):
        drift = math.log(spot / level) + (params.rate - q - 0.5 * sigma**2) * tau
        result.append(((drift - params.coupon_level) / (sigma * math.sqrt(tau)), sigma, tau))
    return result


def agree(samples, exact, limit=4.0):
    error = samples.std() / math.sqrt(len(samples))
    assert abs(samples.mean() - exact) < limit * error, (samples.mean(), exact, error)


@pytest.mark.parametrize("step", [0, 1])
def test_digital_after_either_step(step):
    params, job = digital(1, [0.25], [97.0], [(0.0, 0.0)], 1 << step)
    values = estimator.simulate(job, PATHS, seed=10 + step)
    ((d, sigma, tau),) = standardized(params, step)
    density = NORMAL.pdf(d)
    agree(values[:, 1], NORMAL.cdf(d))
    agree(values[:, 5], density / (sigma * math.sqrt(tau)))
    agree(values[:, 6], density * (-math.sqrt(tau) - d / sigma))
    agree(values[:, 7], density * math.sqrt(tau) / sigma)


def test_spot_score_from_every_step_would_be_caught():
    params, job = digital(1, [0.25], [97.0], [(0.0, 0.0)], 0b10)
    values = estimator.simulate(job, PATHS, seed=3)
    ((d, sigma, tau),) = standardized(params, 1)
    wrong = 2.0 * NORMAL.pdf(d) / (sigma * math.sqrt(tau))
    error = values[:, 5].std() / math.sqrt(PATHS)
    assert abs(values[:, 5].mean() - wrong) > 4 * error


def bivariate_sensitivity(terms, rho, weight):
    total = 0.0
    for u, v in ((0, 1), (1, 0)):
        d_u, sigma_u, tau = terms[u]
        d_v = terms[v][0]
        total += NORMAL.pdf(d_u) * weight(d_u, sigma_u, tau) * NORMAL.cdf((d_v - rho * d_u) / math.sqrt(1 - rho**2))
    return total


def test_worst_of_digital_on_correlated_pair():
    root_half = math.sqrt(0.5)
    params, job = digital(2, [0.2, 0.3], [100.0, 104.0], [(root_half, 0.0), (root_half, 0.0)], 0b10)
    values = estimator.simulate(job, PATHS, seed=21)
    terms = standardized(params, 1)
    agree(values[:, 5], bivariate_sensitivity(terms, 0.5, lambda d, s, t: 1.0 / (s * math.sqrt(t))))
    agree(values[:, 6], bivariate_sensitivity(terms, 0.5, lambda d, s, t: -math.sqrt(t) - d / s))
    agree(values[:, 7], bivariate_sensitivity(terms, 0.5, lambda d, s, t: math.sqrt(t) / s))


def test_delta_weight_from_one_normal_would_be_caught():
    # without the inverse correlation the delta weight of underlying 0 is Z_0 / s_0 alone
    root_half = math.sqrt(0.5)
    params, job = digital(2, [0.2, 0.3], [100.0, 104.0], [(root_half, 0.0), (root_half, 0.0)], 0b10)
    dt = params.maturity / params.steps
    for e, sigma in zip(job.underlyings, params.vols):
        e["cS"] = round(1.0 / (sigma * math.sqrt(dt)) / (4096.0 * job.scales["fS"]))
    values = estimator.simulate(job, PATHS, seed=22)
    terms = standardized(params, 1)
    exact = bivariate_sensitivity(terms, 0.5, lambda d, s, t: 1.0 / (s * math.sqrt(t)))
    error = values[:, 5].std() / math.sqrt(PATHS)
    assert abs(values[:, 5].mean() - exact) > 4 * error


def finite_difference(params, change, size, seed, paths=200_000):
    rng = numpy.random.default_rng(seed)
    raw = rng.standard_normal((paths, params.steps, len(params.spots)))
    results = []
    for sign in (1.0, -1.0):
        job = driver.build_run(change(params, sign * size))
        normals = estimator.correlate(raw, job.underlyings)
        results.append(estimator.evaluate(job.job, job.underlyings, normals)[:, 0])
    base = driver.build_run(params)
    values = estimator.evaluate(base.job, base.underlyings, estimator.correlate(raw, base.underlyings))
    return (results[0] - results[1]) / (2 * size), values


def continuous_case():
    return driver.RunParameters(
        spots=[100.0, 96.0], levels=[100.0, 100.0], vols=[0.25, 0.2], rate=0.02, dividends=[0.0, 0.0],
        loadings=[(0.6, 0.3), (0.7, -0.1)], maturity=1.0, steps=4, paths=64, batches=1)


def bump_spots(params, size):
    return driver.RunParameters(**{**params.__dict__, "spots": [s * math.exp(size) for s in params.spots]})


def bump_vols(params, size):
    return driver.RunParameters(**{**params.__dict__, "vols": [s + size for s in params.vols]})


def test_pathwise_delta_against_finite_difference():
    difference, values = finite_difference(continuous_case(), bump_spots, 1e-3, seed=31)
    agree(difference - values[:, 2], 0.0)
    assert abs(difference.mean() - values[:, 2].mean()) < 1e-3 * abs(values[:, 2].mean())


def test_pathwise_vega_against_finite_difference():
    difference, values = finite_difference(continuous_case(), bump_vols, 1e-3, seed=32)
    agree(difference - values[:, 3], 0.0)
    assert abs(difference.mean() - values[:, 3].mean()) < 2e-3 * abs(values[:, 3].mean())


def test_wrong_pathwise_vega_is_caught():
    difference, values = finite_difference(continuous_case(), bump_vols, 1e-3, seed=33)
    assert abs(difference.mean() - 1.02 * values[:, 3].mean()) > 4 * (difference - values[:, 3]).std() / math.sqrt(len(difference))
