Numerics
========

Every value that leaves the engine is defined here to the bit. The Python
model in ``model/`` follows these rules exactly, and the testbench compares
the RTL with it word for word, so any change here is a change of the
specification.

FP32 arithmetic
---------------

All floating-point values are IEEE 754 binary32. We use one operation,
the fused multiply-add ``fma(a, b, c)``, and define it with flush-to-zero:

1. A subnormal operand is taken as zero of the same sign.
2. If any operand is a NaN, or the operation is invalid (infinity times
   zero, or infinities of opposite sign added), the result is the
   canonical NaN ``0x7FC00000``.
3. Infinite operands otherwise give the IEEE infinite result.
4. Otherwise the exact value ``v = a*b + c`` is formed. If ``v`` is zero,
   the result is ``+0``, except that it is ``-0`` when ``a*b`` and ``c``
   are both zero and both negative.
5. Otherwise ``v`` is rounded to 24 significant bits, round to nearest,
   ties to even, with an unbounded exponent. A rounded magnitude of
   ``2^128`` or more gives an infinity of the sign of ``v``. A rounded
   magnitude below ``2^-126`` gives a zero of the sign of ``v``.

A product is ``mul(a, b) = fma(a, b, -0)``, which is the correctly rounded
product with the IEEE sign of a zero result.

Comparisons of FP32 values are by real value, with ``-0`` equal to ``+0``
and subnormals taken at their value. Every comparison with a NaN is false.
Where a minimum is taken over underlyings, ties go to the lowest index.

Conversions
-----------

``zq(a)``
    FP32 to a signed 16-bit normal with 12 fraction bits (Q3.12). The
    value ``a * 2^12`` is truncated toward zero and saturated to
    ``[-32768, 32767]``, so every magnitude of 8 or more, infinities
    included, gives one of the two ends. A NaN gives 0.

``i2f(n)``
    A signed integer (48 bits in the lane, 33 bits in the generator) to
    FP32, rounded to nearest, ties to even. Zero gives ``+0``.

``fix64(a)``
    FP32 to signed 64-bit fixed point with 32 fraction bits (Q31.32). The
    value ``a * 2^32`` is truncated toward zero and saturated to
    ``[-2^63, 2^63 - 1]``; infinities saturate and a NaN gives 0.

``q21(n)``
    A signed integer with 21 fraction bits to FP32: ``i2f(n)`` scaled by
    ``2^-21``, which is exact in the exponent. Zero gives ``+0``.

Right shifts of signed integers are arithmetic (they round toward minus
infinity). ``sat16(n)`` clamps to ``[-32768, 32767]``.

Uniforms
--------

The generator uses Threefry-2x32 with 20 rounds, as defined in Random123
(Salmon et al., "Parallel random numbers: as easy as 1, 2, 3", SC11). All
sums are modulo ``2^32``.

* Key ``(k0, k1)``, with ``k2 = 0x1BD11BDA ^ k0 ^ k1``.
* Start: ``x0 = c0 + k0``, ``x1 = c1 + k1``.
* Round ``r`` (0 to 19): ``x0 = x0 + x1``, ``x1 = rotl(x1, R[r mod 8]) ^ x0``,
  with ``R = 13, 15, 26, 6, 17, 29, 16, 24``.
* After rounds 3, 7, 11, 15 and 19, injection ``i = (r + 1) / 4``:
  ``x0 = x0 + k[i mod 3]``, ``x1 = x1 + k[(i + 1) mod 3] + i``.
* The output is ``(x0, x1)``.

For lane job with seed ``S``, tag ``tag``, batch size ``N``, the word for
batch ``b``, time step ``t``, pair ``k`` and underlying ``u`` uses

* key ``k0 = S[31:0]``, ``k1 = S[63:32]``,
* ``c0 = b * N/2 + k`` (the job-wide pair number),
* ``c1 = tag << 24 | t << 8 | u``.

Output ``x0`` is the uniform of channel A (the even path ``2k``) and ``x1``
that of channel B (the odd path ``2k + 1``). With at most 65,535 batches
of 32 pairs, ``c0`` never wraps, so no two draws of a job share a counter.

Inverse CDF
-----------

Each channel turns its 32-bit uniform ``r`` into a normal ``n`` with 21
fraction bits. The uniform stands for ``(r + 0.5) / 2^32``.

1. ``pos = r[31]``. The tail distance is ``d = r[30:0]`` when ``pos`` is 0
   and ``d = ~r[30:0]`` (31 bits) when it is 1.
