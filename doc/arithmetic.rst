Arithmetic
==========

Every value in the engine is a two's complement integer with an implied
binary point. A format Qm.n has m integer bits, the sign included, and n
fraction bits. Complex values have a real and an imaginary component of the
same format. The reference model (``model/``) implements this chapter with
Python integers, and the RTL matches it bit for bit.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Signal
     - Format
     - Bits
     - Notes
   * - steering sample ``a``
     - Q1.15 complex
     - 2 x 16
     - as loaded
   * - old and new weight ``W``, ``Wn``
     - Q1.15 complex
     - 2 x 16
     - as loaded and as written back
   * - row element ``x``, target ``t``
     - Q5.13 complex
     - 2 x 18
     - carried on the row feed
   * - factor entry ``R[k][j]``, ``Z[k][l]``
     - Q5.13 complex
     - 2 x 18
     - the diagonal ``R[k][k]`` is real and never negative
   * - regularization diagonal ``lambda``
     - Q5.13 unsigned
     - 17
     - register ``REG_DIAG``
   * - rotation coefficient ``c``
     - Q2.12, real
     - 14
     - 1.0 is 4096
   * - rotation coefficient ``s``
     - Q2.12 complex
     - 2 x 14
     -
   * - reciprocal square root mantissa ``y``
     - Q2.14 unsigned
     - 16
     - with an exponent ``h`` (5 bits)
   * - port power total ``P``
     - Q8.30 unsigned
     - 38
     - saturates at 2^38 - 1
   * - PA headroom ``H``
     - Q8.24 unsigned
     - 32
     - registers ``HEADROOM0`` to ``HEADROOM31``
   * - port scale ``g``
     - Q1.15 unsigned
     - 16
     - 1.0 is 32768, never above it

Rounding and saturation
-----------------------

Every narrowing uses the two operations below, applied to each component of
a complex value separately. All sums and products ahead of a narrowing are
exact, so the order in which the hardware adds them is free.

``rne(v, k)``
   For k > 0, v divided by 2^k and rounded to the nearest integer, ties to
   the even integer. For k = 0, v itself.

``sat(v, b)``
   v clamped to the signed range of b bits, -2^(b-1) to 2^(b-1) - 1.

Both are written together as ``rs(v, k, b) = sat(rne(v, k), b)``.

Row forming
-----------

