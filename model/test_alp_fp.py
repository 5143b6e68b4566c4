#!/usr/bin/env python3
# ============================================================================
# test_alp_fp.py
# Self-test of the FP32 evaluator model
# ============================================================================

import random
import struct
import sys
from fractions import Fraction

import numpy

import alp_fp

SAMPLES = 200000


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def random_normal(rng, low=-40, high=40):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high) + 127
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def numpy_bits(value):
    return int(numpy.float32(value).view(numpy.uint32))


def checkable(bits):
    # Results that are subnormal or infinite depend on the flush rules.
    field = alp_fp.exponent_field(bits)
    return field != 0xFF and (field != 0 or bits & 0x7FFFFFFF == 0)


def exact(bits):
    m, e = alp_fp.significand(bits)
    value = Fraction(m) * Fraction(2) ** e
    return -value if alp_fp.sign_of(bits) else value


# ----------------------------------------------------------------------------
# Against numpy
# ----------------------------------------------------------------------------

def test_add_numpy():
    rng = random.Random(1)
    checked = 0
    for index in range(SAMPLES):
        x = random_normal(rng)
        # Near cancellation and nearby exponents need their own share.
        if index % 3 == 0:
            y = (x ^ 0x80000000) ^ rng.getrandbits(4)
        elif index % 3 == 1:
            y = random_normal(rng, -3, 3) ^ (rng.getrandbits(1) << 31)
            x = random_normal(rng, -3, 3)
        else:
            y = random_normal(rng)
        with numpy.errstate(all="ignore"):
            expected = numpy_bits(numpy.float32(to_value(x)) + numpy.float32(to_value(y)))
        if not checkable(expected):
            continue
        got = alp_fp.add(x, y)
        assert got == expected, f"add {x:08x} {y:08x}: {got:08x} != {expected:08x}"
        checked += 1
    assert checked > SAMPLES // 2


def test_mul_numpy():
    rng = random.Random(2)
    checked = 0
    for _ in range(SAMPLES):
        x = random_normal(rng, -60, 60)
        y = random_normal(rng, -60, 60)
        with numpy.errstate(all="ignore"):
            expected = numpy_bits(numpy.float32(to_value(x)) * numpy.float32(to_value(y)))
        if not checkable(expected) or alp_fp.exponent_field(expected) == 0:
            continue
        got = alp_fp.mul(x, y)
        assert got == expected, f"mul {x:08x} {y:08x}: {got:08x} != {expected:08x}"
        checked += 1
    assert checked > SAMPLES // 2


# ----------------------------------------------------------------------------
# Against exact fractions
# ----------------------------------------------------------------------------