2. Segment and offset. For ``d < 4``: ``seg = d``, ``x = 0``. Otherwise,
   with ``e = floor(log2(d))`` (2 to 30), ``sub = d[e-1:e-2]``,
   ``seg = 4*(e - 1) + sub`` (4 to 119), and the ``e - 2`` bits below
   ``sub`` left-aligned into 16 bits form ``x``: with ``rest = d[e-3:0]``,
   ``x = rest << (18 - e)`` when ``e <= 18``, else ``rest >> (e - 18)``.
3. Table entry ``seg`` holds ``c0 = w[23:0]`` (unsigned), ``c1 = w[45:24]``
   and ``c2 = w[63:46]`` (both signed).
4. ``x2 = (x * x) >> 16``,
   ``m = c0 + ((c1 * x) >> 16) + ((c2 * x2) >> 16)``, clamped to
   ``[0, 2^24 - 1]``.
5. ``n = m`` when ``pos`` is 1, else ``n = -m``.

``m`` approximates ``-Phi^-1((d + 0.5) / 2^32) * 2^21``. The table has 128
entries of 64 bits; entries 120 to 127 are unused and loaded as zero. Both
channels have their own copy of the same table. ``model/icdf_table.py``
fits the coefficients and writes the table that software loads.

Correlation
-----------

The covariance of the underlyings is ``B B^T + D`` with two loadings
``B_u`` per underlying and an own variance ``D_u``. The generator applies
it in sequential form, so each underlying needs one raw normal. For lane
``L`` and each channel, a two-element sum ``s`` (32-bit signed, 21 fraction
bits, wrapping) is cleared at ``u = 0`` of each path-step. For each
underlying, with the 16-bit signed coefficients ``A0, A1, L, G0, G1``
(13 fraction bits) of the job:

::

    z  = (A0*s0 + A1*s1 + L*n) >> 13
    s0 = s0 + ((G0*n) >> 13)
    s1 = s1 + ((G1*n) >> 13)

The sum ``A0*s0 + A1*s1 + L*n`` is formed exactly before the shift, and
``z`` is kept exact in 33 bits (``s`` sums at most seven increments below
``2^26``, so ``|z| < 2^32``). The normal sent to the lane is ``q21(z)``. Software derives the coefficients:
with ``P = I`` (2 x 2), for ``u = 0, 1, ...``: ``L_u = sqrt(D_u + B_u^T P B_u)``,
``G_u = P B_u / L_u``, ``P = P - G_u G_u^T``, and ``A_u = B_u``.

Path step
---------

A lane holds four FP32 values per path and underlying: the log price
``x = ln(S/K)`` and its tangents ``ts``, ``tv`` and ``tr`` (with respect to
a relative shift of every spot, a parallel shift of every volatility, and
the rate). Each time step updates each value ``v`` with the normal ``Z``
of its path and underlying:

::

    f  = fma(a, Z, b)
    v' = fma(v, m, f)

============  ==============  ===============  ===============  ============
value         start           ``a``            ``b``            ``m``
============  ==============  ===============  ===============  ============
``x``         ``x0_u``        ``a_price_u``    ``b_price_u``    ``m_price``
``ts``        ``+1.0``        ``+0``           ``+0``           ``m_spot``
``tv``        ``+0``          ``sqrt_dt``      ``b_vol_u``      ``m_vol``
``tr``        ``+0``          ``+0``           ``dt``           ``m_rate``
============  ==============  ===============  ===============  ============

For log-Euler, software sets ``a_price = sigma*sqrt(dt)``,
``b_price = (r - q - sigma^2/2)*dt``, ``b_vol = -sigma*dt`` and every
``m`` to 1.0. The start values stand in place of the stored state at time
step 0 of each batch.

Barrier and coupons
-------------------

After each time step ``t`` the lane takes ``xmin``, the minimum of the new
``x`` over the underlyings of the path. The knock-in flag ``H`` (cleared at
batch start) is set when ``xmin <= lb``. When bit ``t`` of the coupon mask
is set and ``xmin >= lc``, the coupon count ``n`` (cleared at batch start)
increments.

Scores
------

The likelihood-ratio scores are kept in fixed point. ``z = zq(Z)`` for
each normal. Per path the lane keeps three 48-bit accumulators ``aS``,
``aR`` and ``aV`` (cleared at batch start, wrapping), and per path-step four
40-bit sums ``y0, y1, e0, e1`` (cleared at ``u = 0``, wrapping). For each
underlying, with the 16-bit signed coefficients of the job:

