Fit arithmetic
==============

This note fixes the tile's arithmetic bit by bit. The reference model (``model/kf_model.py``)
implements it as written here, and the RTL must give the same bits for every input.

Each candidate is fitted in two decoupled planes that share one sequencer. The r-phi plane
holds (phi0, curvature) and the r-z plane holds (z0, tan lambda), both as helix parameters at
the reference point. A stub at radius r measures phi = phi0 - r * curvature and
z = z0 + r * tan lambda, so every layer's transition is the identity and the predict step only
adds multiple-scattering noise to the covariance.

A track scatters at the layer, not at the reference point. A kink of the slope x1 at radius
r_s leaves the track's position at r_s unchanged, so it moves the reference-point offset x0 by
-h_s' times the kink (h_s' is the lever arm at r_s, defined below). The noise of a layer is
therefore Q = q * v * v' with v = (-h_s', 1) in (x0, x1) order, and Q * H' = 0 for a
measurement at r_s. The layer's own update is unchanged by its noise, and only later layers
see it.

Primitive operations
--------------------

Every value is an integer. Every operation below saturates its result, and nothing else
rounds or clips.

.. list-table::
   :header-rows: 1

   * - operation
     - definition
   * - ``sat(v, w)``
     - v clamped to the signed w-bit range [-2^(w-1), 2^(w-1) - 1]
   * - ``usat16(v)``
     - v clamped to [0, 65535]
   * - ``add(a, b, w)``
     - ``sat(a + b, w)``; ``sub`` likewise with a - b
   * - ``mul(a, b, s, w)``
     - ``sat(floor((a * b + 2^(s-1)) / 2^s), w)``, the product rounded half up at bit s
   * - ``recip(d, floor)``
     - the reciprocal below, on ``max(d, floor)``

``floor`` is the arithmetic shift right (towards minus infinity), so a product that is exactly
half way rounds up for either sign. A multiply-accumulate such as ``add(c, mul(a, b, s, w), w)``
saturates twice, first the product and then the sum.

Reciprocal
----------

The reciprocal unit returns a mantissa ``y`` (17 bits, unsigned) and an exponent ``e`` so that
1/d is about ``y * 2^(-16-e)``.

1. The operand is clamped: ``d = max(d, floor)``. An operand at or below zero therefore gives the
   floor's reciprocal.
2. ``e`` is the position of the leading one of d (``bit_length(d) - 1``).
3. The normalized operand ``u`` (19 bits, in [2^18, 2^19)) is ``d << (18 - e)`` when e <= 18,
   else ``d >> (e - 18)`` with the low bits dropped.
4. The seed index is ``i = (u >> 10) & 255``, the eight bits after the leading one.
5. The seed is ``y0 = SEED[i]``, with ``SEED[i] = floor((2^19 + 2i + 513) / (4i + 1026))``, that is
   2^18 / (2i + 513) rounded half up. It lies in [256, 511].
6. One Newton step, truncated: ``Y0 = y0 << 7``, ``t = (u * Y0) >> 18``, ``e2 = 2^17 - t``,
   ``y = (Y0 * e2) >> 16``.

The operand floors are part of the arithmetic:

.. list-table::
   :header-rows: 1

   * - operand
     - floor
   * - innovation variance S
     - 16
   * - smoothed residual variance R_s
     - 16
   * - predicted covariance determinant D
     - 256

A variable-shift product uses the exponent: ``mulv(a, y, s0, e, w) = mul(a, y, s0 + e, w)``.

Formats and constants
---------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - state x0, x1, measurement m, residuals
     - 18-bit signed
   * - covariance p00, p01, p11, V, R_s
     - 20-bit signed
   * - innovation variance S
     - 22-bit signed
   * - gain K0, K1
     - 18-bit signed, 13 fraction bits
   * - smoother gain C00, C01, C10, C11
     - 20-bit signed, 15 fraction bits
   * - chi-square
     - 16-bit unsigned, 4 fraction bits (16 is 1.0)
   * - radius r
     - 12-bit unsigned, 10 fraction bits
   * - lever arm h
     - 13-bit signed: ``-r_s`` in r-phi, ``+r_s`` in r-z

