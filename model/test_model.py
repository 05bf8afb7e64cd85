import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

MODEL = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))
import ffbp_model as model
import gen_cases

CASES = MODEL.parent / "tests" / "cases"
NAMES = ["workload", "basic", "drift", "mirror", "refused", "badwindow", "stall",
         "partial1", "partial3", "geometry", "starved", "negative", "short",
         "stallheld", "ringedge", "holdorder"]
RANGE_TOP = (1 << model.RANGE_BITS) - 1
RADICAND_TOP = (1 << model.RADICAND_BITS) - 1


def rotate_exact(sample, angle):
    turn = angle / 65536 * 2 * math.pi
    i, q = sample
    return (i * math.cos(turn) - q * math.sin(turn),
            i * math.sin(turn) + q * math.cos(turn))


# rounding and saturation

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (2, 2, 0), (6, 2, 2), (10, 2, 2), (-2, 2, 0), (-6, 2, -2), (-10, 2, -2),
    (5, 2, 1), (7, 2, 2), (-7, 2, -2), (128, 8, 0), (384, 8, 2), (-128, 8, 0),
    (12345, 0, 12345),
])
def test_rne_table(value, shift, expected):
    assert model.rne(value, shift) == expected


def test_rne_matches_exact_rounding():
    rng = random.Random(1)
    for _ in range(20000):
        shift = rng.randint(1, 24)
        value = rng.randint(-(1 << 40), 1 << 40)
        assert model.rne(value, shift) == round(Fraction(value, 1 << shift))


def test_saturation_limits():
    assert model.sat_signed(40000, 16) == 32767
    assert model.sat_signed(-40000, 16) == -32768
    assert model.sat_signed(-32768, 16) == -32768
    assert model.sat_unsigned(-1, 22) == 0
    assert model.sat_unsigned(1 << 22, 22) == RANGE_TOP
    assert model.to_signed(0x7FFFFF, 23) == -1
    assert model.to_signed(0x3FFFFF, 23) == (1 << 22) - 1


# descriptor products

def test_offset_cosine_rounds_to_half_lsb():
    rng = random.Random(2)
    for _ in range(20000):
        offset = rng.randint(-(1 << 22), (1 << 22) - 1)
        cosine = rng.randint(-(1 << 16), 1 << 16)
        exact = Fraction(offset * cosine, 1 << 16)
        assert abs(model.offset_cosine(offset, cosine) - exact) <= Fraction(1, 2)


def test_offset_cosine_exact_at_unit_cosine():
    for offset in (-(1 << 22), -51200, -1, 0, 1, 522304, (1 << 22) - 1):
        assert model.offset_cosine(offset, 1 << 16) == offset
        assert model.offset_cosine(offset, -(1 << 16)) == model.sat_signed(-offset, 23)


def test_offset_cosine_saturates():
    assert model.offset_cosine(-(1 << 22), -(1 << 17)) == (1 << 22) - 1
    assert model.offset_cosine((1 << 22) - 1, -(1 << 17)) == -(1 << 22)


# range generator and square root

def test_radicand_is_exact_law_of_cosines():
    rng = random.Random(3)
    for _ in range(5000):
        r = rng.randint(0, RANGE_TOP)
        offset = rng.randint(-(1 << 20), 1 << 20)
        product = model.offset_cosine(offset, rng.randint(-(1 << 16), 1 << 16))
        total, negative = model.radicand(r, product, model.offset_square(offset))
        expected = (r + product) ** 2 + offset * offset - product * product
        assert not negative
        assert total == min(expected, RADICAND_TOP)


def test_radicand_never_negative_for_unit_cosines():
    rng = random.Random(4)
    for _ in range(5000):
        offset = rng.randint(-(1 << 22), (1 << 22) - 1)
        cosine = rng.choice([-(1 << 16), 1 << 16, rng.randint(-(1 << 16), 1 << 16)])
        product = model.offset_cosine(offset, cosine)
        assert abs(product) <= abs(offset)
        r = max(0, -product + rng.randint(-3, 3))
        assert not model.radicand(r, product, model.offset_square(offset))[1]


def test_radicand_negative_and_saturated():
    offset = 25600
    product = model.offset_cosine(offset, -(1 << 17))
    assert model.radicand(-product, product, model.offset_square(offset)) == (0, True)
    assert model.radicand(RANGE_TOP, RANGE_TOP, 1 << 40) == (RADICAND_TOP, False)


