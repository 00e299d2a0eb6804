import os
import random
import shutil
from collections import Counter

import pytest

import cmd_model as m
import gen_cases


def flat(value, width, height):
    return [[value] * width for _ in range(height)]


def ramp_ring():
    return [500 + k for k in range(-m.RING_REACH, m.RING_REACH + 1)]


def test_flat_residual_gives_one_dc_level():
    levels, rec, sse, rate = m.transform_unit(flat(500, 8, 8), flat(600, 8, 8), 3, 3, 32)
    assert levels[0][0] == 31
    assert sum(abs(l) for row in levels for l in row) == 31
    assert rec == flat(599, 8, 8)
    assert sse == 64
    assert rate == 11


def test_hor_and_ver_copy_the_ring():
    ring = ramp_ring()
    hor = m.predict(m.HOR, 5, ring, ring, None, 3, 2, None)
    ver = m.predict(m.VER, 5, ring, ring, None, 3, 2, None)
    assert hor == [[499] * 8, [498] * 8, [497] * 8, [496] * 8]
    assert ver == [list(range(501, 509))] * 4


def test_dm_with_mode_26_matches_ver():
    ring = ramp_ring()
    assert m.predict(m.DM, 26, ring, ring, None, 2, 3, None) == [list(range(501, 505))] * 8


def test_round_trip_at_qp_0_stays_within_rounding():
    rnd = random.Random(7)
    for log2w in range(2, 6):
        for log2h in range(2, 6):
            residual = [[rnd.randint(-16, 16) for _ in range(1 << log2w)] for _ in range(1 << log2h)]
            levels = m.quantize(m.forward(residual, log2w, log2h), log2w, log2h, 0)
            back = m.inverse(m.dequantize(levels, log2w, log2h, 0), log2w, log2h)
            errors = [abs(a - b) for ra, rb in zip(residual, back) for a, b in zip(ra, rb)]
            assert max(errors) <= 3
            assert sum(errors) * 2 <= len(errors)


def split_rings():
    ring_t = [512] * 129
    ring_cb = [512] * 129
    ring_cr = [512] * 129
    for k, t, cb in ((1, 100, 300), (5, 600, 800), (-1, 200, 350), (-5, 700, 900)):
        ring_t[k + 64] = t
        ring_cb[k + 64] = cb
    return ring_cb, ring_cr, ring_t


def test_two_model_split():
    models = m.derive_models(*split_rings(), 3, 3, 1, 1)
    two = models[m.TS2]
    assert two.thr == 400
    assert two.cb0 == (8, 4, 250)
    assert two.cb1 == (8, 3, 200)
    assert two.cr0 == (0, 10, 512)
    one = models[m.TS]
    assert one.cb0 == (4, 2, 175)
    assert one.cb1 == one.cb0
    assert one.thr == 1023
    low = m.predict(m.TS2, 0, None, None, flat(300, 16, 16), 3, 3, m.model_plane(two, 0))
    high = m.predict(m.TS2, 0, None, None, flat(650, 16, 16), 3, 3, m.model_plane(two, 0))
    assert low == flat(400, 8, 8)
    assert high == flat(850, 8, 8)


def test_template_without_its_side_gives_default_model():
    models = m.derive_models(*split_rings(), 3, 3, 0, 1)
    assert models[m.TS_L] == m.DEFAULT_MODEL
    assert models[m.TS2_L] == m.DEFAULT_MODEL
    assert models[m.TS_T] != m.DEFAULT_MODEL


def test_tie_goes_to_lower_number():
    assert m.best_two({3: 10, 2: 10, 5: 12}) == (2, 3)
    assert m.best_two({7: 4, 6: 9, 9: 9}) == (7, 6)


def flat_unit(mode_bits0, mode_bits1, luma_mode):
    config = m.Config(32, 64, 1024, mode_bits0, mode_bits1)
    block = m.Block(config)
    desc = m.Descriptor(1, 1, 0, 0, 0, 0, luma_mode, 0, 0, 0, 0, 1, 1)
    quadrant = (flat(300, 64, 64), flat(600, 32, 32), flat(600, 32, 32))
    return block.unit(desc, quadrant)


def test_flat_unit_ties_in_both_costs():
    outcome = flat_unit(0x33333333, 0x333, 5)
    assert set(outcome.candidates["j1"].values()) == {5644}
    assert (outcome.first, outcome.second, outcome.winner) == (0, 1, 0)
    assert {c.j2 for c in outcome.candidates["best"].values()} == {2112}
    assert outcome.dec == 0x00190C10


