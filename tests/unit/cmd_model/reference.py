"""Linear model derivation of doc/function.rst, section Linear models."""

DIV = [0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0]
DEFAULT = ((0, 0, 512), (0, 0, 512), (0, 0, 512), (0, 0, 512), 1023)
CANDIDATES = ((5, "full", False), (6, "left", False), (7, "top", False),
              (8, "full", True), (9, "left", True), (10, "top", True))


def entry(ring, k):
    return ring[max(-64, min(64, k)) + 64]


def bitlen(v):
    return v.bit_length()


def sign(v):
    return (v > 0) - (v < 0)


def indices(kind, width, height, left, above):
    if kind == "full":
        if left and above:
            return [1, width // 2 + 1, -1, -(height // 2 + 1)]
        if above:
            return [1, width // 4 + 1, width // 2 + 1, 3 * width // 4 + 1]
        if left:
            return [-1, -(height // 4 + 1), -(height // 2 + 1), -(3 * height // 4 + 1)]
        return None
    if kind == "top":
        return [1, width // 2 + 1, width + 1, 3 * width // 2 + 1] if above else None
    return [-1, -(height // 2 + 1), -(height + 1), -(3 * height // 2 + 1)] if left else None


def parameters(tmin, tmax, cmin, cmax):
    diff = tmax - tmin
    if diff == 0:
        return (0, 0, cmin)
    x = bitlen(diff) - 1
    norm = ((diff << 4) >> x) & 15
    v = DIV[norm] | 8
    x = x + (norm != 0)
    dc = cmax - cmin
    y = bitlen(abs(dc))
    a = (dc * v + ((1 << y) >> 1)) >> y
    k = 3 + x - y
    if k < 1:
        k = 1
        a = 15 * sign(a)
    b = cmin - ((a * tmin) >> k)
    return (a, k, b)


def one_model(points):
    ordered = sorted(points, key=lambda p: p[0])
    tmin = (ordered[0][0] + ordered[1][0] + 1) >> 1
    tmax = (ordered[2][0] + ordered[3][0] + 1) >> 1
    planes = []
    for plane in (1, 2):
        cmin = (ordered[0][plane] + ordered[1][plane] + 1) >> 1
        cmax = (ordered[2][plane] + ordered[3][plane] + 1) >> 1
        planes.append(parameters(tmin, tmax, cmin, cmax))
    return planes


def group_model(group):
    if len(group) == 1:
        return [(0, 0, group[0][1]), (0, 0, group[0][2])]
    low = min(group, key=lambda p: p[0])
    high = max(reversed(group), key=lambda p: p[0])
    return [parameters(low[0], high[0], low[plane], high[plane]) for plane in (1, 2)]


def derive(ring_t, ring_cb, ring_cr, log2w, log2h, left, above):
    """Models of candidates 5 to 10 as (cb0, cr0, cb1, cr1, thr); log2w and log2h as in the descriptor."""
    width = 4 << log2w
    height = 4 << log2h
    models = {}
    for cand, kind, split in CANDIDATES:
        where = indices(kind, width, height, left, above)
        if where is None:
            models[cand] = DEFAULT
            continue
        points = [(entry(ring_t, k), entry(ring_cb, k), entry(ring_cr, k)) for k in where]
        single = one_model(points)
        if not split:
            models[cand] = (single[0], single[1], single[0], single[1], 1023)
            continue
        thr = (sum(p[0] for p in points) + 2) >> 2
        groups = [[p for p in points if p[0] <= thr], [p for p in points if p[0] > thr]]
        lms = [group_model(g) if g else single for g in groups]
        models[cand] = (lms[0][0], lms[0][1], lms[1][0], lms[1][1], thr)
    return models


def pack_lm(lm):
    a, k, b = lm
    return ((a & 31) << 20) | ((k & 15) << 16) | (b & 0xFFFF)


def pack_model(model):
    cb0, cr0, cb1, cr1, thr = model
    return (pack_lm(cb0) << 85) | (pack_lm(cr0) << 60) | (pack_lm(cb1) << 35) | (pack_lm(cr1) << 10) | thr
