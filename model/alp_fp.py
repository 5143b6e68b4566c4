# ============================================================================
# alp_fp.py
# Bit-exact FP32 arithmetic of the barycentric evaluator
# ============================================================================

POSITIVE_INF = 0x7F800000
QUIET_NAN    = 0x7FC00000
MIN_EXPONENT = -126
MAX_EXPONENT = 127

# Exact magnitudes in [2^-126 - 2^-150, 2^-126) are flushed or rounded up to
# the smallest normal depending on how tininess is detected, which the
# evaluation rules leave open. Results there are reported as tiny_boundary.
BOUNDARY_MAGNITUDE = (1 << 24) - 1
BOUNDARY_EXPONENT  = -150


# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------

def sign_of(bits):
    return bits >> 31


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def is_special(bits):
    return exponent_field(bits) == 0xFF


def is_nan(bits):
    return is_special(bits) and (bits & 0x7FFFFF) != 0


def is_zero(bits):
    # Subnormal operands count as zeros of their sign.
    return exponent_field(bits) == 0


def significand(bits):
    """Integer m and power e of a normal operand, value = m * 2^e."""
    return (bits & 0x7FFFFF) | 0x800000, exponent_field(bits) - 150


def signed_zero(sign):
    return sign << 31


def signed_inf(sign):
    return (sign << 31) | POSITIVE_INF


def compare_scaled(m1, e1, m2, e2):
    """Sign of m1 * 2^e1 - m2 * 2^e2 for non-negative integers."""
    low = min(e1, e2)
    left = m1 << (e1 - low)
    right = m2 << (e2 - low)
    return (left > right) - (left < right)


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def round_pack(sign, magnitude, exponent, events=None):
    """FP32 nearest to sign * magnitude * 2^exponent, ties to even.

    The significand is rounded with an unbounded exponent range, then a value
    below the smallest normal is flushed to a zero of its sign and a value
    above the largest finite becomes an infinity of its sign.
    """
    if magnitude == 0:
        return signed_zero(sign)

    if events is not None:
        above_low = compare_scaled(magnitude, exponent,
                                   BOUNDARY_MAGNITUDE, BOUNDARY_EXPONENT) >= 0
        below_normal = compare_scaled(magnitude, exponent, 1, MIN_EXPONENT) < 0
        if above_low and below_normal:
            events.add("tiny_boundary")

    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest == half and events is not None:
            events.add("tie")
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    top = exponent + shift + 23

    if top > MAX_EXPONENT:
        if events is not None:
            events.add("overflow")
        return signed_inf(sign)
    if top < MIN_EXPONENT:
        if events is not None:
            events.add("flush")
        return signed_zero(sign)
    return (sign << 31) | ((top + 127) << 23) | (kept & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

def note_operands(events, *operands):
    if events is None:
        return
    for bits in operands:
        if is_special(bits):
            events.add("special_operand")
        elif is_zero(bits) and bits & 0x7FFFFFFF:
            events.add("subnormal_operand")


def add(x, y, events=None):
    note_operands(events, x, y)
    if is_nan(x) or is_nan(y):
        return QUIET_NAN
    if is_special(x) or is_special(y):
        if is_special(x) and is_special(y) and sign_of(x) != sign_of(y):
            return QUIET_NAN
        return x if is_special(x) else y

    if is_zero(x) and is_zero(y):
        return signed_zero(sign_of(x) & sign_of(y))
    if is_zero(x):
        return y
    if is_zero(y):
        return x

    mx, ex = significand(x)
    my, ey = significand(y)
    low = min(ex, ey)
    total = (-1 if sign_of(x) else 1) * (mx << (ex - low)) \
        + (-1 if sign_of(y) else 1) * (my << (ey - low))
    if total == 0:
        return 0
    return round_pack(int(total < 0), abs(total), low, events)


def mul(x, y, events=None):
    note_operands(events, x, y)
    sign = sign_of(x) ^ sign_of(y)

    # A zero operand wins over an infinity and a NaN, so that zero planes give
    # zero barycentrics although recip of a zero plane is an infinity.
    if is_zero(x) or is_zero(y):
        return signed_zero(sign)
    if is_nan(x) or is_nan(y):
        return QUIET_NAN
    if is_special(x) or is_special(y):
        return signed_inf(sign)

    mx, ex = significand(x)
    my, ey = significand(y)
    return round_pack(sign, mx * my, ex + ey, events)


RECIP_BITS = 60


def recip(q, events=None):
    note_operands(events, q)
    sign = sign_of(q)
    if is_nan(q):
        return QUIET_NAN
    if is_special(q):
        return signed_zero(sign)
    if is_zero(q):
        if events is not None:
            events.add("recip_zero")
        return signed_inf(sign)

    # The quotient keeps a sticky bit below its last place, so that the
    # rounding sees an inexact remainder as above any tie.
    mq, eq = significand(q)
    quotient, remainder = divmod(1 << RECIP_BITS, mq)
    magnitude = (quotient << 1) | int(remainder != 0)
    return round_pack(sign, magnitude, -RECIP_BITS - eq - 1, events)


# ----------------------------------------------------------------------------
# Quad evaluation
# ----------------------------------------------------------------------------

def evaluate_plane(plane, x, y, events=None):
    """Values of one plane at pixels 0 to 3 of the quad at (x, y)."""
    a, b, c = plane
    e0 = add(add(mul(a, x, events), mul(b, y, events), events), c, events)
    e1 = add(e0, a, events)
    e2 = add(e0, b, events)
    e3 = add(e1, b, events)
    return [e0, e1, e2, e3]


def evaluate_quad(planes, x, y, events=None):
    """Barycentric beats 0 and 1 of one slice, as 128-bit integers.

    planes holds the (a, b, c) bit patterns of b0/w, b1/w and 1/w, and x and y
    are the bit patterns of the upper-left pixel centre.
    """
    p0 = evaluate_plane(planes[0], x, y, events)
    p1 = evaluate_plane(planes[1], x, y, events)
    p2 = evaluate_plane(planes[2], x, y, events)

    pixels = []
    for pixel in range(4):
        r = recip(p2[pixel], events)
        b0 = mul(p0[pixel], r, events)
        b1 = mul(p1[pixel], r, events)
        pixels.append((b0, b1))

    beats = []
    for first in (0, 2):
        beat = 0
        for half, pixel in enumerate((first, first + 1)):
            b0, b1 = pixels[pixel]
            beat |= b0 << (64 * half)
            beat |= b1 << (64 * half + 32)
        beats.append(beat)
    return beats


def plane_word(plane):
    """128-bit slot word of a plane, element 3 zero."""
    a, b, c = plane
    return a | (b << 32) | (c << 64)


def position_word(x, y):
    return x | (y << 32)
