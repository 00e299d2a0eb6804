Function
========

Blackbuck-CMD decides the chroma intra mode of each coding unit that the
luma search sends it. This chapter defines the result bit-exactly. The
Python model in ``model/`` implements it, and the testbench compares every
output beat of the RTL with the model.

Samples are 10 bits. ``clip1(v)`` limits ``v`` to 0 to 1023. ``>>`` is an
arithmetic shift (floor division for negative values). ``bitlen(v)`` is the
number of bits of an unsigned value (``bitlen(0) = 0``, ``bitlen(1) = 1``).
``log2W`` and ``log2H`` are the base-2 logarithms of the unit's chroma width
``W`` and height ``H``, each 4, 8, 16 or 32. A unit has ``N = W * H``
samples per plane. Positions ``(x, y)`` are chroma positions relative to the
unit's top-left sample unless stated otherwise.

Candidates
----------

Eleven candidates are costed for each unit. Their numbers order them in
every tie.

======  ==========  ====================================================
Number  Name        Prediction
======  ==========  ====================================================
0       DM          the luma mode of the descriptor (DC, bilinear or angular)
1       DC          mean of the references
2       HOR         angular with mode 10 (horizontal)
3       VER         angular with mode 26 (vertical)
4       BI          bilinear
5       TS          cross-component, full template, one model
6       TS_L        cross-component, left template, one model
7       TS_T        cross-component, top template, one model
8       TS2         cross-component, full template, two models
9       TS2_L       cross-component, left template, two models
10      TS2_T       cross-component, top template, two models
======  ==========  ====================================================

The luma mode ``m`` of the descriptor selects DM: 0 is DC, 1 is bilinear and
2 to 34 are angular. DM duplicates a fixed candidate when ``m`` is 0 (DC), 1
(BI), 10 (HOR) or 26 (VER). A duplicate is costed once, under the number
whose mode bits (register ``MODE_BITS``) are lower, DM on a tie, and the other
number is not costed. Values of ``m`` above 34 are taken as 0.

Reference samples
-----------------

Each plane has a reference ring of 129 entries ``R[k]``, ``k`` from -64 to
64. ``R[0]`` is the corner, ``R[1]`` to ``R[64]`` run along the row above the
unit from its left column rightwards, and ``R[-1]`` to ``R[-64]`` run down
the column to the left from its top row. The luma template ring ``T[k]``
holds downsampled luma (see Downsampling) at the same positions.

Each entry is built from the stored edge samples of earlier units: the
above entry ``R[k]`` for ``k`` from 1 to ``2W`` is the sample at column
``x0 + k - 1`` of row ``y0 - 1`` of the picture, and the left entry ``R[-k]``
for ``k`` from 1 to ``2H`` is the sample at row ``y0 + k - 1`` of column
``x0 - 1``, where ``(x0, y0)`` is the unit's position in the CTU. The
descriptor gives four availability flags. Entries are filled in this order:

1. Above, ``k`` from 1 to ``W``: the stored sample when ``avail_above`` is
   set. Above-right, ``k`` from ``W + 1`` to ``2W``: the stored sample when
   ``avail_above`` and ``avail_above_right`` are set and the column lies inside
   the CTU, otherwise ``R[W]``.
2. Left, ``k`` from 1 to ``H``: the stored sample when ``avail_left`` is set.
   Below-left, ``k`` from ``H + 1`` to ``2H``: the stored sample when
   ``avail_left`` and ``avail_below_left`` are set and the row lies inside the
   CTU, otherwise ``R[-H]``.
3. When only one side is available, every entry of the other side (both
   ranges) equals the nearest entry of the available side (``R[-1]`` for an
   absent above side, ``R[1]`` for an absent left side). When neither is
   available, every entry is 512.
4. ``R[0]`` is ``(R[1] + R[-1] + 1) >> 1``.
5. Entries beyond ``2W`` and ``2H`` repeat ``R[2W]`` and ``R[-2H]``.

``T`` follows the same rules with the stored downsampled luma, and ``Cb``,
``Cr`` and ``T`` entries of one position are always taken together.

Note that the corner is derived, not stored, because no edge store holds the
sample at ``(x0 - 1, y0 - 1)`` for every partition.

Fixed predictions
-----------------

