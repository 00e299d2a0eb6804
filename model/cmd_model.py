from collections import namedtuple

SAMPLE_MAX = 1023
RING_REACH = 64
CTU_SIZE = 64
QUADRANT_SIZE = 32
PICTURE_COLUMNS = 1920

DM, DC, HOR, VER, BI, TS, TS_L, TS_T, TS2, TS2_L, TS2_T = range(11)
CANDIDATES = 11
NAMES = ["DM", "DC", "HOR", "VER", "BI", "TS", "TS_L", "TS_T", "TS2", "TS2_L", "TS2_T"]
MODEL_CANDIDATES = (TS, TS_L, TS_T, TS2, TS2_L, TS2_T)
DUPLICATE = {0: DC, 1: BI, 10: HOR, 26: VER}

ANGLE = dict(zip(range(2, 35), [
    32, 26, 21, 17, 13, 9, 5, 2, 0,
    -2, -5, -9, -13, -17, -21, -26, -32,
    -26, -21, -17, -13, -9, -5, -2, 0,
    2, 5, 9, 13, 17, 21, 26, 32,
]))

DIV = [0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0]
QS = [26214, 23302, 20560, 18396, 16384, 14564]
IS = [40, 45, 51, 57, 64, 72]
COSINE = [None, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64,
          61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0]

HADAMARD = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]

Lm = namedtuple("Lm", "a k b")
Model = namedtuple("Model", "cb0 cr0 cb1 cr1 thr")
DEFAULT_LM = Lm(0, 0, 512)
DEFAULT_MODEL = Model(DEFAULT_LM, DEFAULT_LM, DEFAULT_LM, DEFAULT_LM, SAMPLE_MAX)


def clip1(v):
    return 0 if v < 0 else SAMPLE_MAX if v > SAMPLE_MAX else v


def clip16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def sign(v):
    return (v > 0) - (v < 0)


def bitlen(v):
    return v.bit_length()


def model_plane(model, plane):
    if plane == 0:
        return model.cb0, model.cb1, model.thr
    return model.cr0, model.cr1, model.thr


# transform matrices

def _c32_entry(k, n):
    if k == 0:
        return 64
    j = ((2 * n + 1) * k) % 128
    if j > 64:
        j = 128 - j
    if j <= 32:
        return COSINE[j]
    return -COSINE[64 - j]


