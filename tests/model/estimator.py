"""The lane's estimator in float64 over NumPy arrays, with the integer score arithmetic kept."""

import numpy

from model.fp32 import b2f


def correlate(raw, underlyings):
    """Correlated normals from independent ones, shape (paths, steps, underlyings)."""
    result = numpy.empty_like(raw)
    s0 = numpy.zeros(raw.shape[:2])
    s1 = numpy.zeros(raw.shape[:2])
    for u, e in enumerate(underlyings):
        n = raw[:, :, u]
        result[:, :, u] = (e["A0"] * s0 + e["A1"] * s1 + e["L"] * n) / 8192.0
        s0 = s0 + e["G0"] * n / 8192.0
        s1 = s1 + e["G1"] * n / 8192.0
    return result


def evaluate(job, underlyings, normals):
    """Eight Greek values per path, shape (paths, 8), from normals of shape (paths, steps, underlyings)."""
    paths, steps, count = normals.shape
    x = numpy.tile([b2f(e["x0"]) for e in underlyings], (paths, 1))
    tv = numpy.zeros((paths, count))
    tr = numpy.zeros((paths, count))
    knocked = numpy.zeros(paths, dtype=bool)
    coupons = numpy.zeros(paths)
    a_s = numpy.zeros(paths, dtype=numpy.int64)
    a_r = numpy.zeros(paths, dtype=numpy.int64)
    a_v = numpy.zeros(paths, dtype=numpy.int64)
    a_price = numpy.array([b2f(e["a_price"]) for e in underlyings])
    b_price = numpy.array([b2f(e["b_price"]) for e in underlyings])
    b_vol = numpy.array([b2f(e["b_vol"]) for e in underlyings])
    sqrt_dt = b2f(job["sqrt_dt"])
    dt = b2f(job["dt"])
    lb = b2f(job["lb"])
    lc = b2f(job["lc"])

    for t in range(steps):
        z_real = normals[:, t, :]
        x = x + a_price * z_real + b_price
        tv = tv + sqrt_dt * z_real + b_vol
        tr = tr + dt
        xmin = x.min(axis=1)
        knocked |= xmin <= lb
        if (job["coupon_mask"] >> t) & 1:
            coupons += xmin >= lc

        z = numpy.clip(numpy.trunc(z_real * 4096.0), -32768, 32767).astype(numpy.int64)
        zz = (z * z) >> 12
        y0 = numpy.zeros(paths, dtype=numpy.int64)
        y1 = numpy.zeros(paths, dtype=numpy.int64)
        e0 = numpy.zeros(paths, dtype=numpy.int64)
        e1 = numpy.zeros(paths, dtype=numpy.int64)
        for u, e in enumerate(underlyings):
            if t == 0:
                a_s += e["cS"] * z[:, u]
            a_r += e["cR"] * z[:, u]
            a_v += e["cQ"] * z[:, u] + e["g"] * zz[:, u]
            y0 += e["p0"] * z[:, u]
            y1 += e["p1"] * z[:, u]
            e0 += e["h0"] * z[:, u]
            e1 += e["h1"] * z[:, u]

        def clip(values, shift):
            return numpy.clip(values >> shift, -32768, 32767)

        a_v += job["kV"] - clip(y0, job["sY"]) * clip(e0, job["sE"]) - clip(y1, job["sY"]) * clip(e1, job["sE"])

    worst = x.argmin(axis=1)
    rows = numpy.arange(paths)
    x_w = x[rows, worst]
    price = numpy.exp(numpy.minimum(x_w, 0.0))
    a = numpy.where(x_w < 0.0, price, 0.0)
    c_part = numpy.where(x_w < 0.0, price, 1.0)
    d_part = coupons * b2f(job["coupon"]) + numpy.where(knocked, 0.0, 1.0 - c_part)
    score_s = a_s * b2f(job["fS"])
    score_r = a_r * b2f(job["fR"])
    score_v = a_v * b2f(job["fV"])
    return numpy.stack([
        c_part, d_part, a, a * tv[rows, worst], a * tr[rows, worst],
        d_part * score_s, d_part * score_v, d_part * score_r,
    ], axis=1)


def simulate(run_job, paths, seed):
    """Greek values of a driver job with independent normals from numpy."""
    rng = numpy.random.default_rng(seed)
    steps = run_job.job["steps"]
    count = run_job.job["underlyings"]
    raw = rng.standard_normal((paths, steps, count))
    return evaluate(run_job.job, run_job.underlyings, correlate(raw, run_job.underlyings))