DC
  With ``W == H``: ``(sum(R[1..W]) + sum(R[-1..-H]) + W) >> (log2W + 1)``.
  With ``W > H``: ``(sum(R[1..W]) + W/2) >> log2W``. With ``H > W``:
  ``(sum(R[-1..-H]) + H/2) >> log2H``. The ring rules above already cover
  missing sides.

Bilinear
  ``pv = ((H - 1 - y) * R[x + 1] + (y + 1) * R[-(H + 1)]) << log2W``,
  ``ph = ((W - 1 - x) * R[-(y + 1)] + (x + 1) * R[W + 1]) << log2H``,
  ``pred = (pv + ph + W * H) >> (log2W + log2H + 1)``.

Angular, modes 2 to 34
  The mode gives an angle ``d`` in 1/32 sample:

  ====== =====================================================
  Modes  ``d``
  ====== =====================================================
  2-10   32, 26, 21, 17, 13, 9, 5, 2, 0
  11-18  -2, -5, -9, -13, -17, -21, -26, -32
  19-26  -26, -21, -17, -13, -9, -5, -2, 0
  27-34  2, 5, 9, 13, 17, 21, 26, 32
  ====== =====================================================

  Modes 18 to 34 are vertical. With ``t = (y + 1) * d``,
  ``i = x + 1 + (t >> 5)`` and ``f = t & 31``:
  ``pred = ((32 - f) * R[i] + f * R[i + 1] + 16) >> 5``.
  Modes 2 to 17 are horizontal. With ``t = (x + 1) * d``,
  ``i = y + 1 + (t >> 5)`` and ``f = t & 31``:
  ``pred = ((32 - f) * R[-i] + f * R[-(i + 1)] + 16) >> 5``.
  Indices beyond the ring's ends are clamped to -64 and 64. Negative
  indices of a vertical mode, and positive indices of a horizontal mode,
  read the other side directly, without projection.

HOR and VER are modes 10 and 26, so ``pred = R[-(y + 1)]`` and
``pred = R[x + 1]``.

Downsampling
------------

``Y(i, j)`` is full-resolution reconstructed luma at luma position
``(i, j)`` of the unit, 0 to ``2W - 1`` and 0 to ``2H - 1``. For any such
array ``P``, the downsampled value at chroma position ``(x, y)`` is::

    D(P)(x, y) = (2 * P(2x, 2y) + 2 * P(2x, 2y + 1)
                  + P(2x - 1, 2y) + P(2x + 1, 2y)
                  + P(2x - 1, 2y + 1) + P(2x + 1, 2y + 1) + 4) >> 3

with ``P(-1, j) = P(0, j)``. The filter never reads luma outside the unit,
so no luma column of a neighbour has to be kept. The luma template of a
position is ``D(Y)`` at that position, computed when its unit was costed.

Linear models
-------------

Each cross-component candidate uses four template points ``(t, cb, cr)``
taken from the rings (``t`` from ``T``, ``cb`` and ``cr`` from the chroma
rings) at these indices:

========== ====================================================
Template   Ring indices
========== ====================================================
full       1, W/2 + 1, -1, -(H/2 + 1) with both sides available;
           1, W/4 + 1, W/2 + 1, 3W/4 + 1 with only the above side;
           -1, -(H/4 + 1), -(H/2 + 1), -(3H/4 + 1) with only the left side
top        1, W/2 + 1, W + 1, 3W/2 + 1
left       -1, -(H/2 + 1), -(H + 1), -(3H/2 + 1)
========== ====================================================

A template with no available side, and the top and left templates without
their side, give the model ``a = 0``, ``k = 0``, ``b = 512`` for both planes.

One model. The points are sorted by ``t`` in ascending order, equal values
keeping the table's order. The two lowest and two highest give
``tmin = (t0 + t1 + 1) >> 1``, ``tmax = (t2 + t3 + 1) >> 1`` and the chroma
values ``cmin`` and ``cmax`` averaged the same way for each plane.

Two models. The threshold is ``thr = (t0 + t1 + t2 + t3 + 2) >> 2``. Points
with ``t <= thr`` form group 0, the others group 1. In each group with two
or more points, ``tmin`` and ``cmin`` are those of the point with the lowest
``t`` and ``tmax`` and ``cmax`` those of the point with the highest (the
first of equal points in table order for the minimum and the last for the
maximum). A group with one point gives ``a = 0``, ``k = 0`` and ``b`` equal
to its chroma value. An empty group takes the one-model parameters.