def test_isqrt_matches_library():
    rng = random.Random(5)
    values = list(range(2000)) + [rng.randrange(1 << 46) for _ in range(20000)]
    for value in values:
        assert model.isqrt(value) == math.isqrt(value)
    with pytest.raises(ValueError):
        model.isqrt(-1)


def test_square_root_within_half_lsb():
    rng = random.Random(6)
    values = [rng.randrange(1 << 44) for _ in range(20000)]
    values += [m * m + delta for m in (1, 255, 4096, 3000000) for delta in (-1, 0, 1)]
    values += [m * m + m for m in (1, 77, 123456, 4000000)]
    for value in values:
        root = model.square_root(value)
        if root == RANGE_TOP:
            continue
        low = 2 * root - 1
        assert low < 0 or low * low < 4 * value
        assert 4 * value < (2 * root + 1) ** 2


def test_square_root_saturates():
    assert model.square_root(0) == 0
    assert model.square_root(RADICAND_TOP) == RANGE_TOP
    assert (math.isqrt(RADICAND_TOP << 2) + 1) >> 1 == 1 << 22
    assert model.square_root((RANGE_TOP - 1) ** 2) == RANGE_TOP - 1


# interpolator

def test_interpolation_rounds_exactly():
    rng = random.Random(7)
    for _ in range(20000):
        first = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        second = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        fraction = rng.randrange(256)
        out = model.interpolate(first, second, fraction)
        for a, b, value in zip(first, second, out):
            assert value == round(a + Fraction(fraction * (b - a), 256))


def test_interpolation_extremes_stay_in_range():
    for a, b in ((-32768, 32767), (32767, -32768), (-32768, -32768), (32767, 32767)):
        for fraction in range(256):
            value = model.interpolate((a, a), (b, b), fraction)[0]
            assert min(a, b) <= value <= max(a, b)
    assert model.interpolate((-32768, 32767), (32767, -32768), 128) == (0, 0)
    assert model.interpolate((-32768, 32767), (32767, -32768), 255) == (32511, -32512)


# phase and rotator

def test_phase_wraps():
    assert model.phase(256, 0, 1 << 14) == 0x4000
    assert model.phase(0, 256, 1 << 14) == 0xC000
    assert model.phase(0, 256, 1 << 16) == 0
    assert model.phase(128, 0, 1) == 0
    assert model.phase(384, 0, 1) == 2


def test_rotator_constants():
    for step, constant in enumerate(model.ROT_ATAN):
        assert constant == round(math.atan(2.0 ** -step) / (2 * math.pi) * (1 << 20))
    gain = math.prod(math.sqrt(1 + 4.0 ** -step) for step in range(model.ROT_STEPS))
    assert model.ROT_GAIN == round((1 << 16) / gain)


def test_rotator_fold_covers_every_angle():
    for angle in range(0, 1 << 16, 7):
        i, q, residual = model.rotate_fold((1, 0), angle)
        assert -0x2000 <= residual < 0x2000


def test_rotator_within_two_lsb():
    rng = random.Random(8)
    checked = 0
    while checked < 20000:
        sample = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        angle = rng.randrange(1 << 16)
        exact = rotate_exact(sample, angle)
        if max(abs(x) for x in exact) > 32767:
            continue
        out = model.rotate(sample, angle)
        assert all(abs(a - b) <= 2.0 for a, b in zip(out, exact)), (sample, angle)
        checked += 1


def test_rotator_quarter_turns():
    for angle, expected in ((0, (1000, -2000)), (0x4000, (2000, 1000)),
                            (0x8000, (-1000, 2000)), (0xC000, (-2000, -1000))):
        out = model.rotate((1000, -2000), angle)
        assert all(abs(a - b) <= 2 for a, b in zip(out, expected))


def test_rotator_saturates():
    i, q = model.rotate((32767, 32767), 0x2000)
    assert abs(i) <= 2 and q == 32767
    i, q = model.rotate((-32768, -32768), 0x2000)
    assert abs(i) <= 2 and q == -32768
    i, q = model.rotate((-32768, 0), 0x8000)
    assert i == 32767 and abs(q) <= 2
    i, q = model.rotate((-32768, -32768), 0x6000)
    assert i == 32767 and abs(q) <= 2


# pair accumulator