For direction n of a solve, the steering row holds 16 samples ``a[p]``
(p = 0 to 15, the ports of the solve's polarization).

The target row has one value for each layer l = 0 to 3::

   t[l] = rs( sum over p of a[p] * W[p][l], 17, 18 )

The sum runs over all 16 ports, muted or not, because the target is the
pattern that the old weights formed. The product of two Q1.15 values is
Q2.30, and the shift of 17 gives Q5.13.

The masked row is::

   x[p] = 0                  if port p of the polarization is muted
   x[p] = rs(a[p], 2, 18)    otherwise

Reciprocal square root
----------------------

``rsqrt(v, N)`` takes an unsigned integer v > 0 of N bits (N even) and
returns a mantissa ``y``, an exponent ``h`` and the normalized top bits
``m``:

1. ``z`` is the number of leading zeros of v in N bits, and ``h = z div 2``.
2. ``u = v * 4^h``, so that u lies in [2^(N-2), 2^N).
3. ``i = u div 2^(N-7)``, a 7-bit index from 32 to 127.
4. ``m = u div 2^(N-18)``, 18 bits, truncated.
5. ``g = SEED[i]``, 12 bits.
6. ``p1 = g * g``.
7. ``p2 = (m * p1) div 2^20``, truncated.
8. ``q = 3 * 2^18 - p2``.
9. ``y = rne(g * q, 15)``.

Then 1/sqrt(v) is y * 2^(h - 14 - N/2) and sqrt(v) is close to
m * y * 2^(N/2 - 32 - h).

The seed table has 96 entries::

   SEED[i] = floor(1024 * sqrt(128 / (i + 0.5)) + 0.5)     for i = 32 to 127

``model/seed_table.py`` prints it. Step 9 is one Newton-Raphson step on
1/sqrt(M) with M = u / 2^N. Over every 18-bit ``m``, which covers every
index and both widths, the relative error of ``y`` lies between -9.93e-5
and +3.41e-5 (at most 2^-13.30), and over 200,000 random rotations c and s
stay within 0.88 LSB of their exact values, as measured by
``model/rsqrt_error.py``.

Rotation
--------

Step k of a row uses the diagonal ``d = R[k][k]`` and the row element
``x[k]`` (after steps 0 to k-1 of the same row).

When both components of ``x[k]`` are zero, the rotation is the identity:
``c = 4096``, ``s = 0`` and the diagonal keeps its value. This covers a muted
port and a zero diagonal with a zero element, and keeps a muted port's
column exactly at the regularization diagonal.

Otherwise, with ``v = d^2 + re(x[k])^2 + im(x[k])^2`` (36 bits) and
``(y, h, m) = rsqrt(v, 36)``::

   c       = rs(d * y, 20 - h, 14)
   re(s)   = rs(re(x[k]) * y, 20 - h, 14)
   im(s)   = rs(im(x[k]) * y, 20 - h, 14)
   R[k][k] = rs(m * y, 14 + h, 18)

Every other entry of row k of the augmented factor, ``R[k][j]`` for j > k
and ``Z[k][l]`` for the four layers, is rotated with the matching row
element ``x[j]`` or target ``t[l]``. With ``F`` the factor entry and ``e``
the row element::

   F' = rs(c * F + conj(s) * e, 12, 18)
   e' = rs(c * e - s * F, 12, 18)

Written out by component::

   re(F') = rs(c*re(F) + re(s)*re(e) + im(s)*im(e), 12, 18)
   im(F') = rs(c*im(F) + re(s)*im(e) - im(s)*re(e), 12, 18)
   re(e') = rs(c*re(e) - re(s)*re(F) + im(s)*im(F), 12, 18)
   im(e') = rs(c*im(e) - re(s)*im(F) - im(s)*re(F), 12, 18)

The twelve real products of one element rotation may be formed in any
arrangement, the three-multiplier complex product included (ten products
in all), since each sum is exact before its one rounding. The row element ``x[k]`` itself is
dropped after step k.

A solve starts from ``R = lambda * I`` and ``Z = 0``, and applies the 48
direction rows in order n = 0 to 47, each with steps k = 0 to 15.

The diagonal saturates once lambda^2 plus the power of its column over the
rows passes the Q5.13 range (about 16^2). The rotation is then no longer
consistent and the result departs from the least-squares fit, so
``REG_DIAG`` should stay below about 12 with full-scale steering.

Back-substitution
-----------------

After row 47, the new weights are found for k = 15 down to 0 and each layer
l::

   acc = Z[k][l] * 2^15 - sum over j > k of R[k][j] * Wn[j][l]
   e   = rs(acc, 15, 18)
   Wn[k][l] = 0                          if R[k][k] = 0
   Wn[k][l] = rs(e * y, 17 - h, 16)      otherwise, with (y, h, m) = rsqrt(R[k][k]^2, 36)

The sum is exact (38 bits are enough) and uses the 16-bit ``Wn`` already
found. ``h`` is at least 1 here, since the square of an 18-bit value has at
least two leading zeros in 36 bits. A muted port gets exactly zero, because
its row of ``R`` and of ``Z`` stays zero off the diagonal.

Power totals and scale
----------------------

Each new weight adds its power to the total of its port::

   P[port] = min(2^38 - 1, P[port] + re(Wn)^2 + im(Wn)^2)

There are 32 totals, one for each port of each polarization, cleared at the
start of a re-projection and summed over the polarization's solves and the
four layers. ``Hs = H * 64`` puts the headroom register into the units of
the total. After the last solve of a polarization, each of its 16 ports gets
a scale::

   g = 32768                               if P <= Hs
   g = 0                                   if P > Hs and H = 0
   g = min(32768, rne(sH * yP, 15 + hH - hP))    otherwise

where ``(yP, hP, mP) = rsqrt(P, 38)``, ``(yH, hH, mH) = rsqrt(Hs, 38)`` and
``sH = rne(mH * yH, 16)``. This is sqrt(Hs / P), the amplitude that brings
the port's power down to its headroom.

Each output weight is the new weight times its port's scale::

   out = rs(Wn * g, 15, 16)

for each component.