Parameters. For ``tmin``, ``tmax``, ``cmin``, ``cmax`` of one plane, with
``DIV = [0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0]``::

    diff = tmax - tmin
    if diff == 0:  a = 0, k = 0, b = cmin
    else:
        x = bitlen(diff) - 1
        norm = ((diff << 4) >> x) & 15
        v = DIV[norm] | 8
        x = x + (norm != 0)
        dc = cmax - cmin
        y = bitlen(abs(dc))
        a = (dc * v + ((1 << y) >> 1)) >> y
        k = 3 + x - y
        if k < 1:  k = 1, a = 15 * sign(a)
        b = cmin - ((a * tmin) >> k)

``a`` lies in -15 to 15 and ``k`` in 0 to 13.

Cross-component prediction. The model is applied to full-resolution luma,
clipped, and then downsampled::

    Q(i, j) = clip1(((a * Y(i, j)) >> k) + b)
    pred(x, y) = D(Q)(x, y)

Two-model candidates pick the model for each luma sample: group 0's when
``Y(i, j) <= thr``, group 1's otherwise.

Costing
-------

The residual is ``orig - pred`` for each plane. Each 4x4 block of the
residual is transformed by the 4x4 Hadamard matrix on both sides, and
gives ``(sum(abs(h)) + 1) >> 1``. ``SATD`` is the sum over all blocks of
both planes. The candidate's cost is::

    J1 = SATD + ((LAMBDA_SATD * bits) >> 4)

with ``bits`` the candidate's entry of ``MODE_BITS``. The two lowest ``J1``
are kept, the lower candidate number first on a tie. They are called the
first and second candidates.

Transform and quantization
--------------------------

``C32[k][n]`` for ``k`` and ``n`` from 0 to 31 is 64 for ``k = 0``. For
``k > 0``, ``j = ((2n + 1) * k) mod 128``, then ``j = 128 - j`` when
``j > 64``, and the entry is ``c[j]`` for ``j <= 32`` and ``-c[64 - j]``
otherwise, where ``c[1..32]`` is 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78,
75, 73, 70, 67, 64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4,
0. The ``N``-point matrix is ``CN[k][n] = C32[k * 32 / N][n]``.
``clip16`` limits a value to -32768 to 32767.

For the residual ``r[y][x]`` of one plane, with
``s = (log2W + log2H) >> 1`` and ``qp`` from register ``QP``::

    t[y][u]  = (sum_x CW[u][x] * r[y][x] + (1 << log2W)) >> (log2W + 1)
    c[v][u]  = clip16((sum_y CH[v][y] * t[y][u] + (1 << (log2H + 5))) >> (log2H + 6))
    qs       = 19 + qp // 6 - s
    l[v][u]  = sign(c) * min((abs(c) * QS[qp % 6] + (1 << qs) // 3) >> qs, 32767)
    ds       = 1 + s
    e[v][u]  = clip16(((l * IS[qp % 6] << (qp // 6)) + (1 << (ds - 1))) >> ds)
    g[y][u]  = clip16((sum_v CH[v][y] * e[v][u] + 64) >> 7)
    r'[y][x] = (sum_u CW[u][x] * g[y][u] + 512) >> 10
    rec      = clip1(pred + r')

with ``QS = [26214, 23302, 20560, 18396, 16384, 14564]`` and
``IS = [40, 45, 51, 57, 64, 72]``. The clip in ``e`` applies to the shifted
value. ``QP`` values above 51 are taken as 51.

Decision
--------

For each of the two candidates::

    D    = sum((orig - rec)^2) over both planes
    R    = bits + sum over both planes' levels of rl(abs(l)),  rl(0) = 0, rl(v) = 2 * bitlen(v) + 1
    J2   = D + ((LAMBDA_SSE * R) >> 4)

The candidate with the lower ``J2`` wins, the lower candidate number on a
tie. Its levels and reconstruction are sent east, and its reconstruction
becomes the reference of later units.

Differences from AVS3
---------------------

The block follows the structure of AVS3 chroma intra coding: DM and the
fixed modes, two-step cross-component prediction with the model applied at
luma resolution, and an integer DCT-II. The following rules are the
block's own and have not been compared with an AVS3 reference decoder,
since none is available to the project: the angular and bilinear
predictors, the corner and padding rules, the template points, the
model's parameter division, the transform matrices, the quantizer, the
rate estimate and the costs. An encoder core that uses the block must
either adopt these rules in its decoder model or have them replaced here.
