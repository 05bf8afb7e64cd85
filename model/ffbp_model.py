"""Bit-exact reference model of one FFBP merge stage.

Integers only. Every function states its operand formats as raw integers:
a format m.f means the raw value counts units of 2**-f.
"""

# field widths
RANGE_BITS = 22          # unsigned 14.8
OFFSET_BITS = 23         # signed, 14.8 magnitude
COSINE_BITS = 18         # signed 2.16
SCALE_BITS = 24          # unsigned 8.16
RADICAND_BITS = 44       # unsigned 28.16
SAMPLE_BITS = 16
PHASE_BITS = 16
INDEX_BITS = 14

# rotator constants
ROT_GUARD = 4
ROT_ANGLE_BITS = 20      # angle unit 2**-20 turn
ROT_STEPS = 16
ROT_ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
            652, 326, 163, 81, 41, 20, 10, 5]
ROT_GAIN = 39797         # round(2**16 / prod(sqrt(1 + 2**-2i)))

# drift bound of the stage check, in samples
DRIFT_LIMIT = 400


def rne(value, shift):
    """Divide by 2**shift, rounding to nearest with ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat_signed(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def isqrt(value):
    if value < 0:
        raise ValueError("negative")
    if value == 0:
        return 0
    root = 1 << ((value.bit_length() + 1) // 2)
    while True:
        nxt = (root + value // root) // 2
        if nxt >= root:
            return root
        root = nxt


# complex samples: (i, q) pairs of signed 16-bit integers

def pack_sample(sample):
    i, q = sample
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


# descriptor sequencer

def offset_cosine(offset, cosine):
    """d * cos: signed 14.8 times signed 2.16, rounded to signed 14.8."""
    return sat_signed(rne(offset * cosine, 16), OFFSET_BITS)


def offset_square(offset):
    """d squared: unsigned 28.16, exact."""
    return offset * offset


# range generator

def child_range(start, k):
    """r = R0 + k, unsigned 14.8."""
    return start + (k << 8)


def radicand(r, product, square):
    """r^2 + 2 r (d cos) + d^2 as unsigned 28.16.

    Returns (radicand, negative). A negative sum gives zero and the flag,
    a sum past the format saturates.
    """
    total = r * r + 2 * r * product + square
    if total < 0:
        return 0, True
    return sat_unsigned(total, RADICAND_BITS), False


# square root

def square_root(value):
    """Square root of unsigned 28.16, rounded to nearest, as unsigned 14.8.

    One extra result bit is computed (the root of 4 * value) and added in.
    An exact tie cannot occur, because (m + 1/2)^2 is never a whole number
    of 2**-16 units.
    """
    extended = isqrt(value << 2)
    return sat_unsigned((extended + 1) >> 1, RANGE_BITS)


# ring read

def parent_index(parent_range, window_start):
    """n = floor(r_p) - S_p, and the 8-bit fraction f."""
    return (parent_range >> 8) - window_start, parent_range & 0xFF


def in_window(index, window_samples):
    return 0 <= index and index + 1 <= window_samples - 1


# interpolator

def interpolate(first, second, fraction):
    """s[n] + f (s[n+1] - s[n]) for I and Q, rounded to 16 bits."""
    out = []
    for a, b in zip(first, second):
        total = (a << 8) + fraction * (b - a)
        out.append(sat_signed(rne(total, 8), SAMPLE_BITS))
    return tuple(out)


# phase multiply

def phase(parent_range, r, scale):
    """(r_p - r) times the phase scale, in 16 bits of a turn.

    Phase is taken modulo one turn, so this narrowing wraps instead of
    saturating.
    """
    delta = parent_range - r
    return rne(delta * scale, 8) & 0xFFFF


# rotator

def rotate_fold(sample, angle):
    """Quadrant fold: rotate by the nearest quarter turn, leave +-1/8 turn."""
    quadrant = ((angle + 0x2000) >> 14) & 3
    residual = to_signed(angle - (quadrant << 14), PHASE_BITS)
    i, q = sample
    if quadrant == 1:
        i, q = -q, i
    elif quadrant == 2:
        i, q = -i, -q
    elif quadrant == 3:
        i, q = q, -i
    return i, q, residual


def rotate_step(x, y, z, step):
    if z >= 0:
        return x - (y >> step), y + (x >> step), z - ROT_ATAN[step]
    return x + (y >> step), y - (x >> step), z + ROT_ATAN[step]


def rotate(sample, angle):
    """Rotate counter-clockwise by angle (16 bits of a turn), gain compensated."""
    i, q, residual = rotate_fold(sample, angle)
    x = i << ROT_GUARD
    y = q << ROT_GUARD
    z = residual << (ROT_ANGLE_BITS - PHASE_BITS)
    for step in range(ROT_STEPS):
        x, y, z = rotate_step(x, y, z, step)
    out_i = sat_signed(rne(x * ROT_GAIN, 16 + ROT_GUARD), SAMPLE_BITS)
    out_q = sat_signed(rne(y * ROT_GAIN, 16 + ROT_GUARD), SAMPLE_BITS)
    return out_i, out_q


# pair accumulator

def pair_sum(first, second):
    """(A + B) / 2, rounded to nearest even and saturated."""
    return tuple(sat_signed(rne(a + b, 1), SAMPLE_BITS)
                 for a, b in zip(first, second))


# one contribution and one child sample

def contribution(stage, beam, side, k, window):
    """Parent contribution of child sample k.

    stage: dict with r0, n, p, d_a, d_b, scale (raw integers)
    beam: dict with cosine, window_a, window_b
    window: list of P complex samples of that parent window
    Returns (sample, detail) where detail has the intermediate values.
    """
    offset = stage["d_a"] if side == 0 else stage["d_b"]
    start = beam["window_a"] if side == 0 else beam["window_b"]
    product = offset_cosine(offset, beam["cosine"])
    r = child_range(stage["r0"], k)
    rad, negative = radicand(r, product, offset_square(offset))
    parent_range = square_root(rad)
    index, fraction = parent_index(parent_range, start)
    if in_window(index, stage["p"]):
        value = interpolate(window[index], window[index + 1], fraction)
    else:
        value = (0, 0)
    angle = phase(parent_range, r, stage["scale"])
    rotated = rotate(value, angle)
    detail = {"r": r, "product": product, "radicand": rad,
              "negative": negative, "parent_range": parent_range,
              "index": index, "fraction": fraction, "value": value,
              "phase": angle, "rotated": rotated}
    return rotated, detail


def child_sample(stage, beam, k, window_a, window_b):
    first, detail_a = contribution(stage, beam, 0, k, window_a)
    second, detail_b = contribution(stage, beam, 1, k, window_b)
    return pair_sum(first, second), detail_a, detail_b


# stage checks

def stage_errors(stage):
    """Reasons the stage is refused (CONFIG_ERROR), empty when it is legal."""
    reasons = []
    r0 = stage["r0"]
    for name in ("d_a", "d_b"):
        magnitude = abs(stage[name])
        if not r0 > magnitude:
            reasons.append(name + " not below R0")
        elif magnitude * magnitude > DRIFT_LIMIT * 256 * (r0 - magnitude):
            reasons.append(name + " drift over limit")
    for name in ("n", "p"):
        if stage[name] == 0 or stage[name] % 8:
            reasons.append(name + " not a nonzero multiple of 8")
    if r0 + (stage["n"] << 8) >= 1 << RANGE_BITS:
        reasons.append("R0 + N past the range format")
    return reasons


def window_error(stage, beam):
    """True when a parent's first needed index lies outside 0..15."""
    return any(not 0 <= first_index(stage, beam, side) <= 15 for side in (0, 1))