def test_pair_sum_rounds_and_stays_in_range():
    assert model.pair_sum((32767, -32768), (32767, -32768)) == (32767, -32768)
    assert model.pair_sum((32767, -32768), (32766, -32767)) == (32766, -32768)
    assert model.pair_sum((1, -1), (2, 0)) == (2, 0)
    assert model.pair_sum((3, -3), (0, 0)) == (2, -2)
    rng = random.Random(9)
    for _ in range(10000):
        a, b = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        assert model.pair_sum((a, 0), (b, 0))[0] == round(Fraction(a + b, 2))


# stage check and window rules

def test_stage_check_boundaries():
    r0 = 300 << 8
    limit = gen_cases.largest_offset(r0)
    assert limit == 200 << 8
    stage = {"r0": r0, "d_a": -limit, "d_b": limit, "n": 256, "p": 272, "scale": 0}
    assert model.stage_errors(stage) == []
    assert model.stage_errors(dict(stage, d_a=-limit - 1)) == ["d_a drift over limit"]
    assert model.stage_errors(dict(stage, d_b=limit + 1)) == ["d_b drift over limit"]
    assert model.stage_errors(dict(stage, d_b=r0)) == ["d_b not below R0"]
    assert model.stage_errors(dict(stage, n=12)) == ["n not a nonzero multiple of 8"]
    assert model.stage_errors(dict(stage, p=0)) == ["p not a nonzero multiple of 8"]
    top = (1 << 22) - (8 << 8)
    assert model.stage_errors(dict(stage, r0=top - 1, n=8)) == []
    assert model.stage_errors(dict(stage, r0=top, n=8)) == ["R0 + N past the range format"]


def test_largest_offset_is_the_boundary():
    for r0 in (1, 256, 300 << 8, 76543, 16000 << 8):
        limit = gen_cases.largest_offset(r0)
        assert limit * limit <= 400 * 256 * (r0 - limit)
        assert (limit + 1) ** 2 > 400 * 256 * (r0 - limit - 1)


def test_window_error_edges():
    stage = {"r0": 1000 << 8, "d_a": -(50 << 8), "d_b": 40 << 8, "n": 8, "p": 64, "scale": 0}
    for first, error in ((0, False), (15, False), (16, True), (-1, True)):
        beam = gen_cases.make_beam(stage, 12345, 1, 5, 5)
        beam["window_b"] -= first - 5
        assert model.first_index(stage, beam, 1) == first
        assert model.window_error(stage, beam) == error


# beat order

def test_beat_order_example():
    text = ("A0.0 A1.0 A2.0 A3.0 B0.0 B1.0 B2.0 B3.0 A0.1 A1.1 A2.1 A3.1 B0.1 B1.1 "
            "B2.1 B3.1 A4.0 A5.0 B4.0 B5.0 A4.1 A5.1 B4.1 B5.1")
    expected = []
    for word in text.split():
        descriptor, beat = word[1:].split(".")
        expected.append((int(descriptor), "AB".index(word[0]), int(beat)))
    assert model.parent_beat_order(6, 4, 16) == expected


