#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bmr_model as model  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = os.path.join(REPO, "tests", "cases", "vectors.hex")
WORDS_PER_PAIR = 2 * model.BEATS + 1 + model.PIXELS + 1

FULL_POS = 32767
FULL_NEG = -32768


# signal generation

# A scene is a list of scatterers (position, complex amplitude). Positions
# run past both ends of the A-line so that a displaced copy has no empty edge.

def tissue_scene(rng, reflectors=4, density=2.0):
    # speckle decaying below a surface, a few strong reflectors, a weak floor
    surface = rng.uniform(40, 140)
    scene = []
    for _ in range(int(density * 580)):
        z = rng.uniform(-30, 550)
        envelope = 0.04
        if z > surface:
            envelope += math.exp(-(z - surface) / rng.uniform(150, 250))
        scene.append((z, envelope * complex(rng.gauss(0, 1), rng.gauss(0, 1))))
    for _ in range(reflectors):
        z = rng.uniform(surface, 500)
        scene.append((z, rng.uniform(3, 8) * cmath.exp(2j * math.pi * rng.random())))
    return scene


def reflector_scene(rng, count=8, spacing=40):
    # reflectors at least 30 pixels apart, so cross terms miss every lag
    positions = [30 + spacing * j + rng.uniform(0, spacing - 30) for j in range(count)]
    return [(z, rng.uniform(0.5, 1.0) * cmath.exp(2j * math.pi * rng.random()))
            for z in positions]


def render(scene, sigma, offset=0.0, phase=0.0):
    line = [0j] * model.PIXELS
    reach = int(math.ceil(4 * sigma))
    rotation = cmath.exp(1j * phase)
    for z, amplitude in scene:
        centre = z + offset
        for n in range(max(0, int(centre) - reach), min(model.PIXELS, int(centre) + reach + 1)):
            line[n] += amplitude * rotation * math.exp(-((n - centre) ** 2) / (2 * sigma * sigma))
    return line


def quantize(line, scale):
    return [(model.sat16(round(v.real * scale)), model.sat16(round(v.imag * scale))) for v in line]


def displaced_pair(scene, sigma, displacement, phase, peak=24000):
    # ref[m] = cur[m - displacement] exp(-j phase): the correlation peaks at
    # lag displacement and the conjugate product has the given phase
    cur = render(scene, sigma)
    ref = render(scene, sigma, displacement, -phase)
    scale = peak / max(max(abs(v.real), abs(v.imag)) for v in cur)
    return quantize(cur, scale), quantize(ref, scale)


def random_pixel(rng):
    return (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))


def bin_centre(phase_bin):
    return (2 * phase_bin + 1) * math.pi / 256


# case list

@dataclass
class Case:
    name: str
    cur: list
    ref: list
    first: int = 0
    last: int = 511
    mode: int = model.MODE_FULL
    displacement: float = None
    phase_bin: int = None


def oct_case(name, seed, displacement, phase_bin, mode=model.MODE_FULL, first=0, last=511, sigma=2.0):
    rng = random.Random(seed)
    cur, ref = displaced_pair(tissue_scene(rng), sigma, displacement, bin_centre(phase_bin))
    return Case(name, cur, ref, first, last, mode, displacement, phase_bin)


def constant_line(pixel):
    return [pixel] * model.PIXELS


def rotated_copy(line, phase, gain=1.0):
    rotation = gain * cmath.exp(-1j * phase)
    return quantize([complex(i, q) * rotation for i, q in line], 1.0)


def impulse_case(name, seed, lags, phase_bin):
    # single-pixel reflectors 40 apart, so that cross terms miss every lag
    rng = random.Random(seed)
    cur = constant_line((0, 0))
    ref = constant_line((0, 0))
    for position in range(30, 480, 40):
        cur[position] = (rng.randrange(-20000, 20000), rng.randrange(-20000, 20000))
        for lag in lags:
            ref[position + lag] = rotated_copy([cur[position]], bin_centre(phase_bin))[0]
    return Case(name, cur, ref, displacement=float(lags[0]), phase_bin=phase_bin)


