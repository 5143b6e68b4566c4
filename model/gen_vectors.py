#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py
# Barycentric evaluation vectors for the slice testbench
# ============================================================================

import argparse
import os
import random
import struct
import sys

import alp_fp

SEED          = 0x414C5001
VECTORS       = 256
SCREEN        = 4096.0
OUTPUT        = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                             "..", "tests", "cases", "eval_vectors.hex")

ONE      = 0x3F800000
ZERO     = 0x00000000
NEG_ZERO = 0x80000000


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def bits(value):
    """FP32 nearest to a Python float."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern))[0]


def negate(pattern):
    return pattern ^ 0x80000000


def power(exponent, sign=0):
    return (sign << 31) | ((exponent + 127) << 23)


def pixel_centre(coordinate):
    """Upper-left pixel centre of the quad holding a coordinate."""
    return 2.0 * (coordinate // 2.0) + 0.5


def recip_source(target):
    """An FP32 q with recip(q) == target, searched around 1/target."""
    start = bits(1.0 / value(target))
    for step in range(64):
        for candidate in (start + step, start - step):
            if alp_fp.recip(candidate) == target:
                return candidate
    raise ValueError(f"no reciprocal source for {target:08x}")


def constant(pattern):
    return (ZERO, ZERO, pattern)


def zero_at(a, b, x, y):
    """Plane (a, b, c) whose pixel 0 value is an exact +0."""
    partial = alp_fp.add(alp_fp.mul(a, x), alp_fp.mul(b, y))
    return (a, b, negate(partial))


# ----------------------------------------------------------------------------
# Random perspective triangles
# ----------------------------------------------------------------------------

def random_w(rng):
    # Log-like spread over 0.5 to 100 with exact float operations only, so
    # that every host gives the same vectors.
    return min(100.0, 0.5 * (1 << rng.randint(0, 7)) * (1.0 + rng.random()))


def random_triangle(rng):
    while True:
        centre_x = rng.uniform(-64.0, SCREEN + 64.0)
        centre_y = rng.uniform(-64.0, SCREEN + 64.0)
        size = rng.choice([4.0, 16.0, 64.0, 256.0, 1024.0, 3000.0]) * (0.25 + rng.random())
        xs = [centre_x + size * (rng.random() - 0.5) for _ in range(3)]
        ys = [centre_y + size * (rng.random() - 0.5) for _ in range(3)]
        ws = [random_w(rng) for _ in range(3)]
        area = (ys[1] - ys[2]) * (xs[0] - xs[2]) + (xs[2] - xs[1]) * (ys[0] - ys[2])
        if abs(area) >= 1.0:
            break

    # Screen-space barycentric planes, then divided by w
    a0 = (ys[1] - ys[2]) / area
    b0 = (xs[2] - xs[1]) / area
    a1 = (ys[2] - ys[0]) / area
    b1 = (xs[0] - xs[2]) / area
    c0 = -(a0 * xs[2] + b0 * ys[2])
    c1 = -(a1 * xs[2] + b1 * ys[2])
    a2, b2, c2 = -a0 - a1, -b0 - b1, 1.0 - c0 - c1

    plane0 = (a0 / ws[0], b0 / ws[0], c0 / ws[0])
    plane1 = (a1 / ws[1], b1 / ws[1], c1 / ws[1])
    plane2 = tuple(l0 / ws[0] + l1 / ws[1] + l2 / ws[2]
                   for l0, l1, l2 in zip((a0, b0, c0), (a1, b1, c1), (a2, b2, c2)))
    planes = [tuple(bits(element) for element in plane) for plane in (plane0, plane1, plane2)]

    # Quad at a point inside or just outside the triangle
    weights = [rng.uniform(-0.15, 1.0) for _ in range(3)]
    total = sum(weights)
    if abs(total) < 0.1:
        weights, total = [1.0, 1.0, 1.0], 3.0
    px = sum(w * x for w, x in zip(weights, xs)) / total
    py = sum(w * y for w, y in zip(weights, ys)) / total
    return planes, bits(pixel_centre(px)), bits(pixel_centre(py))


# ----------------------------------------------------------------------------
# Corner cases
# ----------------------------------------------------------------------------

def corner_cases():
    cases = []

    def case(name, planes, x, y):
        cases.append((name, [tuple(plane) for plane in planes], x, y))

    half = bits(0.5)
    largest = 0x7F7FFFFF
    x_small, y_small = bits(10.5), bits(20.5)

    # Zero planes
    case("zero planes", [(ZERO,) * 3] * 3, ZERO, ZERO)
    case("zero planes", [(ZERO,) * 3] * 3, bits(1234.5), bits(-77.5))
    case("negative zero planes", [(NEG_ZERO,) * 3] * 3, bits(9.5), bits(3.5))
    case("mixed zero planes", [(NEG_ZERO, ZERO, NEG_ZERO), (ZERO,) * 3, (NEG_ZERO,) * 3],
         bits(-9.5), bits(3.5))

    # Recip of a zero, only against zero numerators
    x, y = bits(100.5), bits(200.5)
    a, b = bits(0.375), bits(-1.25)
    case("recip zero at pixel 0", [zero_at(a, b, x, y), zero_at(b, a, x, y),
                                   zero_at(bits(0.5), bits(0.25), x, y)], x, y)
    case("recip negative zero", [(ZERO,) * 3, (ZERO, ZERO, NEG_ZERO), (NEG_ZERO,) * 3],
         bits(5.5), bits(6.5))
    case("recip zero, negative position", [(ZERO,) * 3, (NEG_ZERO,) * 3, (ZERO,) * 3],
         bits(-5.5), bits(-6.5))

    # Subnormal operands taken as zeros
    case("subnormal plane elements", [(0x00000001, 0x807FFFFF, ONE),
                                      (0x00400000, ONE, 0x80000003),
                                      (0x80000001, 0x00000002, bits(2.0))], x_small, y_small)
    case("subnormal position", [(ONE, ONE, ONE), (bits(-2.0), ONE, bits(3.0)),
                                (ZERO, ZERO, bits(4.0))], 0x00000010, 0x80400000)
    case("subnormal plane constant", [constant(0x00000007), constant(0x807FFFF0),
                                      (ZERO, ZERO, ONE)], x_small, y_small)

    # Subnormal results flushed
    case("flushed barycentrics", [constant(power(-40)), constant(power(-30, 1)),
                                  constant(power(100))], x_small, y_small)
    case("flushed products", [(power(-120), power(-121, 1), power(-110)),
                              (power(-100), ZERO, power(-126)),
                              (ZERO, ZERO, ONE)], bits(0.0078125), bits(0.00390625))
    case("flushed difference", [(0x00800003, ZERO, 0x80800001), (0x80800005, ZERO, 0x00800002),
                                (ZERO, ZERO, ONE)], ONE, ZERO)
    case("recip flushed", [constant(bits(3.0)), constant(bits(-5.0)),
                           constant(0x7F000000)], x_small, y_small)

    # Overflow to infinity
    case("overflow barycentrics", [constant(power(60)), constant(bits(-1.5 * 2.0 ** 30)),
                                   constant(power(-100))], x_small, y_small)
    target = bits((1 + 2.0 ** -23) * 2.0 ** 63)
    case("overflow by rounding", [constant(bits((2 - 2.0 ** -23) * 2.0 ** 64)),
                                  constant(0x5F7FFFFF), constant(recip_source(target))],
         ZERO, ZERO)
    case("largest finite", [constant(largest), constant(0xFF7FFFFF), (ZERO, ZERO, ONE)],
         ZERO, ZERO)

    # Infinities and NaNs that arise inside the evaluation
    big, negative_big = power(127), power(127, 1)
    negative_largest = 0xFF7FFFFF
    four = bits(4.0)
    case("opposite infinities in a sum", [(big, negative_big, ONE), (ZERO, ZERO, ONE),
                                          (ZERO, ZERO, ONE)], four, four)
    case("infinity against a finite sum", [(largest, negative_largest, ONE), (ZERO, ZERO, ONE),
                                           (ZERO, ZERO, ONE)], bits(2.0), ONE)
    case("infinity in a pixel step", [(largest, negative_largest, ZERO), (ZERO, ZERO, ZERO),
                                      (ZERO, ZERO, ONE)], half, ZERO)
    case("NaN in the w plane", [(ONE, ZERO, ZERO), (ZERO, ZERO, ZERO), (big, negative_big, ONE)],
         four, four)
    case("infinite w plane", [(ONE, ONE, ZERO), (ZERO, ONE, ONE), (big, big, ZERO)], four, four)
    case("infinite numerators", [(big, ZERO, ZERO), (ZERO, negative_big, ZERO),
                                 (ZERO, ZERO, bits(2.0))], four, four)
    case("recip zero, nonzero numerators", [(ONE, ZERO, ZERO), (ZERO, bits(-1.0), ZERO),
                                            (ZERO, ZERO, ZERO)], bits(2.5), bits(4.5))

    # Ties to even in the sums
    case("tie in sum, round down", [(ONE, ZERO, power(-24)), (ONE, ZERO, power(-23)),
                                    (ZERO, ZERO, ONE)], bits(1.5), bits(0.5))
    case("tie in sum, round up", [(ONE, ZERO, bits(3 * 2.0 ** -24)),
                                  (ZERO, ONE, bits(-3 * 2.0 ** -24)),
                                  (ZERO, ZERO, ONE)], bits(1.5), bits(1.5))
    case("tie in pixel step", [(ONE, ZERO, bits(2.0 ** 24 - 2)), (bits(2.0), ZERO, power(25)),
                               (ZERO, ZERO, ONE)], bits(2.0), ZERO)

    # Ties to even in the products, with recip(q) exactly 1.5
    q = recip_source(bits(1.5))
    case("tie in product, round up", [constant(bits(5592409.0 * 2.0 ** -23)),
                                      constant(bits(-11184809.0 * 2.0 ** -20)),
                                      constant(q)], x_small, y_small)
    case("tie in product, round down", [constant(bits(5592407.0 * 2.0 ** -23)),
                                        constant(bits(-5592407.0 * 2.0 ** 10)),
                                        constant(q)], x_small, y_small)
    case("tie in plane product", [(bits(16777215.0 * 2.0 ** -24), bits(-16777213.0 * 2.0 ** -24),
                                   ZERO),
                                  (bits(12582913.0 * 2.0 ** -24), ZERO, ZERO),
                                  (ZERO, ZERO, ONE)], bits(1.5), bits(1.5))

    # Exact powers of two
    case("powers of two", [(power(-10), power(-11, 1), half), (power(-12), power(-9), power(-3)),
                           (power(-20), power(-21), power(-4))], bits(1024.0), bits(2048.0))
    case("powers of two, negative", [(power(-1, 1), power(0), power(3)),
                                     (power(2), power(-2, 1), power(5, 1)),
                                     (ZERO, ZERO, power(-7, 1))], bits(-64.0), bits(32.0))
    case("unit planes", [(ONE, ZERO, ZERO), (ZERO, ONE, ZERO), (ZERO, ZERO, ONE)],
         bits(4095.5), bits(4095.5))
    case("power of two w", [(power(-12), ZERO, ZERO), (ZERO, power(-12), ZERO),
                            (ZERO, ZERO, power(-6))], bits(2.5), bits(8.5))

    # Negative values
    case("negative w", [(bits(0.01), bits(-0.02), bits(0.3)), (bits(-0.015), bits(0.005), bits(0.2)),
                        (bits(-0.001), bits(0.0005), bits(-0.7))], bits(30.5), bits(40.5))
    case("negative position", [(bits(0.001), bits(0.002), bits(0.5)),
                               (bits(-0.003), bits(0.001), bits(0.25)),
                               (bits(0.0001), bits(0.0001), bits(1.25))], bits(-100.5), bits(-300.5))
    case("far outside", [(bits(0.25), bits(-0.125), ZERO), (bits(-0.5), ZERO, bits(100.0)),
                         (bits(1e-3), bits(1e-3), bits(0.01))], bits(-8191.5), bits(8191.5))

    # Cancellation to an exact zero numerator
    x, y = bits(517.5), bits(311.5)
    case("exact zero numerators", [zero_at(bits(0.1), bits(0.3), x, y),
                                   zero_at(bits(-0.7), bits(0.2), x, y),
                                   (bits(0.01), bits(0.02), bits(0.5))], x, y)
    return cases


def structured_cases(rng, count):
    """Short-significand planes that land on ties and exact results often."""
    def short():
        mantissa = rng.choice([1, 3, 5, 7, 0xFFFFFF, 0xFFFFFD, 0x800001, 0xAAAAAB])
        scale = 2.0 ** rng.randint(-30, 4)
        return bits(rng.choice([-1, 1]) * mantissa * scale / 16.0)

    cases = []
    while len(cases) < count:
        planes = [(short(), short(), short()) for _ in range(3)]
        x = bits(pixel_centre(rng.uniform(-2048.0, 8192.0)))
        y = bits(pixel_centre(rng.uniform(-2048.0, 8192.0)))
        cases.append(("short significands", planes, x, y))
    return cases


# ----------------------------------------------------------------------------
# Vector selection
# ----------------------------------------------------------------------------

def evaluate(planes, x, y):
    """Beats and events, or None when the vector leaves the contract."""
    # Plane and position operands with an exponent field of 255 leave the
    # contract, and a result at the smallest normal depends on when
    # tininess is detected.
    operands = [element for plane in planes for element in plane] + [x, y]
    if any(alp_fp.is_special(operand) for operand in operands):
        return None
    events = set()
    beats = alp_fp.evaluate_quad(planes, x, y, events)
    if "tiny_boundary" in events:
        return None
    for beat in beats:
        for element in range(4):
            value = (beat >> (32 * element)) & 0xFFFFFFFF
            if alp_fp.is_nan(value):
                events.add("nan_result")
            elif alp_fp.is_special(value):
                events.add("infinite_result")
    return beats, events


def main():
    parser = argparse.ArgumentParser(description="Write the evaluation vectors.")
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--list", action="store_true", help="print every vector's events")
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    selected = []
    tally = {}

    for name, planes, x, y in corner_cases():
        result = evaluate(planes, x, y)
        if result is None:
            sys.exit(f"corner case '{name}' leaves the contract")
        selected.append((name, planes, x, y, result))

    structured = [case for case in structured_cases(rng, 200)
                  if evaluate(case[1], case[2], case[3]) is not None]
    for name, planes, x, y in structured[:24]:
        selected.append((name, planes, x, y, evaluate(planes, x, y)))

    while len(selected) < VECTORS:
        planes, x, y = random_triangle(rng)
        result = evaluate(planes, x, y)
        if result is not None:
            selected.append(("perspective triangle", planes, x, y, result))

    lines = ["// eval_vectors.hex, written by model/gen_vectors.py"]
    for index, (name, planes, x, y, (beats, events)) in enumerate(selected):
        if arguments.list:
            print(f"{index:4d}  {name:32s} {' '.join(sorted(events))}")
        for plane in planes:
            lines.append(f"{alp_fp.plane_word(plane):032x}")
        lines.append(f"{alp_fp.position_word(x, y):032x}")
        lines.extend(f"{beat:032x}" for beat in beats)
        tally[name] = tally.get(name, 0) + 1
        for event in events:
            tally["event " + event] = tally.get("event " + event, 0) + 1

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"{len(selected)} vectors in {os.path.normpath(arguments.output)}")
    for key in sorted(tally):
        print(f"  {key:32s} {tally[key]:4d}")


if __name__ == "__main__":
    main()