@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_beat_order_counts(lanes):
    for beams in range(1, 3 * lanes + 2):
        order = model.parent_beat_order(beams, lanes, 40)
        assert len(order) == beams * 2 * 5
        assert len(set(order)) == len(order)
        groups = [descriptor // lanes for descriptor, _, _ in order]
        assert groups == sorted(groups)


def test_run_stage_packing():
    stage = {"r0": 500 << 8, "d_a": -(20 << 8), "d_b": 20 << 8, "n": 8, "p": 16, "scale": 0}
    beam = gen_cases.make_beam(stage, 1 << 16, 7, 0, 0)
    beam["last"] = True
    window_a = [(j, -j) for j in range(16)]
    window_b = [(100 + j, 0) for j in range(16)]
    result = model.run_stage(stage, [beam], [(window_a, window_b)], 4)
    first_beat = result["parent_beats"][0]
    assert [model.unpack_sample(first_beat >> (32 * j)) for j in range(8)] == window_a[:8]
    assert len(result["parent_beats"]) == 4
    beats = result["child_beats"][0]
    assert [beat["last"] for beat in beats] == [False, True]
    assert all(beat["beam"] == 7 for beat in beats)


# case files

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.BANNER
    values = []
    for line in lines[1:]:
        assert len(line) == digits and line == line.lower(), (path, line)
        values.append(int(line, 16))
    return values


def load_case(name):
    directory = CASES / name
    (r0, n, p, d_a, d_b, scale, beam_count, lanes, expect, parent_count,
     child_count) = read_hex(directory / "stage.hex", 8)
    stage = {"r0": r0, "n": n, "p": p, "d_a": model.to_signed(d_a, model.OFFSET_BITS),
             "d_b": model.to_signed(d_b, model.OFFSET_BITS), "scale": scale}
    beams = []
    for word in read_hex(directory / "descriptors.hex", 16):
        assert word >> 63 == 0
        beams.append({"cosine": model.to_signed(word, model.COSINE_BITS),
                      "beam": (word >> 18) & 0xFFFF,
                      "window_a": (word >> 34) & 0x3FFF,
                      "window_b": (word >> 48) & 0x3FFF,
                      "last": bool(word >> 62 & 1)})
    parent = read_hex(directory / "parent.hex", 64)
    child = read_hex(directory / "child.hex", 37)
    assert len(beams) == beam_count
    assert len(parent) == parent_count
    assert len(child) == child_count

    windows = [([None] * p, [None] * p) for _ in beams]
    order = model.parent_beat_order(len(beams), lanes, p)
    assert len(order) == len(parent)
    for (descriptor, side, beat), word in zip(order, parent):
        for j in range(8):
            windows[descriptor][side][8 * beat + j] = model.unpack_sample(word >> (32 * j))
    return {"stage": stage, "beams": beams, "windows": windows, "lanes": lanes,
            "expect": expect, "parent": parent, "child": child}


@pytest.fixture(scope="module")
def cases():
    return {name: load_case(name) for name in NAMES}


def contributions(case):
    stage = case["stage"]
    for index, beam in enumerate(case["beams"]):
        for side in (0, 1):
            window = case["windows"][index][side]
            for k in range(stage["n"]):
                _, detail = model.contribution(stage, beam, side, k, window)
                yield beam, side, k, detail, window


def test_index_lists_every_case():
    lines = (CASES / "index.txt").read_text().splitlines()
    assert lines[0] == gen_cases.BANNER
    listed = [line.split()[0] for line in lines[1:]]
    assert listed == [name for name, _, _ in gen_cases.CASES]
    assert sorted(listed) == sorted(NAMES)
    directories = sorted(path.parent.name for path in CASES.glob("*/stage.hex"))
    assert directories == sorted(NAMES)


@pytest.mark.parametrize("name", NAMES)
def test_case_agrees_with_model(cases, name):
    case = cases[name]
    stage, beams, lanes, expect = case["stage"], case["beams"], case["lanes"], case["expect"]
    assert [beam["last"] for beam in beams] == [False] * (len(beams) - 1) + [True]
    assert len({beam["beam"] for beam in beams}) == len(beams)
    assert expect & ~0x3C == 0

    refused = bool(model.stage_errors(stage))
    assert refused == bool(expect & gen_cases.CONFIG_ERROR)
    if refused:
        assert expect == gen_cases.CONFIG_ERROR and case["child"] == []
        return

    result = model.run_stage(stage, beams, case["windows"], lanes)
    assert result["parent_beats"] == case["parent"]
    assert result["status"]["window_error"] == bool(expect & gen_cases.WINDOW_ERROR)
    assert result["status"]["negative"] == bool(expect & gen_cases.NEGATIVE_RADICAND)

    completes = gen_cases.ring_check(stage, beams, lanes)
    assert completes == (not expect & gen_cases.STALL_ERROR)
    if completes:
        expected = [gen_cases.pack_child(beat) for beam in result["child_beats"] for beat in beam]
        assert case["child"] == expected
    else:
        assert case["child"] == []


@pytest.mark.parametrize("name", NAMES)
def test_case_follows_window_rules(cases, name):
    case = cases[name]
    stage = case["stage"]
    if name not in ("geometry", "stall", "stallheld", "ringedge"):
        for beam in case["beams"]:
            assert gen_cases.reads_needed(stage, beam) <= stage["p"]
    if name not in ("badwindow", "stall", "stallheld", "refused"):
        for beam in case["beams"]:
            assert not model.window_error(stage, beam)


def test_group_shapes(cases):
    lanes = cases["basic"]["lanes"]
    assert len(cases["workload"]["beams"]) == 4 * lanes
    assert cases["workload"]["stage"]["n"] == 256
    assert len(cases["basic"]["beams"]) == 2 * lanes
    assert len(cases["partial1"]["beams"]) == 2 * lanes + 1
    assert len(cases["partial3"]["beams"]) == 3 * lanes - 1
    for name in ("partial1", "partial3"):
        stage = cases[name]["stage"]
        span = max(gen_cases.reads_needed(stage, beam) for beam in cases[name]["beams"])
        assert stage["p"] >= 4 * span


def test_drift_and_refused(cases):
    drift, refused = cases["drift"]["stage"], cases["refused"]["stage"]
    limit = gen_cases.largest_offset(drift["r0"])
    assert (drift["d_a"], drift["d_b"]) == (-limit, limit)
    cosines = {beam["cosine"] for beam in cases["drift"]["beams"]}
    assert {1 << 16, -(1 << 16)} <= cosines
    assert max(gen_cases.drift(drift, beam["cosine"], side)
               for beam in cases["drift"]["beams"] for side in (0, 1)) > 30
    assert refused == dict(drift, d_a=drift["d_a"] - 1)
    assert model.stage_errors(refused) == ["d_a drift over limit"]


@pytest.mark.parametrize("name", ["stall", "stallheld"])
def test_stall_case_needs_sample_beyond_ring(cases, name):
    case = cases[name]
    stage = case["stage"]
    firsts = [model.first_index(stage, beam, side)
              for beam in case["beams"] for side in (0, 1)]
    assert max(firsts) >= gen_cases.RING_SAMPLES
    assert max(firsts) + 1 < stage["p"]


def test_stallheld_queues_a_descriptor(cases):
    lanes = cases["stallheld"]["lanes"]
    assert len(cases["stallheld"]["beams"]) > 2 * lanes


def test_ring_edge_case(cases):
    case = cases["ringedge"]
    stage, lanes = case["stage"], case["lanes"]
    assert stage["n"] == stage["p"] == 1024
    for index, beam in enumerate(case["beams"]):
        assert gen_cases.follows_child(stage, beam)
        first = 15 if index < lanes else 0
        assert [model.first_index(stage, beam, side) for side in (0, 1)] == [first, first]
    samples = [sample for pair in case["windows"] for window in pair for sample in window]
    assert len(set(samples)) == len(samples)


def test_hold_order_case(cases):
    case = cases["holdorder"]
    for beam in case["beams"]:
        assert [model.first_index(case["stage"], beam, side) for side in (0, 1)] == [7, 0]


def test_geometry_reaches_extremes(cases):
    case = cases["geometry"]
    stage = case["stage"]
    cosines = {beam["cosine"] for beam in case["beams"]}
    assert {1 << 16, -(1 << 16)} <= cosines

    hits = set()
    for beam, side, k, detail, window in contributions(case):
        index, value = detail["index"], detail["value"]
        if detail["radicand"] == RADICAND_TOP:
            hits.add("radicand")
        if detail["parent_range"] == RANGE_TOP:
            hits.add("root")
        if not model.in_window(index, stage["p"]):
            if index >= stage["p"] - 1:
                hits.add("far end")
            continue
        first, second = window[index], window[index + 1]
        if any({first[part], second[part]} == {-32768, 32767} for part in (0, 1)):
            hits.add("interpolation extremes")
            if detail["fraction"] == 128:
                hits.add("interpolation tie")
        exact = rotate_exact(value, detail["phase"])
        if max(abs(x) for x in exact) > 32768:
            assert max(abs(x) for x in detail["rotated"]) >= 32767
            hits.add("rotator")
            if detail["phase"] % 0x4000 == 0x2000:
                hits.add("rotator at 45 degrees")
    assert hits == {"radicand", "root", "far end", "interpolation extremes",
                    "interpolation tie", "rotator", "rotator at 45 degrees"}


def test_negative_case(cases):
    case = cases["negative"]
    negatives = [detail for _, _, _, detail, _ in contributions(case) if detail["negative"]]
    assert negatives and all(detail["parent_range"] == 0 for detail in negatives)
    assert not model.stage_errors(case["stage"])


def test_generator_reproduces_committed_cases(tmp_path, cases):
    lanes = cases["basic"]["lanes"]
    gen_cases.main(["--lanes", str(lanes), "--out", str(tmp_path), "--quiet"])
    committed = [CASES / "index.txt"] + sorted(
        path for name in NAMES for path in (CASES / name).iterdir())
    for path in committed:
        if path.is_file():
            generated = tmp_path / path.relative_to(CASES)
            assert generated.read_bytes() == path.read_bytes(), path


@pytest.mark.parametrize("lanes", [3, 5])
def test_generator_other_lane_counts(tmp_path, lanes):
    gen_cases.main(["--lanes", str(lanes), "--out", str(tmp_path), "--quiet"])
    stage = read_hex(tmp_path / "partial3" / "stage.hex", 8)
    assert stage[6:8] == [3 * lanes - 1, lanes]