::

    zz = (z*z) >> 12
    aS = aS + cS*z               (time step 0 only)
    aR = aR + cR*z
    aV = aV + cQ*z + g*zz
    y0 = y0 + p0*z
    y1 = y1 + p1*z
    e0 = e0 + h0*z
    e1 = e1 + h1*z

After the last underlying of the path-step:

::

    aV = aV - (sat16(y0 >> sY)*sat16(e0 >> sE) + sat16(y1 >> sY)*sat16(e1 >> sE)) + kV

All products are exact before they are added. This is the rank-2 inverse
of the correlation at work: with ``w = C^-1 Z`` and ``C^-1 = D^-1 - D^-1 B M
B^T D^-1``, ``M = (I + B^T D^-1 B)^-1``, the delta score is ``sum(w_u / s_u)``
in the first step, the rho score ``sum(w_u * sqrt(dt) / sigma_u)`` in every
step, and the vega score ``sum((w_u Z_u - 1) / sigma_u - w_u sqrt(dt))`` in
every step (``s_u = sigma_u sqrt(dt)``). The linear terms collapse into
``cS``, ``cR`` and ``cQ``, and the quadratic term into ``g``, ``p`` and
``h``; ``model/driver.py`` derives them and their scales, so that
``S = mul(i2f(aS), fS)``, ``R = mul(i2f(aR), fR)`` and
``V = mul(i2f(aV), fV)`` are the scores as real numbers.

Payoff
------

When a path ends (after time step ``T - 1`` of its batch), let ``w`` be the
underlying with the smallest final ``x`` and ``x_w, ts_w, tv_w, tr_w`` its
values. With ``P = exp32(x_w)``:

::

    if x_w < 0:  a = P,    c_part = P
    else:        a = +0,   c_part = +1.0
    one_minus = fma(c_part, -1.0, +1.0)
    d_part = fma(i2f(n), coupon, H ? +0 : one_minus)

The eight per-path values are

=====  ===========================  ====================================
Greek  value                        meaning
=====  ===========================  ====================================
0      ``c_part``                   continuous payoff part, ``min(P, 1)``
1      ``d_part``                   discontinuous part (coupons, barrier)
2      ``mul(a, ts_w)``             pathwise delta
3      ``mul(a, tv_w)``             pathwise vega
4      ``mul(a, tr_w)``             pathwise rho
5      ``mul(d_part, S)``           likelihood-ratio delta
6      ``mul(d_part, V)``           likelihood-ratio vega
7      ``mul(d_part, R)``           likelihood-ratio rho
=====  ===========================  ====================================

The payoff is ``c_part + d_part`` per unit notional: the coupons, plus the
redemption ``1`` or, after a knock-in, ``min(P, 1)``. Software applies the
discount factor ``df`` and maturity ``Tm`` to the sums: price is
``df*(G0 + G1)``, delta ``df*(G2 + G5)``, vega ``df*(G3 + G6)`` and rho
``df*(G4 - Tm*G0 + G7 - Tm*G1)``, each divided by the number of paths.

``exp32(x)`` is used only for ``x < 0`` (its result for other inputs is not
defined) and is evaluated in fixed point:

1. If ``x <= -80``, the result is ``+0``.
2. ``xf = trunc(x * 2^20)`` (28-bit signed),
   ``t = (xf * 1512775) >> 20`` (1512775 is ``log2(e) * 2^20`` rounded),
   ``k = t >> 20``, ``f = t - k * 2^20``.
3. ``i = f >> 14``, ``rr = f & 0x3FFF``,
   ``rl = (rr * 726817) >> 20`` (726817 is ``ln(2) * 2^20`` rounded),
   ``poly = 2^20 + rl + ((rl * rl) >> 21)``.
4. ``mant = (T[i] * poly) >> 20`` with ``T[i] = round(2^(i/64) * 2^23)``.
   If ``mant >= 2^24``: ``mant = mant >> 1``, ``k = k + 1``.
5. If ``127 + k <= 0`` the result is ``+0``; otherwise it is the FP32 value
   with biased exponent ``127 + k`` and fraction ``mant[22:0]``.

Emitter and banks
-----------------

For each batch the lane adds ``fix64`` of each Greek value of each path
into eight 64-bit accumulators (wrapping, cleared at batch start). After
the batch's last path it sends eight updates, Greek 0 to 7, to bank
``Greek`` at the job's position. A bank adds each update to its entry,
wrapping at ``2^64``. Wrapping addition is associative and commutative, so
the sums do not depend on the order in which lanes and batches arrive.
