#!/usr/bin/env python3
import functools
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bmr_model as model  # noqa: E402
import gen_cases  # noqa: E402

CORDIC_GAIN = 1.6468


random_pixel = gen_cases.random_pixel


def random_line(rng):
    return [random_pixel(rng) for _ in range(model.PIXELS)]


def bin_distance(a, b):
    return abs((a - b + 128) % 256 - 128)


def synthetic_pair(seed, displacement, phase_bin, sigma=3.0):
    rng = random.Random(seed)
    scene = gen_cases.reflector_scene(rng)
    return gen_cases.displaced_pair(scene, sigma, displacement, gen_cases.bin_centre(phase_bin))


# tables

def test_angle_table():
    for i, angle in enumerate(model.ANGLES):
        assert angle == round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)), i
    assert len(model.ANGLES) == 14


def test_cosine_table():
    assert model.COS_TABLE[0] == 32766 and model.COS_TABLE[63] == 402
    for phase_bin in range(256):
        c, s = model.rotation_coefficients(phase_bin)
        phi = (2 * phase_bin + 1) * math.pi / 256
        assert abs(c - 32768 * math.cos(phi)) <= 0.5, phase_bin
        assert abs(s - 32768 * math.sin(phi)) <= 0.5, phase_bin


# shift and phase recovery

RECOVERY_CASES = [
    (1, 0.0, 3), (2, 3.0, 40), (3, -5.0, 100), (4, 0.5, 160), (5, -0.5, 220),
    (6, 2.25, 17), (7, -3.75, 77), (8, 6.125, 140), (9, -9.875, 200), (10, 9.4, 250),
    (11, -10.6, 64), (12, 1.0 / 64, 127),
]


def test_shift_and_phase_recovery():
    for seed, displacement, phase_bin in RECOVERY_CASES:
        cur, ref = synthetic_pair(seed, displacement, phase_bin)
        result = model.pair(cur, ref, 0, 511, model.MODE_FULL)
        error = result.shift - 64 * displacement
        assert abs(error) <= 8, (displacement, result.shift)
        assert bin_distance(result.peak_bin, phase_bin) <= 1, (phase_bin, result.peak_bin)
        assert not result.peak.edge and not result.peak.no_peak


def test_full_mode_aligns_pair():
    for seed, displacement, phase_bin in RECOVERY_CASES[:6]:
        cur, ref = synthetic_pair(seed, displacement, phase_bin)
        result = model.pair(cur, ref, 0, 511, model.MODE_FULL)
        residual = energy = 0
        for (ci, cq), (ri, rq) in zip(result.cur_rotated, result.ref_shifted):
            residual += (ci - ri) ** 2 + (cq - rq) ** 2
            energy += ri * ri + rq * rq
        assert residual < 0.01 * energy, (seed, residual / energy)


def test_edge_lags():
    for seed, displacement, lag in ((21, -12.0, -12), (22, 11.0, 11), (23, -14.0, -12), (24, 13.5, 11)):
        cur, ref = synthetic_pair(seed, displacement, 30, sigma=2.0)
        result = model.pair(cur, ref, 0, 511, model.MODE_FULL)
        assert result.peak.edge and not result.peak.no_peak, displacement
        assert result.shift == 64 * lag, (displacement, result.shift)
        assert (result.record >> 22) & 1 == 1


def test_interior_lags_not_edge():
    for seed, displacement in ((25, -11.0), (26, 10.0)):
        cur, ref = synthetic_pair(seed, displacement, 30, sigma=2.0)
        result = model.pair(cur, ref, 0, 511, model.MODE_FULL)
        assert not result.peak.edge
        assert abs(result.shift - 64 * displacement) <= 8


def test_zero_input_no_peak():
    rng = random.Random(30)
    line = random_line(rng)
    zero = [(0, 0)] * model.PIXELS
    for cur, ref, first, last in ((zero, line, 0, 511), (line, zero, 0, 511),
                                  (zero, zero, 0, 511), (line, line, 300, 100)):
        for mode in range(4):
            result = model.pair(cur, ref, first, last, mode)
            assert result.peak.no_peak and not result.peak.edge
            assert result.shift == 0 and result.peak_bin == 0
            assert result.ref_shifted == ref
            assert result.record == model.record(0, 0, mode, False, True)


# identities

def test_interpolate_identity():
    rng = random.Random(40)
    ref = random_line(rng)
    ref[0] = (-32768, -32768)
    ref[1] = (32767, 32767)
    assert model.interpolate(ref, 0) == ref


