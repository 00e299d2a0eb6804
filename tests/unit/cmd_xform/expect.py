#!/usr/bin/env python3
import random
import sys

C_TABLE = [0, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64,
           61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0]
QS = [26214, 23302, 20560, 18396, 16384, 14564]
IS = [40, 45, 51, 57, 64, 72]


def c32(k, n):
    if k == 0:
        return 64
    j = ((2 * n + 1) * k) % 128
    if j > 64:
        j = 128 - j
    return C_TABLE[j] if j <= 32 else -C_TABLE[64 - j]


def matrix(size):
    return [[c32(k * 32 // size, n) for n in range(size)] for k in range(size)]


def clip16(v):
    return max(-32768, min(32767, v))


def clip1(v):
    return max(0, min(1023, v))


def bitlen(v):
    return v.bit_length()


def transform(resid, pred, log2w, log2h, qp):
    w, h = 1 << log2w, 1 << log2h
    cw, ch = matrix(w), matrix(h)
    s = (log2w + log2h) >> 1
    t = [[(sum(cw[u][x] * resid[y][x] for x in range(w)) + (1 << log2w)) >> (log2w + 1)
          for u in range(w)] for y in range(h)]
    c = [[clip16((sum(ch[v][y] * t[y][u] for y in range(h)) + (1 << (log2h + 5))) >> (log2h + 6))
          for u in range(w)] for v in range(h)]
    qs = 19 + qp // 6 - s
    lev = [[0] * w for _ in range(h)]
    for v in range(h):
        for u in range(w):
            a = abs(c[v][u])
            q = min((a * QS[qp % 6] + (1 << qs) // 3) >> qs, 32767)
            lev[v][u] = -q if c[v][u] < 0 else q
    ds = 1 + s
    e = [[clip16(((lev[v][u] * IS[qp % 6] << (qp // 6)) + (1 << (ds - 1))) >> ds)
          for u in range(w)] for v in range(h)]
    g = [[clip16((sum(ch[v][y] * e[v][u] for v in range(h)) + 64) >> 7)
          for u in range(w)] for y in range(h)]
    rr = [[(sum(cw[u][x] * g[y][u] for u in range(w)) + 512) >> 10
           for x in range(w)] for y in range(h)]
    rec = [[clip1(pred[y][x] + rr[y][x]) for x in range(w)] for y in range(h)]
    return lev, rec


def rl(v):
    return 0 if v == 0 else 2 * bitlen(v) + 1


def unit(case):
    """case: log2w, log2h, qp, lambda_sse, mode_bits, cands, orig[p], pred[c][p]"""
    lw, lh, qp = case["log2w"], case["log2h"], case["qp"]
    res = []
    for c in range(2):
        d = 0
        r = (case["mode_bits"] >> (4 * case["cands"][c])) & 15
        levels, recs, nz = [], [], []
        for p in range(2):
            o, pr = case["orig"][p], case["pred"][c][p]
            resid = [[o[y][x] - pr[y][x] for x in range(len(o[0]))] for y in range(len(o))]
            lev, rec = transform(resid, pr, lw, lh, qp)
            d += sum((o[y][x] - rec[y][x]) ** 2 for y in range(len(o)) for x in range(len(o[0])))
            r += sum(rl(abs(v)) for row in lev for v in row)
            levels.append(lev)
            recs.append(rec)
            nz.append(any(v != 0 for row in lev for v in row))
        j2 = d + ((case["lambda_sse"] * r) >> 4)
        res.append(dict(d=d, r=r, j2=j2, levels=levels, recs=recs, nz=nz))
    c0, c1 = case["cands"]
    second = res[1]["j2"] < res[0]["j2"] or (res[1]["j2"] == res[0]["j2"] and c1 < c0)
    return res, second


def make_case(rng, lw, lh, kind):
    w, h = 1 << lw, 1 << lh
    cands = rng.sample(range(11), 2)
    case = dict(log2w=lw, log2h=lh, qp=rng.choice([0, 5, 12, 22, 32, 37, 45, 51]),
                lambda_sse=rng.choice([0, 1, 256, 1024, 4000, 65535]),
                mode_bits=rng.getrandbits(44), cands=cands, duplicate=rng.getrandbits(1),
                xq=0, yq=0, quadrant=rng.randrange(4), first=rng.getrandbits(1))
    case["xq"] = rng.randrange(0, 8 - (w >> 2) + 1)
    case["yq"] = rng.randrange(0, 8 - (h >> 2) + 1)

    def plane(fn):
        return [[fn(x, y) for x in range(w)] for y in range(h)]
    if kind == "max":
        case["orig"] = [plane(lambda x, y: 1023) for _ in range(2)]
        case["pred"] = [[plane(lambda x, y: 0) for _ in range(2)], [plane(lambda x, y: 0) for _ in range(2)]]
    elif kind == "min":
        case["orig"] = [plane(lambda x, y: 0) for _ in range(2)]
        case["pred"] = [[plane(lambda x, y: 1023) for _ in range(2)], [plane(lambda x, y: 1023) for _ in range(2)]]
    elif kind == "mixed":
        case["orig"] = [plane(lambda x, y: 1023 * ((x + y) & 1)) for _ in range(2)]
        case["pred"] = [[plane(lambda x, y: 1023 * (1 - ((x + y) & 1))) for _ in range(2)],
                        [plane(lambda x, y: rng.randrange(1024)) for _ in range(2)]]
    elif kind == "tie":
        o = [plane(lambda x, y: rng.randrange(1024)) for _ in range(2)]
        p = [plane(lambda x, y: rng.randrange(1024)) for _ in range(2)]
        case["orig"] = o
        case["pred"] = [p, [[row[:] for row in q] for q in p]]
        case["mode_bits"] &= ~((15 << (4 * cands[0])) | (15 << (4 * cands[1])))
    else:
        spread = rng.choice([4, 40, 300, 1023])
        case["orig"] = [plane(lambda x, y: rng.randrange(1024)) for _ in range(2)]
        case["pred"] = [[plane(lambda x, y, p=p: clip1(case["orig"][p][y][x] + rng.randint(-spread, spread)))
                         for p in range(2)] for _ in range(2)]
    return case


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 2
    only = sys.argv[3] if len(sys.argv) > 3 else None
    rng = random.Random(seed)
    cases = []
    for lw in range(2, 6):
        for lh in range(2, 6):
            if only and only != "%d%d" % (lw, lh):
                continue
            for kind in ["max", "min", "mixed", "tie"] + ["random"] * count:
                cases.append(make_case(rng, lw, lh, kind))
            for qp in (0, 51):
                cases.append(make_case(rng, lw, lh, "random"))
                cases[-1]["qp"] = qp
    rng.shuffle(cases)
    with open("cases.hex", "w") as stim, open("expected.txt", "w") as exp:
        stim.write("%x\n" % len(cases))
        for case in cases:
            w, h = 1 << case["log2w"], 1 << case["log2h"]
            desc = ((case["log2w"] - 2) | ((case["log2h"] - 2) << 2) | (case["xq"] << 4)
                    | (case["yq"] << 7) | (case["quadrant"] << 10) | (case["first"] << 28))
            stim.write("%x %x %x %x %x %x %x %x\n" % (desc, case["cands"][0], case["cands"][1],
                       case["duplicate"], case["qp"], case["lambda_sse"], case["mode_bits"], 0))
            for c in range(2):
                for p in range(2):
                    for y in range(h):
                        stim.write(" ".join("%x" % ((case["orig"][p][y][x] << 10) | case["pred"][c][p][y][x])
                                            for x in range(w)) + "\n")
            res, second = unit(case)
            win = res[1] if second else res[0]
            cw, co = (case["cands"][1], case["cands"][0]) if second else case["cands"]
            dec = (cw | (co << 4) | (second << 8) | (case["duplicate"] << 9) | (win["nz"][0] << 10)
                   | (win["nz"][1] << 11) | (min(win["r"], 65535) << 16))
            xc = (case["quadrant"] & 1) * 32 + case["xq"] * 4
            yc = (case["quadrant"] >> 1) * 32 + case["yq"] * 4
            exp.write("unit %x %x %x %x\n" % (dec, case["log2w"] - 2 | ((case["log2h"] - 2) << 2),
                                              xc >> 2, yc >> 2))
            for c in range(2):
                exp.write("sse %d %x %x\n" % (c, res[c]["d"], res[c]["j2"]))
            for c in range(2):
                flat = [v & 0xffff for p in range(2) for row in res[c]["levels"][p] for v in row]
                for i in range(0, len(flat), 8):
                    exp.write("cw %d %s\n" % (c, " ".join("%04x" % v for v in flat[i:i + 8])))
            for c in range(2):
                for p in range(2):
                    for y in range(h):
                        for x in range(0, w, 4):
                            exp.write("rc %d %d %d %d %s\n" % (c, p, x, y, " ".join(
                                "%03x" % res[c]["recs"][p][y][x + i] for i in range(4))))
            rw = win["recs"]
            for p in range(2):
                for y in range(0, h, 2):
                    for x in range(0, w, 4):
                        word = ((yc + y) // 2) * 16 + (xc + x) // 4
                        exp.write("tw %d %x %s\n" % (p, word, " ".join(
                            "%03x" % rw[p][y + dy][x + i] for dy in range(2) for i in range(4))))
    print("%d cases" % len(cases))


if __name__ == "__main__":
    main()
