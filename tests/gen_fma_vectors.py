#!/usr/bin/env python3
"""Write the FMA unit test vectors with exact rational arithmetic.

Each line of the output holds, in hexadecimal, the function code, the three
operands and the expected result.
"""

import argparse
import random
from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
ONE = 0x3F800000
NEGATIVE_ZERO = 0x80000000

FMADD, FMSUB, FNMSUB, FNMADD, FADD, FSUB, FMUL = range(7)


def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return sign, "nan" if fraction else "inf", None
    if exponent == 0:
        value = Fraction(fraction, 1 << 149)
    else:
        value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return sign, "zero" if value == 0 else "finite", value


def encode(sign, magnitude):
    """Round a non-negative rational to binary32, to nearest even."""
    if magnitude == 0:
        return sign << 31
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -126)
    quantum = Fraction(2) ** (exponent - 23)
    scaled = magnitude / quantum
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole = 1 << 23
        exponent += 1
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    if whole < 1 << 23:
        return (sign << 31) | whole
    return (sign << 31) | ((exponent + 127) << 23) | (whole - (1 << 23))


def fma(func, a, b, c):
    negate_product = func in (FNMSUB, FNMADD)
    negate_addend = func in (FMSUB, FNMADD, FSUB)
    if func in (FADD, FSUB):
        b, c = ONE, b
    elif func == FMUL:
        c = NEGATIVE_ZERO
    a_sign, a_kind, a_value = decode(a)
    b_sign, b_kind, b_value = decode(b)
    c_sign, c_kind, c_value = decode(c)
    product_sign = a_sign ^ b_sign ^ negate_product
    addend_sign = c_sign ^ negate_addend
    if "nan" in (a_kind, b_kind, c_kind):
        return CANONICAL_NAN
    if "inf" in (a_kind, b_kind):
        if "zero" in (a_kind, b_kind):
            return CANONICAL_NAN
        if c_kind == "inf" and addend_sign != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | 0x7F800000
    if c_kind == "inf":
        return (addend_sign << 31) | 0x7F800000
    product = a_value * b_value * (-1 if product_sign else 1)
    addend = c_value * (-1 if addend_sign else 1)
    exact = product + addend
    if exact == 0:
        if product == 0 and addend == 0:
            return (product_sign & addend_sign) << 31
        return 0
    return encode(1 if exact < 0 else 0, abs(exact))


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def directed():
    specials = [
        0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
        0xFFC00001, 0x7F800001, 0x3F800000, 0xBF800000, 0x00000001,
        0x80000001, 0x007FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF,
        0xFF7FFFFF, 0x40000000, 0x3F000000, 0x34000000, 0x00400000,
    ]
    for func in range(7):
        for a in specials:
            for b in specials:
                for c in (0x00000000, 0x80000000, 0x7F800000, 0xFF800000,
                          0x7FC00000, 0x3F800000, 0x00000001, 0x80800000):
                    yield func, a, b, c

    # ties at one, at the subnormal boundary and in subnormals
    yield FADD, 0x3F800000, 0x33800000, 0
    yield FADD, 0x3F800001, 0x33800000, 0
    yield FSUB, 0x3F800000, 0x33000000, 0
    yield FMUL, 0x00000001, 0x3F000000, 0
    yield FMUL, 0x00000003, 0x3F000000, 0
    yield FMUL, 0x00000001, 0x3F400000, 0
    yield FMUL, 0x80000001, 0x3E800000, 0
    yield FMUL, 0x00800000, 0x3F000000, 0
    yield FMUL, 0x00FFFFFF, 0x3F000000, 0

    # overflow and the largest finite result
    yield FMUL, 0x7F7FFFFF, 0x40000000, 0
    yield FMUL, 0x7F7FFFFF, 0x3F800001, 0
    yield FADD, 0x7F7FFFFF, 0x73000000, 0
    yield FADD, 0x7F7FFFFF, 0x72FFFFFF, 0
    yield FMADD, 0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF
    yield FMSUB, 0x7F7FFFFF, 0x40000000, 0x7F7FFFFF
    yield FNMADD, 0x7F000000, 0x40400000, 0x7F000000

    # products far below the subnormal range
    yield FMADD, 0x00000001, 0x00000001, 0x00000000
    yield FMADD, 0x00000001, 0x00000001, 0x80000000
    yield FMADD, 0x80000001, 0x00000001, 0x00000001
    yield FMADD, 0x1F800000, 0x1F800000, 0x00000000
    yield FMADD, 0x1FFFFFFF, 0x1FFFFFFF, 0x00000000
    yield FMADD, 0x20000000, 0x20000000, 0x80000000

    # cancellation below the product's low bit
    yield FMADD, 0x00000001, 0x4B800000, 0x80FFFFFF
    yield FMSUB, 0x00000001, 0x4B800000, 0x00FFFFFF
    yield FMADD, 0x3F800001, 0x3F800001, 0xBF800002
    yield FMADD, 0x3FFFFFFF, 0x3FFFFFFF, 0xC07FFFFE
    yield FMSUB, 0x3F800001, 0x3F7FFFFF, 0x3F800000

    # addend far above or below the product
    yield FMADD, 0x3F800000, 0x3F800000, 0x5F800000
    yield FMADD, 0x3F800000, 0x3F800000, 0xDF800000
    yield FMADD, 0x3F800001, 0x3F800001, 0xCC000000
    yield FMADD, 0x3F800000, 0x3F800000, 0x4C000000
    yield FMADD, 0x3F800000, 0x3F800000, 0xCC000000
    yield FMADD, 0x3F800000, 0x3F800000, 0x00000001
    yield FMADD, 0x3F800000, 0x3F800000, 0x80000001

    # subnormal addend 75 to 97 places below the frame top, where only its
    # sticky bit decides the rounding
    yield FNMADD, 0xEC00D54F, 0x00000003, 0x8000001A
    yield FMSUB, 0xE6824570, 0x00000370, 0x000000C0
    yield FMSUB, 0x69B8EE06, 0x8000000A, 0x80000001
    yield FMADD, 0x00000003, 0x664A8166, 0x00000072
    yield FNMSUB, 0x0000000B, 0xE42FBAA4, 0x80000007
    yield FMSUB, 0x000000BC, 0xE14BAEA0, 0x80000008
    yield FMSUB, 0x80000019, 0xEAEB5850, 0x80000AD8
    yield FMADD, 0x6A751D80, 0x000000A9, 0x8000006B

    # sticky and leading-zero positions that random operands seldom reach: a
    # tie 22 places below the addend's top, a guard with the bit below it 19
    # places down, and cancellation that leaves bit 12 of the product
    yield FADD, 0x3FA00000, 0x4A800000, 0
    yield FADD, 0x3F860000, 0x49000000, 0
    yield FMADD, 0x3F800040, 0x3F800060, 0xBF8000A0