def saturation_case(name, seed, phase_bin, mode):
    # full-scale diagonal pixels leave the 16-bit range at almost every angle
    rng = random.Random(seed)
    diagonals = [(FULL_POS, FULL_POS), (FULL_NEG, FULL_POS), (FULL_NEG, FULL_NEG), (FULL_POS, FULL_NEG)]
    cur = [rng.choice(diagonals) if n % 4 else random_pixel(rng) for n in range(model.PIXELS)]
    ref = rotated_copy(cur, bin_centre(phase_bin), 0.7)
    return Case(name, cur, ref, mode=mode, phase_bin=phase_bin)


def rotation_case(seed, phase_bin, mode):
    rng = random.Random(seed)
    cur = [random_pixel(rng) for _ in range(model.PIXELS)]
    ref = rotated_copy(cur, bin_centre(phase_bin), 0.7)
    return Case(f"rotation by bin {phase_bin}", cur, ref, mode=mode, phase_bin=phase_bin)


def build_cases():
    cases = []

    # OCT-like pairs
    cases.append(oct_case("oct integer shift", 101, 3.0, 2))
    cases.append(oct_case("oct fractional shift", 102, 2.25, 67))
    cases.append(oct_case("oct negative fractional shift", 103, -4.625, 132))
    cases.append(oct_case("oct large fractional shift", 104, 7.8, 197))
    cases.append(oct_case("oct shift only", 105, 1.4, 53, model.MODE_SHIFT))
    cases.append(oct_case("oct phase only", 106, -0.3, 185, model.MODE_PHASE))
    cases.append(oct_case("oct bypass", 107, 5.7, 113, model.MODE_BYPASS))

    # lags
    cases.append(oct_case("peak at lag -12", 108, -12.0, 7))
    cases.append(oct_case("peak at lag +11", 109, 11.0, 247))
    cases.append(impulse_case("interior integer peak", 110, (-7,), 73))
    cases.append(impulse_case("equal peaks at lags -3 and +5", 111, (-3, 5), 107))

    # zero inputs
    oct_cur, oct_ref = displaced_pair(tissue_scene(random.Random(112)), 2.0, 2.5, 1.0)
    cases.append(Case("zero current", constant_line((0, 0)), oct_ref))
    cases.append(Case("zero reference", oct_cur, constant_line((0, 0)), mode=model.MODE_SHIFT))

    # full-scale pixels
    cases.append(Case("full scale negative", constant_line((FULL_NEG, FULL_NEG)),
                      constant_line((FULL_NEG, FULL_NEG))))
    cases.append(Case("full scale positive", constant_line((FULL_POS, FULL_POS)),
                      constant_line((FULL_POS, FULL_POS)), mode=model.MODE_PHASE))
    cur, ref = displaced_pair(tissue_scene(random.Random(113)), 2.0, -3.4, bin_centre(138), peak=8 * 24000)
    cases.append(Case("clipped oct, mixed full scale", cur, ref, displacement=-3.4, phase_bin=138))
    cases.append(saturation_case("saturation, quadrant 0", 114, 11, model.MODE_FULL))
    cases.append(saturation_case("saturation, quadrant 1", 115, 115, model.MODE_PHASE))
    cases.append(saturation_case("saturation, quadrant 2", 116, 141, model.MODE_FULL))
    cases.append(saturation_case("saturation, quadrant 3", 117, 241, model.MODE_PHASE))

    # windows
    cases.append(oct_case("window of one pixel", 118, 1.5, 79, first=200, last=200))
    cases.append(oct_case("empty window", 119, 3.5, 60, first=300, last=100))
    cases.append(oct_case("window at pixel 511", 120, -2.75, 210, first=511, last=511))
    cases.append(oct_case("narrow window", 121, 2.5, 211, first=240, last=271))

    # histogram hazards: a bank that hits one bin every cycle. Each product
    # ends its cordic one unit below a bin edge, and between them the three
    # take both directions at every iteration, so an angle table entry that
    # is one unit off moves some pair's peak bin.
    for ci, cq in ((-38, -1555), (1554, 1275), (-43, 1780)):
        cases.append(Case(f"every pixel in one bin, product {1000 * ci} {1000 * cq}",
                          constant_line((16 * ci, 16 * cq)), constant_line((16000, 0))))

    # products p and -p alternating in each bank, so two bins tie exactly
    pattern = [(12000, 4992), (-12000, -4992)]
    cur = [pattern[(n >> 1) & 1] for n in range(model.PIXELS)]
    cases.append(Case("two bins alternating, tied", cur, constant_line((16000, 0)),
                      mode=model.MODE_PHASE))

    # three bins two apart, each bank returning to a bin every third cycle
    spokes = []
    for phase_bin, amplitude in ((145, 20000), (147, 18000), (149, 16000)):
        angle = bin_centre(phase_bin)
        spokes.append((16 * round(amplitude * math.cos(angle) / 16),
                       16 * round(amplitude * math.sin(angle) / 16)))
    cur = [spokes[(n >> 1) % 3] for n in range(model.PIXELS)]
    cases.append(Case("bins two apart", cur, constant_line((16000, 0))))

    # near full-scale products where only the sum of both banks finds the peak
    rng = random.Random(122)
    even = [(FULL_NEG, FULL_NEG)] * 154 + [(FULL_POS, FULL_POS)] * 102
    odd = [(FULL_NEG, FULL_POS)] * 154 + [(FULL_POS, FULL_POS)] * 102
    rng.shuffle(even)
    rng.shuffle(odd)
    cur = [(even if n % 2 == 0 else odd)[n >> 1] for n in range(model.PIXELS)]
    cases.append(Case("peak only in the bank sum", cur, constant_line((FULL_NEG, FULL_NEG))))

    # fewer full-scale products against more moderate ones: the peak follows
    # the halved and clamped magnitude, not the pixel count
    rng = random.Random(123)
    cur = [(FULL_NEG, FULL_NEG)] * 200 + [(18992, -18992)] * 312
    rng.shuffle(cur)
    cases.append(Case("magnitude weighting", cur, constant_line((FULL_NEG, FULL_NEG)),
                      mode=model.MODE_PHASE))

    # with the pairs above, these use every entry of the cosine table
    for seed, phase_bin in enumerate((21, 105, 129, 231, 246, 101, 156, 226, 30, 96, 79, 210, 147,
                                      111, 148, 219), 130):
        cases.append(rotation_case(seed, phase_bin, (model.MODE_PHASE, model.MODE_FULL)[seed & 1]))

    return cases


