import math
import pathlib
from statistics import NormalDist

import numpy
import pytest

import estimator
from model import driver, greeks
from model.engine import Engine, generator_words, run_lane, run_job
from model.fp32 import b2f
from model.icdf_table import read_hex

TABLE = read_hex(pathlib.Path(__file__).resolve().parents[1] / "cases" / "icdf_table.hex")
MASK64 = (1 << 64) - 1


def parameters(**changes):
    values = dict(
        spots=[100.0, 90.0], levels=[100.0, 100.0], vols=[0.25, 0.3], rate=0.03, dividends=[0.0, 0.01],
        loadings=[(0.6, 0.2), (0.5, -0.3)], maturity=0.5, steps=3, paths=8, batches=2, coupon=0.04,
        coupon_mask=0b110, knock_in=-0.3, coupon_level=-0.05, seed=0xDEADBEEF12345678, tag=0x21, position=17,
    )
    values.update(changes)
    return driver.RunParameters(**values)


def fresh_engine(detail=1):
    engine = Engine(detail)
    engine.load_table(TABLE)
    return engine


def split(job):
    return job.job | {"opcode": 1}, job.underlyings


def test_job_then_drain():
    engine = fresh_engine()
    job = driver.build_run(parameters())
    records = engine.run([job.words, driver.drain(16, 3, clear=True, tag=5), driver.drain(17, 1, tag=6)])

    assert records[0] == [0x1 | (0x21 << 8) | (17 << 16)]
    header = records[1][0]
    assert header == 0x3 | (5 << 8) | (16 << 16) | (2 << 24) | (1 << 32)
    sums = greeks.split_drain(records[1])
    assert sums[16] == [0] * 8 and sums[18] == [0] * 8
    expected = [sum(batch.updates[g] for batch in engine.traces[0].batches) & MASK64 for g in range(8)]
    assert sums[17] == expected
    assert records[2] == [0x3 | (6 << 8) | (17 << 16)] + [0] * 8
    assert engine.bank_state()[0][17] == 0


def test_updates_are_fixed_point_sums_of_path_values():
    trace = run_job(*split(driver.build_run(parameters())), TABLE)
    for batch in trace.batches:
        for g in range(8):
            total = 0
            for path in batch.paths:
                total += int(math.trunc(b2f(path.greeks[g]) * 2**32))
            assert batch.updates[g] == total & MASK64


def test_batches_draw_different_normals():
    trace = run_job(*split(driver.build_run(parameters())), TABLE, detail=2)
    first, second = trace.batches
    assert first.updates != second.updates
    assert first.paths[0].normals != second.paths[0].normals


def test_position_and_order_do_not_change_sums():
    engine = fresh_engine()
    a = driver.build_run(parameters(position=3, tag=1))
    b = driver.build_run(parameters(position=3, tag=2, seed=77))
    c = driver.build_run(parameters(position=200, tag=1))
    engine.run([a.words, b.words, c.words])
    forward = engine.bank_state()
    engine = fresh_engine()
    engine.run([b.words, a.words, c.words])
    assert engine.bank_state() == forward
    single = fresh_engine()
    single.run([a.words])
    assert [single.banks[g][3] for g in range(8)] == [
        sum(batch.updates[g] for batch in single.traces[0].batches) & MASK64 for g in range(8)]


def test_bank_wraps_at_64_bits():
    engine = fresh_engine()
    job = driver.build_run(parameters(position=9))
    for g in range(8):
        engine.banks[g][9] = MASK64
    engine.run([job.words])
    batch_total = [sum(batch.updates[g] for batch in engine.traces[0].batches) for g in range(8)]
    assert [engine.banks[g][9] for g in range(8)] == [(t - 1) & MASK64 for t in batch_total]


def test_errors_counters_and_record_order():
    engine = fresh_engine()
    good = driver.build_run(parameters(tag=0x10)).words
    bad_length = driver.truncated(driver.build_run(parameters(tag=0x11)).words, 6)
    bad_opcode = driver.bad_opcode(driver.build_run(parameters(tag=0x12)).words, 7)
    records = engine.run([good, bad_length.words, bad_opcode.words, driver.drain(0, 1, tag=0x13)])
    assert records[0] == [0x1 | (0x10 << 8) | (17 << 16)]
    assert records[1] == [0x2 | (0x11 << 8) | (4 << 16) | (5 << 24)]
    assert records[2] == [0x2 | (0x12 << 8) | (1 << 16)]
    assert records[3][0] & 0xFF == 0x3 and len(records[3]) == 9
    assert engine.jobs_done == 1 and engine.errors == 2
    assert engine.last_error == records[2][0] & 0xFFFFFFFF
    assert engine.updates == 16
    assert engine.step_count == 2 * 3 * 8 * 2


def test_job_without_table_is_refused():
    with pytest.raises(RuntimeError):
        Engine().run([driver.build_run(parameters()).words])


def test_engine_matches_float_estimator_on_its_own_normals():
    job = driver.build_run(parameters(batches=1, paths=16))
    trace = run_job(*split(job), TABLE, detail=2)
    normals = numpy.array([[[b2f(z) for z in step] for step in path.normals] for path in trace.batches[0].paths])
    expected = estimator.evaluate(job.job, job.underlyings, normals)
    got = numpy.array([[b2f(v) for v in path.greeks] for path in trace.batches[0].paths])
    assert numpy.allclose(got, expected, rtol=1e-4, atol=1e-5)


