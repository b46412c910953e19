import math
from dataclasses import dataclass

PIXELS = 512
BEATS = 256
LAG_MIN = -12
LAG_MAX = 11
LAGS = LAG_MAX - LAG_MIN + 1

ACC_WIDTH = 34
PRODUCT_WIDTH = 25
CORDIC_WIDTH = 27
SHIFT_WIDTH = 12
BINS = 256
BANK_WIDTH = 32
MAG_MAX = (1 << 23) - 1

MODE_BYPASS = 0
MODE_SHIFT = 1
MODE_PHASE = 2
MODE_FULL = 3

# atan(2^-i) in units of 1/65536 turn
ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_ITERATIONS = len(ANGLES)

# cos((2r + 1) pi / 256) scaled by 32768
COS_TABLE = tuple(round(math.cos((2 * r + 1) * math.pi / 256) * 32768)
                  for r in range(64))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def check_signed(value, width, what):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise OverflowError(f"{what} = {value} exceeds {width} bits signed")
    return value


def check_unsigned(value, width, what):
    if not 0 <= value < (1 << width):
        raise OverflowError(f"{what} = {value} exceeds {width} bits unsigned")
    return value


def sat16(value):
    return max(-32768, min(32767, value))


# pixels are (i, q) tuples of signed 16-bit values, an A-line a list of 512