C32 = [[_c32_entry(k, n) for n in range(32)] for k in range(32)]
MATRIX = {n: [[C32[k * 32 // n][i] for i in range(n)] for k in range(n)] for n in (4, 8, 16, 32)}
MATRIX_T = {n: [list(column) for column in zip(*m)] for n, m in MATRIX.items()}


# configuration

class Config(namedtuple("Config", "qp lambda_satd lambda_sse mode_bits0 mode_bits1")):

    def bits(self, cand):
        if cand < 8:
            return (self.mode_bits0 >> (4 * cand)) & 15
        return (self.mode_bits1 >> (4 * (cand - 8))) & 15

    def quantizer(self):
        return min(self.qp & 63, 51)

    def words(self):
        return [self.qp & 63, self.lambda_satd & 0xFFFF, self.lambda_sse & 0xFFFF,
                self.mode_bits0 & 0xFFFFFFFF, self.mode_bits1 & 0xFFF]


RESET_CONFIG = Config(32, 64, 1024, 0x55354431, 0x00000665)


# descriptor

class Descriptor(namedtuple("Descriptor", "log2w log2h xq yq quadrant ctu_x luma_mode "
                                           "avail_left avail_above avail_above_right "
                                           "avail_below_left last_in_quadrant first_in_ctu")):

    @classmethod
    def decode(cls, word):
        return cls(word & 3, (word >> 2) & 3, (word >> 4) & 7, (word >> 7) & 7,
                   (word >> 10) & 3, (word >> 12) & 31, (word >> 17) & 63,
                   (word >> 23) & 1, (word >> 24) & 1, (word >> 25) & 1,
                   (word >> 26) & 1, (word >> 27) & 1, (word >> 28) & 1)

    def encode(self):
        return (self.log2w | self.log2h << 2 | self.xq << 4 | self.yq << 7
                | self.quadrant << 10 | self.ctu_x << 12 | self.luma_mode << 17
                | self.avail_left << 23 | self.avail_above << 24
                | self.avail_above_right << 25 | self.avail_below_left << 26
                | self.last_in_quadrant << 27 | self.first_in_ctu << 28)

    @property
    def width(self):
        return 4 << self.log2w

    @property
    def height(self):
        return 4 << self.log2h

    @property
    def x_in_quadrant(self):
        return 4 * self.xq

    @property
    def y_in_quadrant(self):
        return 4 * self.yq

    @property
    def x0(self):
        return (self.quadrant & 1) * QUADRANT_SIZE + 4 * self.xq

    @property
    def y0(self):
        return (self.quadrant >> 1) * QUADRANT_SIZE + 4 * self.yq


# downsampling

def downsample(luma):
    height = len(luma) // 2
    width = len(luma[0]) // 2
    out = []
    for y in range(height):
        top = luma[2 * y]
        bottom = luma[2 * y + 1]
        row = []
        for x in range(width):
            i = 2 * x
            left = i - 1 if i > 0 else 0
            row.append((2 * top[i] + 2 * bottom[i] + top[left] + top[i + 1]
                        + bottom[left] + bottom[i + 1] + 4) >> 3)
        out.append(row)
    return out


# reference rings

def ring_entry(ring, k):
    if k < -RING_REACH:
        k = -RING_REACH
    elif k > RING_REACH:
        k = RING_REACH
    return ring[k + RING_REACH]


def rings(top, left, x0, y0, log2w, log2h, avail_left, avail_above,
          avail_above_right, avail_below_left):
    width = 1 << log2w
    height = 1 << log2h
    entry = {}

    def stored(store, index, side):
        value = store[index]
        if value is None:
            raise ValueError(f"unit at ({x0}, {y0}) reads {side} sample {index}, "
                             "which holds no reconstructed data")
        return value

    # above and above-right
    if avail_above:
        for k in range(1, width + 1):
            entry[k] = stored(top, x0 + k - 1, "above")
        for k in range(width + 1, 2 * width + 1):
            column = x0 + k - 1
            if avail_above_right and column < CTU_SIZE:
                entry[k] = stored(top, column, "above-right")
            else:
                entry[k] = entry[width]

    # left and below-left
    if avail_left:
        for k in range(1, height + 1):
            entry[-k] = stored(left, y0 + k - 1, "left")
        for k in range(height + 1, 2 * height + 1):
            row = y0 + k - 1
            if avail_below_left and row < CTU_SIZE:
                entry[-k] = stored(left, row, "below-left")
            else:
                entry[-k] = entry[-height]

    # missing sides
    if avail_above and not avail_left:
        for k in range(1, 2 * height + 1):
            entry[-k] = entry[1]
    elif avail_left and not avail_above:
        for k in range(1, 2 * width + 1):
            entry[k] = entry[-1]
    elif not avail_left and not avail_above:
        for k in range(1, 2 * width + 1):
            entry[k] = (512, 512, 512)
        for k in range(1, 2 * height + 1):
            entry[-k] = (512, 512, 512)

    # corner and padding
    entry[0] = tuple((a + b + 1) >> 1 for a, b in zip(entry[1], entry[-1]))
    for k in range(2 * width + 1, RING_REACH + 1):
        entry[k] = entry[2 * width]
    for k in range(2 * height + 1, RING_REACH + 1):
        entry[-k] = entry[-2 * height]

    ordered = [entry[k] for k in range(-RING_REACH, RING_REACH + 1)]
    return ([e[0] for e in ordered], [e[1] for e in ordered], [e[2] for e in ordered])


# linear models

def template_indices(kind, width, height, avail_left, avail_above):
    if kind == "full":
        if avail_above and avail_left:
            return [1, width // 2 + 1, -1, -(height // 2 + 1)]
        if avail_above:
            return [1, width // 4 + 1, width // 2 + 1, 3 * width // 4 + 1]
        if avail_left:
            return [-1, -(height // 4 + 1), -(height // 2 + 1), -(3 * height // 4 + 1)]
        return None
    if kind == "top":
        if avail_above:
            return [1, width // 2 + 1, width + 1, 3 * width // 2 + 1]
        return None
    if avail_left:
        return [-1, -(height // 2 + 1), -(height + 1), -(3 * height // 2 + 1)]
    return None


def parameters(tmin, tmax, cmin, cmax):
    diff = tmax - tmin
    if diff == 0:
        return Lm(0, 0, cmin)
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
    return Lm(a, k, b)


def one_model(points):
    ordered = sorted(points, key=lambda p: p[0])
    tmin = (ordered[0][0] + ordered[1][0] + 1) >> 1
    tmax = (ordered[2][0] + ordered[3][0] + 1) >> 1
    lms = []
    for plane in (1, 2):
        cmin = (ordered[0][plane] + ordered[1][plane] + 1) >> 1
        cmax = (ordered[2][plane] + ordered[3][plane] + 1) >> 1
        lms.append(parameters(tmin, tmax, cmin, cmax))
    return lms


def group_model(group):
    if len(group) == 1:
        return [Lm(0, 0, group[0][1]), Lm(0, 0, group[0][2])]
    low = group[0]
    high = group[0]
    for point in group:
        if point[0] < low[0]:
            low = point
        if point[0] >= high[0]:
            high = point
    return [parameters(low[0], high[0], low[plane], high[plane]) for plane in (1, 2)]


def two_models(points):
    thr = (sum(p[0] for p in points) + 2) >> 2
    single = one_model(points)
    groups = [[p for p in points if p[0] <= thr], [p for p in points if p[0] > thr]]
    lms = [group_model(g) if g else single for g in groups]
    return Model(lms[0][0], lms[0][1], lms[1][0], lms[1][1], thr)


def derive_models(ring_cb, ring_cr, ring_t, log2w, log2h, avail_left, avail_above):
    width = 1 << log2w
    height = 1 << log2h
    models = {}
    for cand, kind, split in ((TS, "full", False), (TS_L, "left", False), (TS_T, "top", False),
                              (TS2, "full", True), (TS2_L, "left", True), (TS2_T, "top", True)):
        indices = template_indices(kind, width, height, avail_left, avail_above)
        if indices is None:
            models[cand] = DEFAULT_MODEL
            continue
        points = [(ring_entry(ring_t, k), ring_entry(ring_cb, k), ring_entry(ring_cr, k))
                  for k in indices]
        if split:
            models[cand] = two_models(points)
        else:
            cb, cr = one_model(points)
            models[cand] = Model(cb, cr, cb, cr, SAMPLE_MAX)
    return models


# predictions

def predict_dc(ring, width, height, log2w, log2h):
    above = sum(ring_entry(ring, k) for k in range(1, width + 1))
    left = sum(ring_entry(ring, -k) for k in range(1, height + 1))
    if width == height:
        value = (above + left + width) >> (log2w + 1)
    elif width > height:
        value = (above + width // 2) >> log2w
    else:
        value = (left + height // 2) >> log2h
    return [[value] * width for _ in range(height)]


def predict_bilinear(ring, width, height, log2w, log2h):
    below = ring_entry(ring, -(height + 1))
    right = ring_entry(ring, width + 1)
    shift = log2w + log2h + 1
    pred = []
    for y in range(height):
        side = ring_entry(ring, -(y + 1))
        row = []
        for x in range(width):
            pv = ((height - 1 - y) * ring_entry(ring, x + 1) + (y + 1) * below) << log2w
            ph = ((width - 1 - x) * side + (x + 1) * right) << log2h
            row.append((pv + ph + width * height) >> shift)
        pred.append(row)
    return pred


def predict_angular(ring, mode, width, height):
    d = ANGLE[mode]
    pred = [[0] * width for _ in range(height)]
    if mode >= 18:
        for y in range(height):
            t = (y + 1) * d
            f = t & 31
            for x in range(width):
                i = x + 1 + (t >> 5)
                pred[y][x] = ((32 - f) * ring_entry(ring, i) + f * ring_entry(ring, i + 1) + 16) >> 5
    else:
        for x in range(width):
            t = (x + 1) * d
            f = t & 31
            for y in range(height):
                i = y + 1 + (t >> 5)
                pred[y][x] = ((32 - f) * ring_entry(ring, -i) + f * ring_entry(ring, -(i + 1)) + 16) >> 5
    return pred


def predict_model(luma, lm0, lm1, thr):
    mapped = []
    for row in luma:
        out = []
        for value in row:
            a, k, b = lm0 if value <= thr else lm1
            out.append(clip1(((a * value) >> k) + b))
        mapped.append(out)
    return downsample(mapped)


def dm_mode(luma_mode):
    return luma_mode if luma_mode <= 34 else 0


# ring_t is taken for a uniform call; models come in through model
def predict(cand, luma_mode, ring, ring_t, luma, log2w, log2h, model):
    width = 1 << log2w
    height = 1 << log2h
    if cand == DM:
        mode = dm_mode(luma_mode)
        if mode == 0:
            return predict_dc(ring, width, height, log2w, log2h)
        if mode == 1:
            return predict_bilinear(ring, width, height, log2w, log2h)
        return predict_angular(ring, mode, width, height)
    if cand == DC:
        return predict_dc(ring, width, height, log2w, log2h)
    if cand == HOR:
        return predict_angular(ring, 10, width, height)
    if cand == VER:
        return predict_angular(ring, 26, width, height)
    if cand == BI:
        return predict_bilinear(ring, width, height, log2w, log2h)
    lm0, lm1, thr = model
    return predict_model(luma, lm0, lm1, thr)


# costing

def subtract(orig, pred):
    return [[o - p for o, p in zip(ro, rp)] for ro, rp in zip(orig, pred)]


def satd(residual):
    total = 0
    for by in range(0, len(residual), 4):
        rows = residual[by:by + 4]
        for bx in range(0, len(residual[0]), 4):
            block = [row[bx:bx + 4] for row in rows]
            horizontal = [[sum(h * v for h, v in zip(hrow, brow)) for hrow in HADAMARD] for brow in block]
            columns = list(zip(*horizontal))
            absolute = 0
            for hrow in HADAMARD:
                for column in columns:
                    absolute += abs(sum(h * v for h, v in zip(hrow, column)))
            total += (absolute + 1) >> 1
    return total


def best_two(costs):
    ranked = sorted(costs.items(), key=lambda item: (item[1], item[0]))
    return ranked[0][0], ranked[1][0]


# transform and quantization

def forward(residual, log2w, log2h):
    cw = MATRIX[1 << log2w]
    ch = MATRIX[1 << log2h]
    row_round = 1 << log2w
    row_shift = log2w + 1
    t = [[(sum(a * b for a, b in zip(basis, row)) + row_round) >> row_shift for basis in cw]
         for row in residual]
    columns = list(zip(*t))
    column_round = 1 << (log2h + 5)
    column_shift = log2h + 6
    return [[clip16((sum(a * b for a, b in zip(basis, column)) + column_round) >> column_shift)
             for column in columns] for basis in ch]


def quantize(coefficients, log2w, log2h, qp):
    qp = min(qp, 51)
    s = (log2w + log2h) >> 1
    qs = 19 + qp // 6 - s
    scale = QS[qp % 6]
    offset = (1 << qs) // 3
    return [[sign(c) * min((abs(c) * scale + offset) >> qs, 32767) for c in row]
            for row in coefficients]


def dequantize(levels, log2w, log2h, qp):
    qp = min(qp, 51)
    ds = 1 + ((log2w + log2h) >> 1)
    scale = IS[qp % 6]
    up = qp // 6
    offset = 1 << (ds - 1)
    return [[clip16((((l * scale) << up) + offset) >> ds) for l in row] for row in levels]


def inverse(coefficients, log2w, log2h):
    cwt = MATRIX_T[1 << log2w]
    cht = MATRIX_T[1 << log2h]
    columns = list(zip(*coefficients))
    g_columns = [[clip16((sum(a * b for a, b in zip(basis, column)) + 64) >> 7) for basis in cht]
                 for column in columns]
    g = list(zip(*g_columns))
    return [[(sum(a * b for a, b in zip(basis, row)) + 512) >> 10 for basis in cwt] for row in g]


def level_rate(levels):
    rate = 0
    for row in levels:
        for l in row:
            if l:
                rate += 2 * bitlen(abs(l)) + 1
    return rate


def transform_unit(pred, orig, log2w, log2h, qp):
    residual = subtract(orig, pred)
    levels = quantize(forward(residual, log2w, log2h), log2w, log2h, qp)
    rebuilt = inverse(dequantize(levels, log2w, log2h, qp), log2w, log2h)
    rec = [[clip1(p + r) for p, r in zip(rp, rr)] for rp, rr in zip(pred, rebuilt)]
    sse = sum((o - r) ** 2 for ro, rr in zip(orig, rec) for o, r in zip(ro, rr))
    return levels, rec, sse, level_rate(levels)


# beat packing

def pack_luma(luma):
    beats = []
    for b in range(512):
        r = b // 16
        c = b % 16
        top = luma[2 * r]
        bottom = luma[2 * r + 1]
        x = 4 * c
        samples = [top[x], top[x + 1], bottom[x], bottom[x + 1],
                   top[x + 2], top[x + 3], bottom[x + 2], bottom[x + 3]]
        beats.append(sum(v << (10 * i) for i, v in enumerate(samples)))
    return beats


def pack_orig(cb, cr):
    beats = []
    for b in range(256):
        y = b // 8
        x = 4 * (b % 8)
        samples = cb[y][x:x + 4] + cr[y][x:x + 4]
        beats.append(sum(v << (10 * i) for i, v in enumerate(samples)))
    return beats


def unpack_luma(beats):
    luma = [[0] * 64 for _ in range(64)]
    for b, beat in enumerate(beats):
        r = b // 16
        x = 4 * (b % 16)
        samples = [(beat >> (10 * i)) & SAMPLE_MAX for i in range(8)]
        positions = [(x, 0), (x + 1, 0), (x, 1), (x + 1, 1),
                     (x + 2, 0), (x + 3, 0), (x + 2, 1), (x + 3, 1)]
        for (i, j), v in zip(positions, samples):
            luma[2 * r + j][i] = v
    return luma


def unpack_orig(beats):
    cb = [[0] * 32 for _ in range(32)]
    cr = [[0] * 32 for _ in range(32)]
    for b, beat in enumerate(beats):
        y = b // 8
        x = 4 * (b % 8)
        for i in range(4):
            cb[y][x + i] = (beat >> (10 * i)) & SAMPLE_MAX
            cr[y][x + i] = (beat >> (10 * (i + 4))) & SAMPLE_MAX
    return cb, cr


def coef_beats(levels_cb, levels_cr):
    beats = []
    for plane, levels in enumerate((levels_cb, levels_cr)):
        flat = [l for row in levels for l in row]
        count = len(flat) // 4
        for j in range(count):
            data = 0
            for i in range(4):
                data |= (flat[4 * j + i] & 0xFFFF) << (16 * i)
            last_plane = int(j == count - 1)
            info = 4 * j | plane << 10 | last_plane << 11 | (last_plane & plane) << 12
            beats.append((info, data))
    return beats


def rec_beats(rec_cb, rec_cr):
    beats = []
    for rec in (rec_cb, rec_cr):
        for y in range(0, len(rec), 2):
            for x in range(0, len(rec[0]), 4):
                low = sum(v << (10 * i) for i, v in enumerate(rec[y][x:x + 4]))
                high = sum(v << (10 * i) for i, v in enumerate(rec[y + 1][x:x + 4]))
                beats.append(low | high << 40)
    return beats


# one unit

Candidate = namedtuple("Candidate", "number bits satd j1 levels rec sse rate j2")
Outcome = namedtuple("Outcome", "first second winner duplicate candidates dec coef rec")


def costed_candidates(luma_mode, config):
    numbers = list(range(CANDIDATES))
    fixed = DUPLICATE.get(dm_mode(luma_mode))
    if fixed is None:
        return numbers, False
    if config.bits(DM) <= config.bits(fixed):
        numbers.remove(fixed)
    else:
        numbers.remove(DM)
    return numbers, True


def unit_predictions(desc, ring_set, models, luma, config):
    log2w = desc.log2w + 2
    log2h = desc.log2h + 2
    numbers, duplicate = costed_candidates(desc.luma_mode, config)
    predictions = {}
    for cand in numbers:
        model = models.get(cand)
        planes = []
        for plane in (0, 1):
            lm = model_plane(model, plane) if model else None
            planes.append(predict(cand, desc.luma_mode, ring_set[plane], ring_set[2],
                                  luma, log2w, log2h, lm))
        predictions[cand] = planes
    return predictions, duplicate


def rank_unit(predictions, orig_cb, orig_cr, config):
    satds = {}
    j1 = {}
    for cand, (pred_cb, pred_cr) in predictions.items():
        satds[cand] = satd(subtract(orig_cb, pred_cb)) + satd(subtract(orig_cr, pred_cr))
        j1[cand] = satds[cand] + ((config.lambda_satd * config.bits(cand)) >> 4)
    return satds, j1


def decide_unit(predictions, duplicate, orig_cb, orig_cr, log2w, log2h, config):
    satds, j1 = rank_unit(predictions, orig_cb, orig_cr, config)
    first, second = best_two(j1)
    qp = config.quantizer()
    results = {}
    for cand in (first, second):
        pred_cb, pred_cr = predictions[cand]
        levels_cb, rec_cb, sse_cb, rate_cb = transform_unit(pred_cb, orig_cb, log2w, log2h, qp)
        levels_cr, rec_cr, sse_cr, rate_cr = transform_unit(pred_cr, orig_cr, log2w, log2h, qp)
        bits = config.bits(cand)
        rate = bits + rate_cb + rate_cr
        j2 = sse_cb + sse_cr + ((config.lambda_sse * rate) >> 4)
        results[cand] = Candidate(cand, bits, satds[cand], j1[cand], (levels_cb, levels_cr),
                                  (rec_cb, rec_cr), sse_cb + sse_cr, rate, j2)
    a = results[first]
    b = results[second]
    if b.j2 < a.j2 or (b.j2 == a.j2 and second < first):
        winner, other = b, a
    else:
        winner, other = a, b
    nonzero_cb = any(l for row in winner.levels[0] for l in row)
    nonzero_cr = any(l for row in winner.levels[1] for l in row)
    dec = (winner.number | other.number << 4 | int(winner.number == second) << 8
           | int(duplicate) << 9 | int(nonzero_cb) << 10 | int(nonzero_cr) << 11
           | min(winner.rate, 65535) << 16)
    return Outcome(first, second, winner.number, duplicate, {"j1": j1, "satd": satds, "best": results},
                   dec, coef_beats(*winner.levels), rec_beats(*winner.rec))


# block

class Block:

    def __init__(self, config=RESET_CONFIG):
        self.config = config
        self.top = [None] * CTU_SIZE
        self.left = [None] * CTU_SIZE
        self.above_row = [None] * PICTURE_COLUMNS
        self.ctu_x = None

    def enter(self, desc):
        if desc.first_in_ctu:
            if self.ctu_x is not None:
                base = self.ctu_x * CTU_SIZE
                self.above_row[base:base + CTU_SIZE] = self.top
            self.ctu_x = desc.ctu_x
            base = desc.ctu_x * CTU_SIZE
            self.top = self.above_row[base:base + CTU_SIZE]
        elif self.ctu_x is None:
            raise ValueError("the first unit after reset must have first_in_ctu set")

    def prepare(self, desc, quadrant):
        luma, cb, cr = quadrant
        width = desc.width
        height = desc.height
        xq = desc.x_in_quadrant
        yq = desc.y_in_quadrant
        if xq + width > QUADRANT_SIZE or yq + height > QUADRANT_SIZE:
            raise ValueError(f"unit {width}x{height} at ({xq}, {yq}) does not fit its quadrant")
        unit_luma = [row[2 * xq:2 * (xq + width)] for row in luma[2 * yq:2 * (yq + height)]]
        orig_cb = [row[xq:xq + width] for row in cb[yq:yq + height]]
        orig_cr = [row[xq:xq + width] for row in cr[yq:yq + height]]
        ring_set = rings(self.top, self.left, desc.x0, desc.y0, desc.log2w + 2, desc.log2h + 2,
                         desc.avail_left, desc.avail_above, desc.avail_above_right,
                         desc.avail_below_left)
        models = derive_models(*ring_set, desc.log2w + 2, desc.log2h + 2,
                               desc.avail_left, desc.avail_above)
        return unit_luma, orig_cb, orig_cr, ring_set, models

    def update(self, desc, outcome, unit_luma):
        template = downsample(unit_luma)
        rec_cb, rec_cr = outcome.candidates["best"][outcome.winner].rec
        width = desc.width
        height = desc.height
        for x in range(width):
            self.top[desc.x0 + x] = (rec_cb[height - 1][x], rec_cr[height - 1][x], template[height - 1][x])
        for y in range(height):
            self.left[desc.y0 + y] = (rec_cb[y][width - 1], rec_cr[y][width - 1], template[y][width - 1])

    def unit(self, desc, quadrant):
        self.enter(desc)
        unit_luma, orig_cb, orig_cr, ring_set, models = self.prepare(desc, quadrant)
        predictions, duplicate = unit_predictions(desc, ring_set, models, unit_luma, self.config)
        outcome = decide_unit(predictions, duplicate, orig_cb, orig_cr,
                              desc.log2w + 2, desc.log2h + 2, self.config)
        self.update(desc, outcome, unit_luma)
        return outcome

    def run(self, descriptor_words, quadrants):
        dec = []
        coef = []
        rec = []
        outcomes = []
        index = 0
        for word in descriptor_words:
            desc = Descriptor.decode(word)
            if index >= len(quadrants):
                raise ValueError("a descriptor refers to a quadrant that was not sent")
            outcome = self.unit(desc, quadrants[index])
            outcomes.append(outcome)
            dec.append(outcome.dec)
            coef.extend(outcome.coef)
            rec.extend(outcome.rec)
            if desc.last_in_quadrant:
                index += 1
        return dec, coef, rec, outcomes