def test_float_estimator_against_real_scores():
    # the real-valued scores w = C^-1 Z, independent of the driver's integer coefficients
    params = parameters(steps=2)
    job = driver.build_run(params)
    rng = numpy.random.default_rng(8)
    normals = estimator.correlate(rng.standard_normal((64, 2, 2)), job.underlyings)
    values = estimator.evaluate(job.job, job.underlyings, normals)
    loadings = numpy.array(params.loadings)
    covariance = loadings @ loadings.T + numpy.diag(1.0 - (loadings**2).sum(axis=1))
    inverse = numpy.linalg.inv(covariance)
    dt = params.maturity / params.steps
    sigma = numpy.array(params.vols)
    w = normals @ inverse
    delta = (w[:, 0, :] / (sigma * math.sqrt(dt))).sum(axis=1)
    rho = (w * math.sqrt(dt) / sigma).sum(axis=(1, 2))
    vega = ((w * normals - 1.0) / sigma - w * math.sqrt(dt)).sum(axis=(1, 2))
    d_part = values[:, 1]
    assert numpy.allclose(values[:, 5], d_part * delta, atol=2e-3 * numpy.abs(d_part * delta).max())
    assert numpy.allclose(values[:, 7], d_part * rho, atol=2e-3 * numpy.abs(d_part * rho).max())
    assert numpy.allclose(values[:, 6], d_part * vega, atol=2e-3 * numpy.abs(d_part * vega).max())


def test_bit_exact_price_against_closed_form():
    # min(S/K, 1) after one knock-in that always happens: E[min(e^x, 1)] for x normal
    sigma, rate, maturity = 0.3, 0.05, 1.0
    params = parameters(spots=[95.0], levels=[100.0], vols=[sigma], rate=rate, dividends=[0.0],
                        loadings=[(0.0, 0.0)], maturity=maturity, steps=2, paths=64, batches=24,
                        coupon=0.0, coupon_mask=0, knock_in=math.inf, coupon_level=0.0)
    job = driver.build_run(params)
    engine = fresh_engine()
    records = engine.run([job.words, driver.drain(17, 1)])
    result = greeks.from_sums(greeks.split_drain(records[1])[17], job.df, job.maturity, job.total_paths)

    mean = math.log(95.0 / 100.0) + (rate - 0.5 * sigma**2) * maturity
    variance = sigma**2 * maturity
    normal = NormalDist()
    exact = math.exp(mean + variance / 2) * normal.cdf((-mean - variance) / math.sqrt(variance)) + \
        normal.cdf(mean / math.sqrt(variance))
    values = numpy.array([b2f(p.greeks[0]) + b2f(p.greeks[1]) for b in engine.traces[0].batches for p in b.paths])
    error = values.std() / math.sqrt(len(values))
    assert abs(result.price / job.df - exact) < 4 * error
    assert abs(result.price / job.df - values.mean()) < 1e-6


def test_payoff_rules():
    from model import fp32
    from model.engine import payoff
    from model.fp32 import f2b

    job = {"coupon": f2b(0.25), "fS": f2b(2.0**-20), "fR": f2b(2.0**-20), "fV": f2b(2.0**-20)}
    at_zero = payoff(fp32.NEG_ZERO, fp32.ONE, f2b(0.3), f2b(1.0), False, 0, job, 0, 0, 0)
    assert at_zero[0] == fp32.ONE and at_zero[1] == fp32.POS_ZERO
    assert at_zero[2:5] == [fp32.POS_ZERO] * 3

    below = payoff(f2b(-0.5), fp32.ONE, f2b(0.3), f2b(1.0), False, 2, job, 1 << 20, 3 << 20, -(1 << 21))
    price = fp32.exp32(f2b(-0.5))
    assert below[0] == price
    assert below[1] == fp32.fma(f2b(2.0), f2b(0.25), fp32.fma(price, fp32.MINUS_ONE, fp32.ONE))
    assert below[3] == fp32.mul(price, f2b(0.3))
    assert below[5] == fp32.mul(below[1], fp32.ONE)
    assert below[6] == fp32.mul(below[1], f2b(-2.0))
    assert below[7] == fp32.mul(below[1], f2b(3.0))

    knocked = payoff(f2b(-0.5), fp32.ONE, 0, 0, True, 2, job, 0, 0, 0)
    assert knocked[1] == f2b(0.5)


def test_levels_are_inclusive_and_ties_go_to_the_lowest_index():
    from model.fp32 import NEG_ZERO, POS_ZERO

    job = driver.build_run(parameters(batches=1, coupon_mask=0b101))
    fields, underlyings = split(job)
    for e in underlyings:
        e["a_price"] = POS_ZERO
        e["b_price"] = POS_ZERO
    underlyings[0]["x0"] = POS_ZERO
    underlyings[1]["x0"] = NEG_ZERO
    fields = fields | {"lb": NEG_ZERO, "lc": POS_ZERO}
    trace = run_job(fields, underlyings, TABLE)
    for path in trace.batches[0].paths:
        assert path.knocked_in and path.coupons == 2 and path.worst == 0

    fields = fields | {"lb": 0x80000001 + 0x00800000, "lc": 0x00800000}
    trace = run_job(fields, underlyings, TABLE)
    for path in trace.batches[0].paths:
        assert not path.knocked_in and path.coupons == 0


def test_lane_on_the_generator_words_gives_the_job():
    fields, underlyings = split(driver.build_run(parameters(batches=3)))
    words = []
    for batch in range(fields["batches"]):
        words += generator_words(fields, underlyings, TABLE, batch)
    lane = run_lane(fields, underlyings, words, detail=2)
    job = run_job(fields, underlyings, TABLE, detail=2)
    assert [b.updates for b in lane.batches] == [b.updates for b in job.batches]
    assert [p.normals for p in lane.batches[1].paths] == [p.normals for p in job.batches[1].paths]
    with pytest.raises(ValueError):
        run_lane(fields, underlyings, words[:-1])
