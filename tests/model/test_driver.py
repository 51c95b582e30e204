import math

import pytest

from model import driver
from model.descriptor import RESERVED_MASKS, unpack_run
from model.engine import check_packet
from model.fp32 import ONE, b2f


def parameters(**changes):
    values = dict(
        spots=[100.0, 95.0], levels=[100.0, 100.0], vols=[0.2, 0.3], rate=0.02, dividends=[0.0, 0.01],
        loadings=[(0.7, 0.1), (0.6, -0.2)], maturity=1.0, steps=4, paths=16, batches=3, coupon=0.05,
        coupon_mask=0b1010, knock_in=-0.4, coupon_level=0.0, seed=0x0123456789ABCDEF, tag=0x42, position=200,
    )
    values.update(changes)
    return driver.RunParameters(**values)


def test_layout_round_trip():
    job = driver.build_run(parameters())
    assert len(job.words) == 5 + 3 * 2
    assert all(0 <= w < 1 << 128 for w in job.words)
    fields, underlyings = unpack_run(job.words)
    assert fields["opcode"] == 1 and fields["tag"] == 0x42 and fields["position"] == 200
    assert (fields["underlyings"], fields["paths"], fields["batches"], fields["steps"]) == (2, 16, 3, 4)
    assert fields["seed"] == 0x0123456789ABCDEF
    assert fields["coupon_mask"] == 0b1010
    assert fields["m_price"] == fields["m_spot"] == fields["m_vol"] == fields["m_rate"] == ONE
    assert abs(b2f(fields["dt"]) - 0.25) < 1e-7 and abs(b2f(fields["sqrt_dt"]) - 0.5) < 1e-7
    assert abs(b2f(underlyings[1]["x0"]) - math.log(0.95)) < 1e-7
    assert abs(b2f(underlyings[1]["b_price"]) - (0.02 - 0.01 - 0.045) * 0.25) < 1e-8
    assert abs(b2f(underlyings[0]["b_vol"]) + 0.05) < 1e-8
    assert underlyings == job.underlyings
    assert check_packet(job.words) is None
    assert job.total_paths == 48 and abs(job.df - math.exp(-0.02)) < 1e-15


def test_scales_are_powers_of_two_and_use_the_range():
    job = driver.build_run(parameters())
    for name in ("fS", "fR", "fV"):
        exponent = math.log2(job.scales[name])
        assert exponent == int(exponent)
    for name in ("cS", "cR", "g"):
        largest = max(abs(e[name]) for e in job.underlyings)
        assert 8192 <= largest <= 32767 or name == "g"
    assert max(abs(e["g"]) for e in job.underlyings) >= 1024
    assert 0 <= job.scales["sY"] <= 31 and 0 <= job.scales["sE"] <= 31


def test_vega_constant_matches_the_real_score():
    job = driver.build_run(parameters(loadings=[(0.0, 0.0), (0.0, 0.0)]))
    real = sum(-1.0 / s for s in (0.2, 0.3)) / job.scales["fV"]
    assert job.scales["kV"] != round(real)
    assert abs(job.scales["kV"] - real) < 1e-3 * abs(real)


@pytest.mark.parametrize("count", [1, 3, 8])
def test_coefficients_fit_for_strong_correlation(count):
    job = driver.build_run(parameters(
        spots=[100.0] * count, levels=[100.0] * count, vols=[0.1 + 0.05 * u for u in range(count)],
        dividends=[0.0] * count, loadings=[(0.95, 0.1 * (u % 2)) for u in range(count)], steps=64))
    assert check_packet(job.words) is None


def test_malformed_helpers_agree_with_the_checker():
    words = driver.build_run(parameters()).words
    cases = [
        driver.bad_opcode(words, 3),
        driver.reserved_bit(words, 0, 39),
        driver.reserved_bit(words, 4, 126),
        driver.reserved_bit(words, 10, 100),
        driver.field_out_of_range(words, "underlyings", 9),
        driver.field_out_of_range(words, "paths", 9),
        driver.field_out_of_range(words, "paths", 66),
        driver.field_out_of_range(words, "batches", 0),
        driver.field_out_of_range(words, "steps", 65),
        driver.field_out_of_range(words, "coupon_mask", 1 << 4),
        driver.truncated(words, 7),
        driver.truncated(words, 1),
        driver.extended(words, 2),
        driver.field_out_of_range(driver.drain(200, 56), "count_minus_one", 56),
        driver.extended(driver.drain(0, 1)),
        driver.reserved_bit(driver.drain(0, 1), 0, 127),
    ]
    for case in cases:
        assert check_packet(case.words) == (case.code, case.index), case
        assert case.tag == (case.words[0] >> 8) & 0xFF


def test_fault_order_within_and_across_words():
    words = driver.build_run(parameters()).words
    both = driver.reserved_bit(driver.field_out_of_range(words, "steps", 0).words, 0, 5).words
    assert check_packet(both) == (2, 0)
    later = driver.reserved_bit(driver.field_out_of_range(words, "coupon_mask", 1 << 20).words, 4, 117).words
    assert check_packet(later) == (3, 1)
    short_with_reserved = driver.reserved_bit(words[:8], 7, 80).words
    assert check_packet(short_with_reserved) == (2, 7)
    assert check_packet(words[:8]) == (4, 7)
    assert RESERVED_MASKS["E2"] >> 80 == (1 << 48) - 1


def test_unknown_opcode_wins():
    drain = driver.drain(0, 1)
    assert check_packet([drain[0] & ~0xF]) == (1, 0)
    assert check_packet([(drain[0] & ~0xF) | 0xF | (1 << 100)]) == (1, 0)


def test_vega_constant_covers_truncation():
    # E[(z * z) >> 12] for z = zq(Z), Z standard normal, summed over every value z can take
    from statistics import NormalDist

    normal = NormalDist()
    exact = 0.0
    for z in range(0, 40000):
        if z == 0:
            chance = normal.cdf(1 / 4096) - normal.cdf(-1 / 4096)
        else:
            chance = 2 * (normal.cdf((z + 1) / 4096) - normal.cdf(z / 4096))
        exact += chance * ((z * z) >> 12)
    model = driver.expected_quadratic([1], [0, 0], [0, 0], 0, 0, [[1.0]])
    assert abs(model - exact) < 0.05
    assert abs(4096 - exact) > 1.0