.. list-table::
   :header-rows: 1

   * - constant
     - r-phi
     - r-z
   * - measurement m
     - stub phi
     - stub z
   * - initial state (x0, x1)
     - (seed phi0, seed curvature)
     - (seed z0, seed tan lambda)
   * - initial covariance (p00, p01, p11)
     - (262144, 0, 65536)
     - (262144, 0, 65536)
   * - measurement variance V for resolution code c (0 to 7)
     - ``256 << c``
     - ``1024 << c``
   * - scattering noise q from the 10-bit constant v
     - ``v``
     - ``v << 1``

The scattering radius ``r_s`` of layer k is the radius of stub k when that stub's valid flag in
the frame is set, else ``r_s`` of layer k - 1, and 0 for layer 0 without a valid stub. A stub
that the refit masks keeps its own radius. For a valid stub ``r_s`` is the stub's radius, so one
lever arm ``h`` per layer serves the measurement and the noise. A missing layer's kink is
placed at the last radius before it (the reference point for layer 0), which is smaller than
the true one and overestimates the noise at later layers, so it is safe.

The predicted measurement ``mp`` saturates at 18 bits in its product ``h * x1`` as well as in
its sum, so the fit is exact only while ``|r * x1|`` stays below 2^17 at every stub. The finder
keeps stubs of high-curvature candidates at small radii, which holds this.

Forward step
------------

Layers are numbered 0 to 5 in stub order. The step for layer k in one plane takes the filtered
state (x0, x1), covariance (p00, p01, p11) and running chi-square sum ``csum`` of layer k - 1
(the initial values for layer 0, with ``csum = 0``).

Predict::

    qh   = mul(q, h, 10, 20)
    qhh  = mul(qh, h, 10, 20)
    pp00 = add(p00, qhh, 20)
    pp01 = sub(p01, qh, 20)
    pp11 = add(p11, q, 20)

Every layer, with a valid stub or not, also forms the covariance projected on its lever arm.
Because Q * H' = 0, it is taken from the covariance before the noise::

    PHt0 = add(p00, mul(h, p01, 10, 20), 20)
    PHt1 = add(p01, mul(h, p11, 10, 20), 20)

Update, when the layer's stub is valid::

    S    = add(add(PHt0, V, 22), mul(h, PHt1, 10, 22), 22)
    (y, e) = recip(S, 16)
    K0   = mulv(PHt0, y, 3, e, 18)
    K1   = mulv(PHt1, y, 3, e, 18)
    mp   = add(x0, mul(h, x1, 10, 18), 18)
    res  = sub(m, mp, 18)
    x0f  = add(x0, mul(K0, res, 13, 18), 18)
    x1f  = add(x1, mul(K1, res, 13, 18), 18)
    pf00 = sub(pp00, mul(K0, PHt0, 13, 20), 20)
    pf01 = sub(pp01, mul(K0, PHt1, 13, 20), 20)
    pf11 = sub(pp11, mul(K1, PHt1, 13, 20), 20)
    g    = mulv(res, y, 4, e, 20)
    chi  = usat16(mul(g, res, 8, 20))

S is formed at 22 bits because it feeds only the reciprocal. At 20 bits it saturates when the
first valid stub lies far out, and the clamped S leaves a covariance that is no longer positive.

With no valid stub the filtered values are the predicted ones and ``chi = 0``. Both planes
then add into one running sum::

    csum = usat16(csum + chi_rphi + chi_rz)

The sum is formed exactly and clamped once.

Smoother gain
-------------

With the identity transition, the smoother gain that links layer k - 1 to layer k is
C = I - Q * inverse(Pp(k)). With a = pp00, b = pp11, c = pp01 and D = a * b - c * c it is
C = I - v * w' with w = (q / D) * (-(c + h' * b), a + h' * c). The two sums are PHt1 and PHt0
of the same layer, because PHt = Pp * H' for the layer's own lever arm. For k = 1 to 5 the
forward step of layer k computes the gain off the filter's recurrence::

    D   = a * b - c * c                    (exact, 40 bits)
    (y, e) = recip(D, 256)
    na  = norm(q * PHt0, e)
    nc  = norm(q * PHt1, e)
    g0  = mul(na, y, 18, 20)
    C11 = sub(32768, g0, 20)
    C10 = mul(nc, y, 18, 20)
    C01 = mul(h, g0, 10, 20)
    C00 = sub(32768, mul(h, C10, 10, 20), 20)