def test_recip_fraction():
    rng = random.Random(3)
    for index in range(SAMPLES // 4):
        q = random_normal(rng, -120, 120)
        if index % 5 == 0:
            q = (q & 0xFF800000) | rng.choice([0, 1, 2, 0x7FFFFF, 0x400000, 0x555555])
        got = alp_fp.recip(q)
        assert alp_fp.sign_of(got) == alp_fp.sign_of(q)
        target = abs(1 / exact(q))
        magnitude = got & 0x7FFFFFFF
        error = abs(exact(magnitude) - target)
        for neighbour in (magnitude - 1, magnitude + 1):
            if alp_fp.exponent_field(neighbour) in (0, 0xFF):
                continue
            other = abs(exact(neighbour) - target)
            assert error < other or (error == other and magnitude % 2 == 0), \
                f"recip {q:08x}: {got:08x}"


def test_corner_rules():
    one = to_bits(1.0)
    assert alp_fp.add(0x80000000, 0x80000000) == 0x80000000
    assert alp_fp.add(0x80000000, 0x00000000) == 0x00000000
    assert alp_fp.add(one, one | 0x80000000) == 0x00000000
    assert alp_fp.add(0x80000001, 0x80000000) == 0x80000000
    assert alp_fp.add(0x00000001, one) == one
    assert alp_fp.mul(0x80000000, one) == 0x80000000
    assert alp_fp.mul(0x00000000, 0xFF800000) == 0x80000000
    assert alp_fp.mul(0x00400000, one) == 0x00000000
    assert alp_fp.mul(to_bits(2.0 ** -70), to_bits(-(2.0 ** -70))) == 0x80000000
    assert alp_fp.mul(to_bits(2.0 ** 70), to_bits(2.0 ** 70)) == 0x7F800000
    assert alp_fp.recip(0x00000000) == 0x7F800000
    assert alp_fp.recip(0x80000005) == 0xFF800000
    assert alp_fp.recip(to_bits(4.0)) == to_bits(0.25)
    assert alp_fp.recip(to_bits(2.0 ** 127)) == 0x00000000
    assert alp_fp.recip(to_bits(2.0 ** -126)) == to_bits(2.0 ** 126)

    # Ties to even on a sum
    assert alp_fp.add(one, to_bits(2.0 ** -24)) == one
    assert alp_fp.add(one, to_bits(3 * 2.0 ** -24)) == to_bits(1 + 2.0 ** -22)

    # Largest finite product and the first overflow
    largest = 0x7F7FFFFF
    assert alp_fp.mul(largest, one) == largest
    assert alp_fp.mul(largest, to_bits(1 + 2.0 ** -23)) == 0x7F800000

    # Smallest normal product is kept, a smaller one flushed
    assert alp_fp.mul(to_bits(2.0 ** -63), to_bits(2.0 ** -63)) == 0x00800000
    assert alp_fp.mul(to_bits(2.0 ** -63), to_bits(2.0 ** -64)) == 0x00000000


def test_special_rules():
    one = to_bits(1.0)
    positive_inf = 0x7F800000
    negative_inf = 0xFF800000
    nan = alp_fp.QUIET_NAN
    assert alp_fp.add(positive_inf, one) == positive_inf
    assert alp_fp.add(0xFF7FFFFF, positive_inf) == positive_inf
    assert alp_fp.add(negative_inf, negative_inf) == negative_inf
    assert alp_fp.add(positive_inf, negative_inf) == nan
    assert alp_fp.add(0xFFC00001, one) == nan
    assert alp_fp.add(positive_inf, 0x7F800001) == nan
    assert alp_fp.mul(positive_inf, to_bits(-2.0)) == negative_inf
    assert alp_fp.mul(nan, one) == nan
    assert alp_fp.mul(nan, positive_inf) == nan
    assert alp_fp.mul(0xFFC00000, 0x80000000) == 0x00000000
    assert alp_fp.mul(0x80000000, nan) == 0x80000000
    assert alp_fp.recip(nan) == nan
    assert alp_fp.recip(0xFF800000) == 0x80000000

    # Specials met inside the evaluation
    planes = [(0x7F000000, 0xFF000000, one), (0, 0, one), (0, 0, one)]
    beats = alp_fp.evaluate_quad(planes, to_bits(4.0), to_bits(4.0))
    assert beats[0] & 0xFFFFFFFF == nan
    planes = [(0x7F7FFFFF, 0xFF7FFFFF, one), (0, 0, one), (0, 0, one)]
    beats = alp_fp.evaluate_quad(planes, to_bits(2.0), one)
    assert beats[0] & 0xFFFFFFFF == positive_inf


def test_specials_numpy():
    rng = random.Random(4)
    pool = [0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001, 0x7F7FFFFF,
            0xFF7FFFFF, 0x7F000000, 0xFF000000, to_bits(1.0), to_bits(-2.0)]
    checked = 0
    for _ in range(SAMPLES // 10):
        x = rng.choice(pool) if rng.random() < 0.6 else random_normal(rng, -126, 127)
        y = rng.choice(pool) if rng.random() < 0.6 else random_normal(rng, -126, 127)
        with numpy.errstate(all="ignore"):
            results = [(alp_fp.add(x, y), numpy.float32(to_value(x)) + numpy.float32(to_value(y))),
                       (alp_fp.mul(x, y), numpy.float32(to_value(x)) * numpy.float32(to_value(y))),
                       (alp_fp.recip(x), numpy.float32(1.0) / numpy.float32(to_value(x)))]
        for got, value in results:
            expected = numpy_bits(value)
            if alp_fp.is_nan(expected):
                assert got == alp_fp.QUIET_NAN, f"{x:08x} {y:08x}: {got:08x} is not the quiet NaN"
            elif checkable(expected) or alp_fp.is_special(expected):
                assert got == expected, f"{x:08x} {y:08x}: {got:08x} != {expected:08x}"
            else:
                continue
            checked += 1
    assert checked > SAMPLES // 10


def test_quad_layout():
    one = to_bits(1.0)
    zero = 0
    planes = [(one, zero, zero), (zero, one, zero), (zero, zero, one)]
    beats = alp_fp.evaluate_quad(planes, to_bits(2.5), to_bits(4.5))
    values = [to_value((beat >> (32 * n)) & 0xFFFFFFFF) for beat in beats for n in range(4)]
    assert values == [2.5, 4.5, 3.5, 4.5, 2.5, 5.5, 3.5, 5.5]
    assert alp_fp.evaluate_quad([(0, 0, 0)] * 3, to_bits(-7.5), to_bits(3.5)) == [0, 0]


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
