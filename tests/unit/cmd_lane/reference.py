"""Predictions and SATD of doc/function.rst, sections Fixed predictions to Costing."""

ANGLE = dict(zip(range(2, 35), [32, 26, 21, 17, 13, 9, 5, 2, 0,
                                -2, -5, -9, -13, -17, -21, -26, -32,
                                -26, -21, -17, -13, -9, -5, -2, 0,
                                2, 5, 9, 13, 17, 21, 26, 32]))


def clip1(v):
    return max(0, min(1023, v))


def entry(ring, k):
    return ring[max(-64, min(64, k)) + 64]


def dc(ring, w, h, lw, lh):
    above = sum(entry(ring, k) for k in range(1, w + 1))
    left = sum(entry(ring, -k) for k in range(1, h + 1))
    if w == h:
        value = (above + left + w) >> (lw + 1)
    elif w > h:
        value = (above + w // 2) >> lw
    else:
        value = (left + h // 2) >> lh
    return [[value] * w for _ in range(h)]


def bilinear(ring, w, h, lw, lh):
    pred = []
    for y in range(h):
        row = []
        for x in range(w):
            pv = ((h - 1 - y) * entry(ring, x + 1) + (y + 1) * entry(ring, -(h + 1))) << lw
            ph = ((w - 1 - x) * entry(ring, -(y + 1)) + (x + 1) * entry(ring, w + 1)) << lh
            row.append((pv + ph + w * h) >> (lw + lh + 1))
        pred.append(row)
    return pred


def angular(ring, mode, w, h):
    d = ANGLE[mode]
    pred = [[0] * w for _ in range(h)]
    for y in range(h):
        for x in range(w):
            if mode >= 18:
                t = (y + 1) * d
                i = x + 1 + (t >> 5)
                a, b = entry(ring, i), entry(ring, i + 1)
            else:
                t = (x + 1) * d
                i = y + 1 + (t >> 5)
                a, b = entry(ring, -i), entry(ring, -(i + 1))
            f = t & 31
            pred[y][x] = ((32 - f) * a + f * b + 16) >> 5
    return pred


def downsample(q, w, h):
    out = []
    for y in range(h):
        row = []
        for x in range(w):
            i = 2 * x
            left = max(i - 1, 0)
            row.append((2 * q[2 * y][i] + 2 * q[2 * y + 1][i] + q[2 * y][left] + q[2 * y][i + 1]
                        + q[2 * y + 1][left] + q[2 * y + 1][i + 1] + 4) >> 3)
        out.append(row)
    return out


def cross(luma, lm0, lm1, thr, w, h):
    q = []
    for row in luma:
        out = []
        for value in row:
            a, k, b = lm0 if value <= thr else lm1
            out.append(clip1(((a * value) >> k) + b))
        q.append(out)
    return downsample(q, w, h)


def predict(cand, luma_mode, ring, luma, log2w, log2h, model, plane):
    """One plane's prediction; log2w and log2h as in the descriptor, model as (cb0, cr0, cb1, cr1, thr)."""
    w, h = 4 << log2w, 4 << log2h
    lw, lh = log2w + 2, log2h + 2
    if cand == 0:
        mode = luma_mode if luma_mode <= 34 else 0
    else:
        mode = {1: 0, 2: 10, 3: 26, 4: 1}.get(cand)
    if mode == 0:
        return dc(ring, w, h, lw, lh)
    if mode == 1:
        return bilinear(ring, w, h, lw, lh)
    if mode is not None:
        return angular(ring, mode, w, h)
    lm0 = model[0] if plane == 0 else model[1]
    lm1 = model[2] if plane == 0 else model[3]
    return cross(luma, lm0, lm1, model[4], w, h)


HADAMARD = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]


def satd(residual):
    total = 0
    for by in range(0, len(residual), 4):
        for bx in range(0, len(residual[0]), 4):
            block = [row[bx:bx + 4] for row in residual[by:by + 4]]
            s = 0
            for u in range(4):
                for v in range(4):
                    s += abs(sum(HADAMARD[u][i] * HADAMARD[v][j] * block[i][j]
                                 for i in range(4) for j in range(4)))
            total += (s + 1) >> 1
    return total