def random_value(rng):
    choice = rng.random()
    if choice < 0.6:
        return rng.getrandbits(32)
    if choice < 0.8:
        return pack(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(23))
    if choice < 0.9:
        return pack(rng.getrandbits(1), 0, rng.getrandbits(rng.randint(1, 23)))
    return pack(rng.getrandbits(1), rng.choice((1, 2, 253, 254)), rng.getrandbits(23))


def random_cases(rng, count):
    for _ in range(count):
        func = rng.randrange(7)
        a = random_value(rng)
        b = random_value(rng)
        c = random_value(rng)
        if rng.random() < 0.3:
            # addend close to the negated product, to force cancellation
            a_sign, a_kind, a_value = decode(a)
            b_sign, b_kind, b_value = decode(b)
            if a_kind == "finite" and b_kind == "finite":
                near = encode(0, a_value * b_value)
                near += rng.randint(-3, 3)
                near &= 0x7FFFFFFF
                if (near >> 23) != 0xFF:
                    c = near | ((a_sign ^ b_sign ^ 1) << 31)
                    func = FMADD
        yield func, a, b, c


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    cases = list(directed()) + list(random_cases(rng, arguments.count))
    with open(arguments.output, "w") as output:
        for func, a, b, c in cases:
            output.write(f"{func:x} {a:08x} {b:08x} {c:08x} {fma(func, a, b, c):08x}\n")


if __name__ == "__main__":
    main()