def test_interpolate_whole_pixels():
    rng = random.Random(41)
    ref = random_line(rng)
    zero = (0, 0)
    assert model.interpolate(ref, 64) == ref[1:] + [zero]
    assert model.interpolate(ref, -128) == [zero, zero] + ref[:-2]
    assert model.interpolate(ref, -768) == [zero] * 12 + ref[:-12]


def test_interpolate_half_pixel():
    ref = [(0, 0)] * model.PIXELS
    ref[10] = (-32768, 32767)
    ref[11] = (32767, -32768)
    out = model.interpolate(ref, 32)
    assert out[10] == ((-32768 * 32 + 32767 * 32 + 32) >> 6, (32767 * 32 - 32768 * 32 + 32) >> 6)
    assert out[10] == (0, 0) and out[9] == (-16384, 16384) and out[11] == (16384, -16384)


def test_rotation_disabled_returns_current():
    rng = random.Random(42)
    cur = random_line(rng)
    for phase_bin in (0, 63, 64, 127, 128, 200, 255):
        assert model.rotate(cur, phase_bin, enable=False) == cur
    ref = random_line(rng)
    for mode in (model.MODE_BYPASS, model.MODE_SHIFT):
        result = model.pair(cur, ref, 0, 511, mode)
        assert [b >> 32 for b in result.beats] == [model.pixel_to_word(p) for p in cur]


def test_modes():
    cur, ref = synthetic_pair(43, 2.5, 90)
    results = [model.pair(cur, ref, 0, 511, mode) for mode in range(4)]
    shift = results[0].shift
    for mode, result in enumerate(results):
        assert result.shift == shift and result.peak_bin >= 0
        assert (result.record >> 20) & 3 == mode
        assert result.applied_shift == (shift if mode & 1 else 0)
        expected_ref = model.interpolate(ref, result.applied_shift)
        assert result.ref_shifted == expected_ref
        expected_cur = model.rotate(cur, result.peak_bin, bool(mode & 2))
        assert result.cur_rotated == expected_cur
    assert results[3].peak_bin == results[1].peak_bin
    assert results[2].peak_bin == results[0].peak_bin


# peak pick

def test_magnitude_estimate():
    assert model.lag_magnitude(-8, 3) == 8
    assert model.lag_magnitude(4, -12) == 13
    assert model.lag_magnitude(-(1 << 32), -(1 << 32)) == (1 << 32) + (1 << 30)


def sums_from(magnitudes):
    return [(m, 0) for m in magnitudes]


def test_parabola_fit():
    magnitudes = [0] * model.LAGS
    magnitudes[12 - 1], magnitudes[12], magnitudes[12 + 1] = 50, 100, 90
    peak = model.peak_pick(sums_from(magnitudes))
    assert (peak.lag, peak.num, peak.den, peak.shift) == (0, 40, 60, 21)
    peak = model.peak_pick(sums_from(magnitudes[::-1]))
    assert (peak.lag, peak.shift) == (-1, -64 - 21)
    magnitudes[12 + 1] = 100
    peak = model.peak_pick(sums_from(magnitudes))
    assert (peak.lag, peak.shift) == (0, 32)


def test_peak_ties_lowest_lag():
    magnitudes = [5] * model.LAGS
    magnitudes[3] = magnitudes[9] = 70
    peak = model.peak_pick(sums_from(magnitudes))
    assert peak.lag == model.LAG_MIN + 3
    magnitudes = [9] * model.LAGS
    peak = model.peak_pick(sums_from(magnitudes))
    assert peak.lag == model.LAG_MIN and peak.edge and peak.shift == -768


def test_peak_bin_ties_lowest():
    even = [0] * 256
    odd = [0] * 256
    even[200] = 7
    odd[200] = 3
    even[90] = 10
    assert model.peak_bin(even, odd) == 90
    assert model.peak_bin([0] * 256, [0] * 256) == 0


# cordic

def test_cordic_angle_and_gain():
    rng = random.Random(50)
    for _ in range(3000):
        x0, y0 = model.conjugate_product(random_pixel(rng), random_pixel(rng))
        if x0 == 0 and y0 == 0:
            continue
        phase_bin, mag = model.cordic(x0, y0)
        reference = int(math.floor(math.atan2(y0, x0) % (2 * math.pi) / (2 * math.pi) * 256)) % 256
        assert bin_distance(phase_bin, reference) <= 1, (x0, y0, phase_bin, reference)
        x = model.cordic_stages(x0, y0)[-1][0]
        radius = math.hypot(x0, y0)
        assert abs(x - CORDIC_GAIN * radius) <= 2e-4 * radius + 16, (x0, y0, x)
        assert mag == x >> 1


def test_cordic_zero():
    assert model.cordic(0, 0) == (sum(model.ANGLES) >> 8, 0)