# output

def vector_lines(cases, results):
    lines = ["// generated by model/gen_cases.py; do not edit",
             f"{len(cases):016x}"]
    for index, (case, result) in enumerate(zip(cases, results)):
        lines.append(f"// pair {index}: {case.name}")
        words = model.pixels_to_beats(case.cur) + model.pixels_to_beats(case.ref)
        words.append(model.settings_word(case.first, case.last, case.mode))
        words += result.beats
        words.append(result.record)
        assert len(words) == WORDS_PER_PAIR
        lines += [f"{w:016x}" for w in words]
    return lines


def summary_lines(cases, results):
    lines = ["pair  mode  window    shift   pixels  lag  bin  edge  no_peak  record    "
             "true shift  true bin  case"]
    for index, (case, r) in enumerate(zip(cases, results)):
        true_shift = "" if case.displacement is None else f"{round(64 * case.displacement):d}"
        true_bin = "" if case.phase_bin is None else f"{case.phase_bin:d}"
        lines.append(f"{index:4d}  {case.mode:4d}  {case.first:3d}-{case.last:<3d}  "
                     f"{r.shift:5d}  {r.shift / 64:7.3f}  {r.peak.lag:3d}  {r.peak_bin:3d}  "
                     f"{int(r.peak.edge):4d}  {int(r.peak.no_peak):7d}  {r.record:08x}  "
                     f"{true_shift:>10s}  {true_bin:>8s}  {case.name}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pair test vectors.")
    parser.add_argument("-o", "--output", default=VECTORS)
    parser.add_argument("--check", action="store_true",
                        help="compare with the existing file instead of writing it")
    args = parser.parse_args()

    cases = build_cases()
    results = [model.pair(c.cur, c.ref, c.first, c.last, c.mode) for c in cases]
    text = "\n".join(vector_lines(cases, results)) + "\n"
    print("\n".join(summary_lines(cases, results)))

    if args.check:
        try:
            with open(args.output) as handle:
                current = handle.read()
        except OSError as error:
            print(f"cannot read {args.output}: {error}")
            return 1
        if current != text:
            print(f"{args.output} differs from the generated vectors")
            return 1
        print(f"{args.output} is up to date")
        return 0

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"wrote {len(cases)} pairs to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