def test_duplicate_is_costed_under_lower_mode_bits():
    outcome = flat_unit(0x55354431, 0x665, 10)
    assert m.HOR not in outcome.candidates["j1"]
    assert outcome.dec >> 9 & 1 == 1
    outcome = flat_unit(0x55354435, 0x665, 10)
    assert m.DM not in outcome.candidates["j1"]
    assert m.HOR in outcome.candidates["j1"]


def test_missing_store_data_is_refused():
    top = [None] * 64
    left = [(500, 500, 500)] * 64
    m.rings(top, left, 8, 8, 3, 3, 1, 0, 0, 0)
    with pytest.raises(ValueError):
        m.rings(top, left, 8, 8, 3, 3, 1, 1, 0, 0)


def test_beat_packing_round_trip():
    rnd = random.Random(3)
    luma = [[rnd.randint(0, 1023) for _ in range(64)] for _ in range(64)]
    cb = [[rnd.randint(0, 1023) for _ in range(32)] for _ in range(32)]
    cr = [[rnd.randint(0, 1023) for _ in range(32)] for _ in range(32)]
    assert m.unpack_luma(m.pack_luma(luma)) == luma
    assert m.unpack_orig(m.pack_orig(cb, cr)) == (cb, cr)
    assert m.pack_luma(luma)[17] & 1023 == luma[2][4]
    assert m.pack_orig(cb, cr)[9] >> 40 & 1023 == cr[1][4]


def test_coverage_check_refuses_a_candidate_that_never_wins():
    stats = {"work8": dict(winner=Counter(range(11)), second_won=2, dm_angular=1)}
    gen_cases.check_coverage(stats)
    stats["work8"]["winner"][m.TS2_T] = 0
    with pytest.raises(SystemExit):
        gen_cases.check_coverage(stats)


def test_coverage_check_refuses_a_shape_workload_without_a_second_candidate_win():
    stats = {"work16x4": dict(winner=Counter(range(11)), second_won=1, dm_angular=1)}
    gen_cases.check_coverage(stats)
    stats["work16x4"]["second_won"] = 0
    with pytest.raises(SystemExit):
        gen_cases.check_coverage(stats)


def test_workload_tiling_follows_coding_order():
    assert gen_cases.fixed_partition((16, 4))[:5] == [(0, 0, 16, 4), (0, 4, 16, 4), (0, 8, 16, 4),
                                                       (0, 12, 16, 4), (16, 0, 16, 4)]
    assert gen_cases.fixed_partition((8, 16))[:3] == [(0, 0, 8, 16), (8, 0, 8, 16), (16, 0, 8, 16)]
    for shape in gen_cases.SHAPES:
        units = gen_cases.fixed_partition(shape)
        assert len(units) == 1024 // (shape[0] * shape[1])
        assert len({(x, y) for x, y, _, _ in units}) == len(units)


def test_coverage_check_refuses_an_unmet_hor_goal():
    stats = {"mixed": dict(winner=Counter(range(11)), large_then_small=1, hor_goals=2, hor_met=2)}
    gen_cases.check_coverage(stats)
    stats["mixed"]["hor_met"] = 1
    with pytest.raises(SystemExit):
        gen_cases.check_coverage(stats)


def test_ring_check_refuses_stores_that_differ_from_the_picture():
    desc = m.Descriptor(1, 1, 2, 2, 0, 0, 5, 1, 1, 0, 0, 0, 0)
    store = [(500, 510, 520)] * 64
    rings = m.rings(store, store, 8, 8, 3, 3, 1, 1, 0, 0)
    gen_cases.check_rings("test", desc, rings, rings)
    changed = list(store)
    changed[9] = (501, 510, 520)
    with pytest.raises(SystemExit):
        gen_cases.check_rings("test", desc, rings, m.rings(changed, store, 8, 8, 3, 3, 1, 1, 0, 0))


def test_committed_short_case_matches_the_generator(tmp_path):
    case, config, quadrants, words, records, dec, coef, rec = gen_cases.build("short")
    fresh = str(tmp_path / "fresh")
    gen_cases.write_case(fresh, "short", case, config, quadrants, words, dec, coef, rec)
    assert gen_cases.compare(fresh, os.path.join(gen_cases.CASE_DIRECTORY, "short")) == []
    edited = str(tmp_path / "edited")
    shutil.copytree(fresh, edited)
    with open(os.path.join(edited, "dec.hex"), "a") as f:
        f.write("00000000\n")
    assert gen_cases.compare(fresh, edited) == [os.path.join(edited, "dec.hex")]