def full_scale_products():
    corners = (-2048, 2047)
    products = set()
    for ci in corners:
        for cq in corners:
            for ri in corners:
                for rq in corners:
                    products.add((ci * ri + cq * rq, cq * ri - ci * rq))
    radius = 1 << 23
    for step in range(8192):
        angle = 2 * math.pi * step / 8192
        products.add((round(radius * math.cos(angle)), round(radius * math.sin(angle))))
    return products


def test_cordic_width_full_scale():
    # 27-bit x and y, and the 23-bit magnitude never reaches its clamp
    largest = 0
    for x0, y0 in full_scale_products():
        model.check_signed(x0, model.PRODUCT_WIDTH, "x0")
        model.check_signed(y0, model.PRODUCT_WIDTH, "y0")
        for x, y, _ in model.cordic_stages(x0, y0):
            largest = max(largest, abs(x), abs(y))
        assert model.cordic_stages(x0, y0)[-1][0] >> 1 < model.MAG_MAX
    assert largest < 1 << (model.CORDIC_WIDTH - 1)
    assert largest < 1 << 24


def test_product_width_full_scale():
    assert model.conjugate_product((-32768, -32768), (-32768, -32768)) == (1 << 23, 0)
    assert model.conjugate_product((-32768, 32767), (-32768, -32768))[1] == -2048 * 4095


# accumulators and histogram

def test_accumulator_full_scale():
    line = [(-32768, -32768)] * model.PIXELS
    sums = model.correlate(line, line, 0, 511)
    assert sums[12] == (1 << 32, 0)
    assert all(abs(re) < 1 << (model.ACC_WIDTH - 1) and abs(im) < 1 << (model.ACC_WIDTH - 1)
               for re, im in sums)
    line = [(32767, -32768)] * model.PIXELS
    other = [(-32768, 32767)] * model.PIXELS
    for re, im in model.correlate(line, other, 0, 511):
        model.check_signed(re, model.ACC_WIDTH, "re")
        model.check_signed(im, model.ACC_WIDTH, "im")


def test_histogram_full_scale():
    line = [(-32768, -32768)] * model.PIXELS
    result = model.pair(line, line, 0, 511, model.MODE_FULL)
    total = result.even[result.peak_bin] + result.odd[result.peak_bin]
    assert max(result.even) < 1 << 32 and max(result.odd) < 1 << 32
    assert (1 << 31) < total < (1 << 32)
    assert total <= 512 * model.MAG_MAX


def test_histogram_tie_across_half_turn():
    cur = [((12000, 4992), (-12000, -4992))[(n >> 1) & 1] for n in range(model.PIXELS)]
    ref = [(16000, 0)] * model.PIXELS
    result = model.pair(cur, ref, 0, 511, model.MODE_PHASE)
    totals = [e + o for e, o in zip(result.even, result.odd)]
    low = result.peak_bin
    assert low < 128 and totals[low] == totals[low + 128] == max(totals)


def test_range_checks_raise():
    for call in (lambda: model.check_signed(1 << 26, 27, "x"),
                 lambda: model.check_signed(-(1 << 26) - 1, 27, "x"),
                 lambda: model.check_unsigned(1 << 32, 32, "bin"),
                 lambda: model.window(512, 0)):
        try:
            call()
        except OverflowError:
            continue
        raise AssertionError("range check did not raise")


# rotation and output

def test_rotation_saturation():
    c, s = model.rotation_coefficients(31)
    pixel = model.rotate_pixel((-32768, -32768), c, s)
    assert pixel[0] == -32768 and -2000 < pixel[1] < 2000
    c, s = model.rotation_coefficients(32 + 128)
    assert model.rotate_pixel((-32768, -32768), c, s)[0] == 32767
    assert model.rotate_pixel((32767, -32768), *model.rotation_coefficients(31))[1] == -32768


def test_rotation_rounding():
    c, s = model.rotation_coefficients(0)
    assert (c, s) == (32766, 402)
    assert model.rotate_pixel((1000, 0), c, s) == ((1000 * 32766 + 16384) >> 15,
                                                  (-1000 * 402 + 16384) >> 15)
    assert model.rotate_pixel((1000, 0), c, s) == (1000, -12)


def test_packing_and_record():
    rng = random.Random(60)
    line = random_line(rng)
    beats = model.pixels_to_beats(line)
    assert len(beats) == model.BEATS
    assert beats[3] & 0xFFFF == line[6][0] & 0xFFFF
    assert (beats[3] >> 48) & 0xFFFF == line[7][1] & 0xFFFF
    assert model.pixels_from_beats(beats) == line
    assert model.record(-1, 255, 3, True, True) == 0x00FFFFFF
    assert model.record(-768, 7, 2, True, False) == 0x00607D00
    assert model.record(5, 0, 0, False, False, framing=1, sequence=127) == 0xFF000005
    assert model.settings_word(3, 500, 2) == 0x2_01F4_0003
    out = model.output_beats([(1, -2)], [(-3, 4)])
    assert out == [0xFFFE0001_0004FFFD]