def first_index(stage, beam, side):
    offset = stage["d_a"] if side == 0 else stage["d_b"]
    start = beam["window_a"] if side == 0 else beam["window_b"]
    product = offset_cosine(offset, beam["cosine"])
    rad, _ = radicand(child_range(stage["r0"], 0), product, offset_square(offset))
    index, _ = parent_index(square_root(rad), start)
    return index


# beat order of the parent port

def groups(beam_count, lanes):
    """Descriptor indices of each group; the last may be partial."""
    return [list(range(first, min(first + lanes, beam_count)))
            for first in range(0, beam_count, lanes)]


def parent_beat_order(beam_count, lanes, window_samples):
    """(descriptor index, side, beat index) for every parent beat, in order."""
    order = []
    for group in groups(beam_count, lanes):
        for beat in range(window_samples // 8):
            for side in (0, 1):
                for index in group:
                    order.append((index, side, beat))
    return order


def run_stage(stage, beams, windows, lanes):
    """Whole stage.

    beams: list of descriptor dicts (cosine, beam, window_a, window_b, last)
    windows: list of (window_a, window_b) sample lists, one pair per beam
    Returns dict with the parent beats, the child beats of each beam and the
    status flags that the stage leaves.
    """
    status = {"config_error": bool(stage_errors(stage)), "window_error": False,
              "negative": False}
    beats = []
    for index, side, beat in parent_beat_order(len(beams), lanes, stage["p"]):
        samples = windows[index][side][beat * 8:(beat + 1) * 8]
        beats.append(sum(pack_sample(s) << (32 * j) for j, s in enumerate(samples)))
    children = []
    if status["config_error"]:
        return {"parent_beats": [], "child_beats": [], "status": status}
    for index, beam in enumerate(beams):
        if window_error(stage, beam):
            status["window_error"] = True
        samples = []
        for k in range(stage["n"]):
            value, detail_a, detail_b = child_sample(
                stage, beam, k, windows[index][0], windows[index][1])
            if detail_a["negative"] or detail_b["negative"]:
                status["negative"] = True
            samples.append(value)
        beam_beats = []
        for first in range(0, stage["n"], 4):
            data = sum(pack_sample(samples[first + j]) << (32 * j) for j in range(4))
            beam_beats.append({"beam": beam["beam"], "last": first + 4 == stage["n"],
                               "data": data})
        children.append(beam_beats)
    return {"parent_beats": beats, "child_beats": children, "status": status}