where ``norm(v, e) = sat(v >> (e - 17), 20)`` when e >= 17, with ``>>`` the arithmetic shift
(floor), else ``sat(v << (17 - e), 20)``,
and q * PHt0 and q * PHt1 are exact. The gain and the layer's predicted covariance
(pp00, pp01, pp11) are stored with layer k - 1.

We chose the formats from the model on the random candidates of every kind but the extreme
one (120,000 gains). The exact g0 = q * PHt0 / D spans -2.9 to 0.03 and C01 spans -7.5 to
11.2, so the gains are 20 bits with 15 fraction bits. With the scale of ``norm`` at 18, as
the two-entry gain had it, na saturated in about 0.05% of those gains, so the scale is 17.
C10 stays within -1.5 to 1.1 and C00 within -2.5 to 1. With h = 0 the gain is the identity
in its first row.

Smoother
--------

The smoothed values of layer 5 are its filtered ones. For k = 4 down to 0, with (xf, pf) the
filtered values of layer k, (xs', ps') the smoothed values of layer k + 1, pp' the predicted
covariance of layer k + 1, and C and h the gain and lever arm of layer k + 1::

    d0  = sub(xs0', xf0, 18)
    d1  = sub(xs1', xf1, 18)
    e00 = sub(ps00', pp00', 20)
    e01 = sub(ps01', pp01', 20)
    e11 = sub(ps11', pp11', 20)
    xs1 = add(add(xf1, mul(C10, d0, 15, 18), 18), mul(C11, d1, 15, 18), 18)
    dx1 = sub(xs1', xs1, 18)
    xs0 = add(add(xf0, d0, 18), mul(h, dx1, 10, 18), 18)
    g00 = add(mul(C00, e00, 15, 20), mul(C01, e01, 15, 20), 20)
    g01 = add(mul(C00, e01, 15, 20), mul(C01, e11, 15, 20), 20)
    g10 = add(mul(C10, e00, 15, 20), mul(C11, e01, 15, 20), 20)
    g11 = add(mul(C10, e01, 15, 20), mul(C11, e11, 15, 20), 20)
    ps00 = add(add(pf00, mul(C00, g00, 15, 20), 20), mul(C01, g01, 15, 20), 20)
    ps01 = add(add(pf01, mul(C10, g00, 15, 20), 20), mul(C11, g01, 15, 20), 20)
    ps11 = add(add(pf11, mul(C10, g10, 15, 20), 20), mul(C11, g11, 15, 20), 20)

The state takes the first row of C in its rank-one form, C00 * d0 + C01 * d1 =
d0 + h' * (d1 - (C10 * d0 + C11 * d1)), which saves a multiply. The covariance uses all four
entries, so that the recurrence stays two multiplies deep.

Stub chi-square
---------------

For each layer with a valid stub, in each plane, from its smoothed values::

    t0  = add(ps00, mul(h, ps01, 10, 20), 20)
    t1  = add(ps01, mul(h, ps11, 10, 20), 20)
    hph = add(t0, mul(h, t1, 10, 20), 20)
    Rs  = sub(V, hph, 20)
    (y, e) = recip(Rs, 16)
    mp  = add(xs0, mul(h, xs1, 10, 18), 18)
    rs  = sub(m, mp, 18)
    g   = mulv(rs, y, 4, e, 20)
    chi = usat16(mul(g, rs, 8, 20))

The stub's chi-square is ``usat16(chi_rphi + chi_rz)``, and 0 for a layer without a stub.

Reject and refit
----------------

The worst stub is the valid one with the largest stub chi-square, the lowest layer on a tie.
If at least five stubs are valid and the worst stub's chi-square is greater than the frame's
threshold, that stub is dropped and the forward filter reruns from its layer j to layer 5 with
the stub masked. The rerun starts from the filtered state, covariance and running sum stored
for layer j - 1, or from the initial values when j = 0. Later layers use their stubs as before.
The smoother and stub chi-square are not repeated, so this happens at most once.

Result
------

The result holds the last forward pass's filtered state at layer 5 (a layer without a stub
carries the state through), its running sum at layer 5 as the total chi-square, the hit mask
of the stubs used in that pass, and the refit flag. A candidate with no valid stub returns its
seed, a total of 0 and an empty mask.