# vector file

@functools.cache
def generated():
    cases = gen_cases.build_cases()
    return cases, [model.pair(c.cur, c.ref, c.first, c.last, c.mode) for c in cases]


def test_vectors_current():
    cases, results = generated()
    expected = "\n".join(gen_cases.vector_lines(cases, results)) + "\n"
    with open(gen_cases.VECTORS) as handle:
        text = handle.read()
    assert text == expected, "vectors.hex differs from model/gen_cases.py output"

    lines = text.splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    words = [int(line, 16) for line in lines if not line.startswith("//")]
    assert all(len(line) == 16 for line in lines if not line.startswith("//"))
    assert words[0] == len(cases)
    assert len(words) == 1 + len(cases) * gen_cases.WORDS_PER_PAIR
    for index, case in enumerate(cases):
        base = 1 + index * gen_cases.WORDS_PER_PAIR
        assert model.pixels_from_beats(words[base:base + 256]) == case.cur
        assert model.pixels_from_beats(words[base + 256:base + 512]) == case.ref
        settings = words[base + 512]
        assert (settings & 0x1FF, (settings >> 16) & 0x1FF, settings >> 32) == \
            (case.first, case.last, case.mode)
        assert words[base + 1025] >> 24 == 0


def test_vectors_cover_contract():
    cases, results = generated()
    assert {c.mode for c in cases} == {0, 1, 2, 3}
    assert {r.shift for r in results if r.peak.edge} == {-768, 704}
    assert any(r.peak.no_peak for r in results)
    assert any(not r.peak.edge and r.peak.num == 0 and r.shift % 64 == 0 and r.shift for r in results)
    assert any(r.shift % 64 and r.peak.num > 0 for r in results)
    assert any(r.shift % 64 and r.peak.num < 0 for r in results)
    rotated = [r for c, r in zip(cases, results) if c.mode & 2]
    assert {r.peak_bin >> 6 for r in rotated} == {0, 1, 2, 3}
    saturated = {r.peak_bin >> 6 for r in rotated
                 if any(v in (-32768, 32767) for p in r.cur_rotated for v in p)}
    assert saturated == {0, 1, 2, 3}
    windows = {(c.first, c.last) for c in cases}
    assert {(0, 511), (511, 511)} <= windows
    assert any(f == l and f != 511 for f, l in windows) and any(f > l for f, l in windows)
    assert any(r.even[r.peak_bin] + r.odd[r.peak_bin] > 1 << 31 for r in results)
    assert any(not r.peak.edge and r.peak.magnitudes.count(max(r.peak.magnitudes)) > 1
               for r in results)
    entries = set()
    for r in rotated:
        entries |= {r.peak_bin % 64, 63 - r.peak_bin % 64}
    assert entries == set(range(64)), sorted(set(range(64)) - entries)


def test_vectors_catch_angle_errors():
    # z is always odd, so a one-unit error is seen only when it carries a
    # product that ends at 255 modulo 256 into the next bin
    caught = set()
    cases, results = generated()
    for case, result in zip(cases, results):
        products = {model.conjugate_product(case.cur[n], result.ref_shifted[n])
                    for n in model.window(case.first, case.last)}
        if len(products) != 1:
            continue
        x0, y0 = products.pop()
        stages = model.cordic_stages(x0, y0)
        if stages[-1][2] % 256 != 255:
            continue
        caught.add(("fold" if x0 < 0 else "start", 1))
        for i, (_, y, _) in enumerate(stages[:-1]):
            caught.add((i, 1 if y >= 0 else -1))
    expected = {(i, e) for i in range(model.CORDIC_ITERATIONS) for e in (1, -1)}
    assert caught == expected | {("fold", 1), ("start", 1)}, sorted(expected - caught)


def test_vectors_catch_cosine_errors():
    cases, results = generated()
    for entry in range(64):
        for error in (1, -1):
            table = list(model.COS_TABLE)
            table[entry] += error
            seen = False
            for case, result in zip(cases, results):
                if not case.mode & 2 or entry not in (result.peak_bin % 64, 63 - result.peak_bin % 64):
                    continue
                saved = model.COS_TABLE
                model.COS_TABLE = tuple(table)
                try:
                    seen = model.rotate(case.cur, result.peak_bin) != result.cur_rotated
                finally:
                    model.COS_TABLE = saved
                if seen:
                    break
            assert seen, (entry, error)


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