def pixel_from_word(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pixel_to_word(pixel):
    i, q = pixel
    check_signed(i, 16, "pixel I")
    check_signed(q, 16, "pixel Q")
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def pixels_to_beats(pixels):
    return [pixel_to_word(pixels[2 * m]) | pixel_to_word(pixels[2 * m + 1]) << 32
            for m in range(len(pixels) // 2)]


def pixels_from_beats(beats):
    pixels = []
    for beat in beats:
        pixels.append(pixel_from_word(beat))
        pixels.append(pixel_from_word(beat >> 32))
    return pixels


def truncate12(pixel):
    return (pixel[0] >> 4, pixel[1] >> 4)


def window(first, last):
    check_unsigned(first, 9, "first")
    check_unsigned(last, 9, "last")
    return range(first, last + 1)


def settings_word(first, last, mode):
    check_unsigned(mode, 2, "mode")
    window(first, last)
    return first | last << 16 | mode << 32


# correlation

def correlate(cur, ref, first, last):
    """Complex sums C[k] for k = LAG_MIN..LAG_MAX, as (re, im) in lag order."""
    cur12 = [truncate12(p) for p in cur]
    ref12 = [truncate12(p) for p in ref]
    sums = []
    for lag in range(LAG_MIN, LAG_MAX + 1):
        re = im = 0
        for n in window(first, last):
            m = n + lag
            if not 0 <= m < PIXELS:
                continue
            ci, cq = cur12[n]
            ri, rq = ref12[m]
            re += ci * ri + cq * rq
            im += cq * ri - ci * rq
        check_signed(re, ACC_WIDTH, f"C[{lag}].re")
        check_signed(im, ACC_WIDTH, f"C[{lag}].im")
        sums.append((re, im))
    return sums


def lag_magnitude(re, im):
    high = max(abs(re), abs(im))
    low = min(abs(re), abs(im))
    return check_unsigned(high + (low >> 2), ACC_WIDTH, "M")


# peak pick

@dataclass
class Peak:
    shift: int
    edge: bool
    no_peak: bool
    lag: int
    magnitudes: list
    num: int = 0
    den: int = 0


def peak_pick(sums):
    magnitudes = [lag_magnitude(re, im) for re, im in sums]
    best = max(magnitudes)
    index = magnitudes.index(best)
    lag = LAG_MIN + index

    if best == 0:
        return Peak(0, False, True, lag, magnitudes)
    if lag in (LAG_MIN, LAG_MAX):
        return Peak(64 * lag, True, False, lag, magnitudes)

    minus = magnitudes[index - 1]
    plus = magnitudes[index + 1]
    num = plus - minus
    den = 2 * best - minus - plus
    if den < 0 or abs(num) > den:
        raise ArithmeticError(f"parabola fit out of range: num {num}, den {den}")
    fraction = 0
    if den:
        fraction = 32 * abs(num) // den
        if num < 0:
            fraction = -fraction
    shift = check_signed(64 * lag + fraction, SHIFT_WIDTH, "shift")
    return Peak(shift, False, False, lag, magnitudes, num, den)


def applied_shift(shift, mode):
    return shift if mode & 1 else 0


# interpolation

def interpolate_pixel(ref, n, shift):
    k = shift >> 6
    f = shift & 63

    def sample(m):
        return ref[m] if 0 <= m < PIXELS else (0, 0)

    a = sample(n + k)
    b = sample(n + k + 1)
    out = tuple((a[c] * (64 - f) + b[c] * f + 32) >> 6 for c in range(2))
    check_signed(out[0], 16, "ref' I")
    check_signed(out[1], 16, "ref' Q")
    return out


def interpolate(ref, shift):
    return [interpolate_pixel(ref, n, shift) for n in range(PIXELS)]


# conjugate product and cordic

def conjugate_product(cur_pixel, ref_pixel):
    ci, cq = truncate12(cur_pixel)
    ri, rq = truncate12(ref_pixel)
    x0 = check_signed(ci * ri + cq * rq, PRODUCT_WIDTH, "x0")
    y0 = check_signed(cq * ri - ci * rq, PRODUCT_WIDTH, "y0")
    return x0, y0


def cordic_stages(x0, y0):
    """(x, y, z) after the half-plane fold and after each iteration.

    z is left unwrapped here, and the hardware keeps it modulo 65536.
    """
    if x0 < 0:
        x, y, z = -x0, -y0, 32768
    else:
        x, y, z = x0, y0, 0
    stages = [(x, y, z)]
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        check_signed(x, CORDIC_WIDTH, f"cordic x{i + 1}")
        check_signed(y, CORDIC_WIDTH, f"cordic y{i + 1}")
        stages.append((x, y, z))
    return stages


def cordic(x0, y0):
    """Phase bin and magnitude of one conjugate product."""
    x, _, z = cordic_stages(x0, y0)[-1]
    z %= 65536
    return z >> 8, min(x >> 1, MAG_MAX)


# histogram

def phase_samples(cur, ref_shifted, first, last):
    """(n, bin, mag) of every pixel in the window, in pixel order."""
    samples = []
    for n in window(first, last):
        x0, y0 = conjugate_product(cur[n], ref_shifted[n])
        phase_bin, mag = cordic(x0, y0)
        samples.append((n, phase_bin, mag))
    return samples


def histogram(cur, ref_shifted, first, last):
    """Even and odd banks, 256 bins each."""
    banks = ([0] * BINS, [0] * BINS)
    for n, phase_bin, mag in phase_samples(cur, ref_shifted, first, last):
        bank = banks[n & 1]
        bank[phase_bin] = check_unsigned(bank[phase_bin] + mag, BANK_WIDTH,
                                         f"bank {n & 1} bin {phase_bin}")
    return banks


def peak_bin(even, odd):
    totals = [check_unsigned(e + o, BANK_WIDTH, f"bin {b} total")
              for b, (e, o) in enumerate(zip(even, odd))]
    return totals.index(max(totals))


# rotation

def rotation_coefficients(phase_bin):
    quadrant, r = divmod(phase_bin, 64)
    t0, t1 = COS_TABLE[r], COS_TABLE[63 - r]
    return ((t0, t1), (-t1, t0), (-t0, -t1), (t1, -t0))[quadrant]


def rotate_pixel(pixel, c, s):
    i, q = pixel
    return (sat16((i * c + q * s + 16384) >> 15),
            sat16((q * c - i * s + 16384) >> 15))


def rotate(cur, phase_bin, enable=True):
    if not enable:
        return list(cur)
    c, s = rotation_coefficients(phase_bin)
    return [rotate_pixel(p, c, s) for p in cur]


# output

def output_beats(cur_rotated, ref_shifted):
    return [pixel_to_word(c) << 32 | pixel_to_word(r)
            for c, r in zip(cur_rotated, ref_shifted)]


def record(shift, phase_bin, mode, edge, no_peak, framing=0, sequence=0):
    return ((shift & 0xFFF) | (phase_bin & 0xFF) << 12 | (mode & 3) << 20
            | int(edge) << 22 | int(no_peak) << 23 | int(framing) << 24
            | (sequence & 0x7F) << 25)


@dataclass
class PairResult:
    sums: list
    peak: Peak
    shift: int
    applied_shift: int
    ref_shifted: list
    even: list
    odd: list
    peak_bin: int
    cur_rotated: list
    beats: list
    record: int


def pair(cur, ref, first, last, mode):
    if len(cur) != PIXELS or len(ref) != PIXELS:
        raise ValueError("an A-line has 512 pixels")
    for pixel in list(cur) + list(ref):
        pixel_to_word(pixel)
    check_unsigned(mode, 2, "mode")

    sums = correlate(cur, ref, first, last)
    peak = peak_pick(sums)
    shift = applied_shift(peak.shift, mode)

    ref_shifted = interpolate(ref, shift)
    even, odd = histogram(cur, ref_shifted, first, last)
    phase_bin = peak_bin(even, odd)

    cur_rotated = rotate(cur, phase_bin, bool(mode & 2))
    beats = output_beats(cur_rotated, ref_shifted)
    rec = record(peak.shift, phase_bin, mode, peak.edge, peak.no_peak)
    return PairResult(sums, peak, peak.shift, shift, ref_shifted, even, odd,
                      phase_bin, cur_rotated, beats, rec)
