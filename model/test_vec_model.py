import random
import struct
import sys
import unittest
from fractions import Fraction
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vec_model as vm


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def exact_value(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        magnitude = Fraction(fraction | (1 << 23)) * Fraction(2) ** (exponent - 150)
    return -magnitude if bits >> 31 else magnitude


def bits_value(bits):
    # 0x7F800000 stands for 2**128, the first value past the largest normal
    if bits == 0x7F800000:
        return Fraction(2) ** 128
    return exact_value(bits)


def round_reference(value):
    """Nearest binary32 to a nonzero Fraction, ties to even, by search."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    low, high = 0, 0x7F800000
    if magnitude >= bits_value(high):
        return (sign << 31) | 0x7F800000
    while high - low > 1:
        middle = (low + high) // 2
        if bits_value(middle) <= magnitude:
            low = middle
        else:
            high = middle
    below = magnitude - bits_value(low)
    above = bits_value(high) - magnitude
    if below < above or (below == above and low % 2 == 0):
        chosen = low
    else:
        chosen = high
    return (sign << 31) | chosen


def fma_reference(a, b, c):
    value = exact_value(a) * exact_value(b) + exact_value(c)
    if value == 0:
        return None
    return round_reference(value)


def random_operand(generator):
    choice = generator.random()
    if choice < 0.1:
        return generator.getrandbits(23) | (generator.getrandbits(1) << 31)
    if choice < 0.2:
        exponent = generator.randint(1, 254)
    else:
        exponent = generator.randint(100, 154)
    return ((generator.getrandbits(1) << 31) | (exponent << 23)
            | generator.getrandbits(23))


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and bits & 0x7FFFFF


class FusedMultiplyAdd(unittest.TestCase):

    def test_products_against_numpy(self):
        generator = random.Random(11)
        with numpy.errstate(all="ignore"):
            for _ in range(20000):
                a = random_operand(generator)
                b = random_operand(generator)
                expected = to_bits(float(numpy.float32(from_bits(a))
                                         * numpy.float32(from_bits(b))))
                got = vm.fp_op(vm.FP_FMUL, a, b, 0)
                self.assertEqual(got, expected, "fmul %08x %08x" % (a, b))

    def test_sums_against_numpy(self):
        generator = random.Random(12)
        with numpy.errstate(all="ignore"):
            for _ in range(20000):
                a = random_operand(generator)
                b = random_operand(generator)
                fa = numpy.float32(from_bits(a))
                fb = numpy.float32(from_bits(b))
                self.assertEqual(vm.fp_op(vm.FP_FADD, a, b, 0),
                                 to_bits(float(fa + fb)), "fadd %08x %08x" % (a, b))
                self.assertEqual(vm.fp_op(vm.FP_FSUB, a, b, 0),
                                 to_bits(float(fa - fb)), "fsub %08x %08x" % (a, b))

    def test_small_products_plus_addend_against_numpy(self):
        # with 12-bit operands the product is exact in binary32, so numpy's
        # two roundings of a*b+c collapse into one
        generator = random.Random(13)
        for _ in range(20000):
            a = numpy.float32(generator.randint(-4095, 4095)) / numpy.float32(64)
            b = numpy.float32(generator.randint(-4095, 4095)) / numpy.float32(1024)
            c = numpy.float32(from_bits(random_operand(generator)))
            if not numpy.isfinite(c):
                continue
            expected = to_bits(float(a * b + c))
            got = vm.fp_op(vm.FP_FMADD, to_bits(float(a)), to_bits(float(b)),
                           to_bits(float(c)))
            self.assertEqual(got, expected)

    def test_fma_against_exact_reference(self):
        generator = random.Random(14)
        for _ in range(3000):
            a = random_operand(generator)
            b = random_operand(generator)
            c = random_operand(generator)
            if any((x & 0x7F800000) == 0x7F800000 for x in (a, b, c)):
                continue
            expected = fma_reference(a, b, c)
            if expected is None:
                continue
            self.assertEqual(vm.fma32(a, b, c), expected,
                             "fma %08x %08x %08x" % (a, b, c))

    def test_near_ties_against_exact_reference(self):
        # addends that sit within a few units of the product's rounding point
        generator = random.Random(15)
        for _ in range(3000):
            a = (generator.randint(120, 134) << 23) | generator.getrandbits(23)
            b = (generator.randint(120, 134) << 23) | generator.getrandbits(23)
            product = exact_value(a) * exact_value(b)
            c = to_bits(float(numpy.float32(-float(product))))
            c = (c + generator.randint(-3, 3)) & vm.MASK32
            expected = fma_reference(a, b, c)
            if expected is None:
                self.assertEqual(vm.fma32(a, b, c), 0)
                continue
            self.assertEqual(vm.fma32(a, b, c), expected)

    def test_double_rounding(self):
        # 1 + 2**-24 + 2**-70 rounds up in one step; through binary64 it
        # becomes an exact tie and rounds down to 1.0
        a = to_bits(-(2.0 ** -24 - 2.0 ** -47))
        b = to_bits(1.0 + 2.0 ** -23)
        c = to_bits(1.0 + 2.0 ** -23)
        through_double = to_bits(float(numpy.float32(
            from_bits(a) * from_bits(b) + from_bits(c))))
        self.assertEqual(through_double, 0x3F800000)
        self.assertEqual(vm.fma32(a, b, c), 0x3F800001)
        self.assertEqual(fma_reference(a, b, c), 0x3F800001)

        # same case just below the tie
        a = to_bits(2.0 ** -24 - 2.0 ** -47)
        c = to_bits(1.0)
        self.assertEqual(vm.fma32(a, b, c), 0x3F800000)

    def test_subnormals(self):
        smallest = 0x00000001
        self.assertEqual(vm.fp_op(vm.FP_FADD, smallest, smallest, 0), 0x00000002)
        self.assertEqual(vm.fp_op(vm.FP_FMUL, 0x3F000000, smallest, 0), 0x00000000)
        self.assertEqual(vm.fp_op(vm.FP_FMUL, 0x3F000000, 0x00000003, 0), 0x00000002)
        self.assertEqual(vm.fp_op(vm.FP_FMUL, 0xBF000000, smallest, 0), 0x80000000)
        self.assertEqual(vm.fp_op(vm.FP_FMUL, 0x3F400000, smallest, 0), 0x00000001)
        largest_subnormal = 0x007FFFFF
        self.assertEqual(vm.fp_op(vm.FP_FADD, largest_subnormal, smallest, 0),
                         0x00800000)
        self.assertEqual(vm.fp_op(vm.FP_FMUL, 0x00800000, 0x3F000000, 0),
                         0x00400000)

    def test_special_values(self):
        infinity = 0x7F800000
        self.assertEqual(vm.fp_op(vm.FP_FMUL, infinity, 0, 0), vm.CANONICAL_NAN)
        self.assertEqual(vm.fp_op(vm.FP_FMADD, 0x3F800000, infinity, 0xFF800000, ),
                         vm.CANONICAL_NAN)
        self.assertEqual(vm.fp_op(vm.FP_FMADD, 0x7FA00001, 0, 0), vm.CANONICAL_NAN)
        self.assertEqual(vm.fp_op(vm.FP_FADD, 0xFFC01234, 0x3F800000, 0),
                         vm.CANONICAL_NAN)
        self.assertEqual(vm.fp_op(vm.FP_FADD, infinity, 0x3F800000, 0), infinity)
        self.assertEqual(vm.fp_op(vm.FP_FMADD, 0x3F800000, 0x3F800000, 0xFF800000),
                         0xFF800000)
        self.assertEqual(vm.fp_op(vm.FP_FMUL, 0x7F7FFFFF, 0x40000000, 0), infinity)
        self.assertEqual(vm.fp_op(vm.FP_FADD, 0x7F7FFFFF, 0x73000000, 0), infinity)
        self.assertEqual(vm.fp_op(vm.FP_FADD, 0x7F7FFFFF, 0x72FFFFFF, 0),
                         0x7F7FFFFF)

    def test_signed_zeros(self):
        zero, negative = 0x00000000, 0x80000000
        self.assertEqual(vm.fp_op(vm.FP_FADD, negative, negative, 0), negative)
        self.assertEqual(vm.fp_op(vm.FP_FADD, negative, zero, 0), zero)
        self.assertEqual(vm.fp_op(vm.FP_FSUB, zero, zero, 0), zero)
        self.assertEqual(vm.fp_op(vm.FP_FSUB, negative, zero, 0), negative)
        self.assertEqual(vm.fp_op(vm.FP_FMUL, negative, zero, 0), negative)
        self.assertEqual(vm.fp_op(vm.FP_FMUL, zero, zero, 0), zero)
        self.assertEqual(vm.fp_op(vm.FP_FADD, 0x3F800000, 0xBF800000, 0), zero)
        self.assertEqual(vm.fp_op(vm.FP_FNMSUB, zero, 0x3F800000, zero), zero)
        self.assertEqual(vm.fp_op(vm.FP_FNMADD, zero, 0x3F800000, zero), negative)
        self.assertEqual(vm.fp_op(vm.FP_FMSUB, 0x3F800000, 0x3F800000, 0x3F800000),
                         zero)

    def test_negated_forms(self):
        generator = random.Random(16)
        for _ in range(2000):
            a, b, c = (random_operand(generator) for _ in range(3))
            sign = 0x80000000
            self.assertEqual(vm.fp_op(vm.FP_FMSUB, a, b, c), vm.fma32(a, b, c ^ sign))
            self.assertEqual(vm.fp_op(vm.FP_FNMSUB, a, b, c), vm.fma32(a ^ sign, b, c))
            self.assertEqual(vm.fp_op(vm.FP_FNMADD, a, b, c),
                             vm.fma32(a ^ sign, b, c ^ sign))


class IntegerFunctions(unittest.TestCase):

    def test_against_numpy(self):
        generator = random.Random(21)
        values = [0, 1, 31, 32, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF]
        pairs = [(x, y) for x in values for y in values]
        pairs += [(generator.getrandbits(32), generator.getrandbits(32))
                  for _ in range(2000)]
        for a, b in pairs:
            sa, sb = numpy.int64(numpy.int32(numpy.uint32(a))), numpy.int64(
                numpy.int32(numpy.uint32(b)))
            shift = b & 31
            expected = {
                vm.INT_ADD: (a + b) & vm.MASK32,
                vm.INT_SUB: (a - b) & vm.MASK32,
                vm.INT_AND: a & b,
                vm.INT_OR: a | b,
                vm.INT_XOR: a ^ b,
                vm.INT_SLL: (a << shift) & vm.MASK32,
                vm.INT_SRL: a >> shift,
                vm.INT_SRA: int(numpy.uint32(numpy.int32(sa) >> numpy.int32(shift))),
                vm.INT_MIN: int(numpy.uint32(numpy.int32(min(sa, sb)))),
                vm.INT_MAX: int(numpy.uint32(numpy.int32(max(sa, sb)))),
                vm.INT_MINU: min(a, b),
                vm.INT_MAXU: max(a, b),
                vm.INT_SLT: int(sa < sb),
                vm.INT_SLTU: int(a < b),
                vm.INT_MOV: a,
            }
            for func, value in expected.items():
                self.assertEqual(vm.int_op(func, a, b), value,
                                 "%s %08x %08x" % (vm.INT_NAMES[func], a, b))


class Architecture(unittest.TestCase):

    def test_bank_mapping(self):
        for register in range(vm.VREGS):
            for beat in range(16):
                banks = {vm.bank_of(register, 8 * beat + i) for i in range(8)}
                self.assertEqual(len(banks), 8)
            places = {(vm.bank_of(register, e), vm.word_of(register, e),
                       vm.half_of(e)) for e in range(128)}
            self.assertEqual(len(places), 128)
        self.assertEqual(vm.bank_of(1, 0), vm.bank_of(1, 64))
        self.assertEqual(vm.word_of(1, 0), vm.word_of(1, 64))

    def test_status(self):
        self.assertEqual(vm.Uop(vm.encode_uop(7)).status(), vm.STATUS_ILLEGAL)
        self.assertEqual(vm.Uop(vm.encode_uop(0, func=7)).status(), vm.STATUS_ILLEGAL)
        self.assertEqual(vm.Uop(vm.encode_uop(1, func=15)).status(), vm.STATUS_ILLEGAL)
        self.assertEqual(vm.Uop(vm.encode_uop(1, reserved=1 << 16)).status(),
                         vm.STATUS_ILLEGAL)
        self.assertEqual(vm.Uop(vm.encode_uop(2, vd=3, vs1=3, vs2=4)).status(),
                         vm.STATUS_OVERLAP)
        self.assertEqual(vm.Uop(vm.encode_uop(3, vd=4, vs1=3, vs2=4)).status(),
                         vm.STATUS_OVERLAP)
        self.assertEqual(vm.Uop(vm.encode_uop(2, func=9, vd=5, vs1=3, vs2=4,
                                              vs3=5)).status(), vm.STATUS_DONE)

    def test_compress(self):
        mask = (1 << 127) | (1 << 64) | 1
        self.assertEqual(vm.compress(mask), [0, 64, 127])
        words = vm.index_words(vm.compress(mask))
        self.assertEqual(len(words), 1)
        self.assertEqual(words[0], (7 << 56) | (127 << 14) | (64 << 7))
        self.assertEqual(len(vm.index_words(list(range(128)))), 16)

    def test_gather_scatter(self):
        model = vm.VecModel()
        model.vregs[1] = list(range(1000, 1128))
        model.vregs[2] = [(200 + e) & vm.MASK32 for e in range(128)]
        model.vregs[3] = [7] * 128
        model.execute(vm.encode_uop(vm.CLASS_GATHER, vd=3, vs1=1, vs2=2))
        self.assertEqual(model.vregs[3][0], 1000 + 72)
        model.vregs[4] = [0] * 128
        model.vregs[5] = [e % 2 for e in range(128)]
        model.execute(vm.encode_uop(vm.CLASS_MASK, xi=3), mask=0b1111)
        model.execute(vm.encode_uop(vm.CLASS_SCATTER, vd=4, vs1=1, vs2=5, xi=3,
                                    listed=1))
        self.assertEqual(model.vregs[4][0], frozenset({1000, 1002}))
        self.assertEqual(model.vregs[4][1], frozenset({1001, 1003}))
        self.assertEqual(model.vregs[4][2], 0)

    def test_lanes_and_counts(self):
        model = vm.VecModel()
        for register in range(3):
            model.vregs[register] = [0] * 128
        model.execute(vm.encode_uop(vm.CLASS_MASK, xi=2), mask=(1 << 128) - 1 - 0xF)
        result = model.execute(vm.encode_uop(vm.CLASS_INT, vd=0, vs1=1, vs2=2,
                                             xi=2, listed=1))
        self.assertEqual(result.elements, 124)
        self.assertEqual(result.lane_elements, [16, 16, 16, 16, 15, 15, 15, 15])
        self.assertEqual(model.read_register(0, 1), 2)
        self.assertEqual(model.read_register(1, 1), 32)
        self.assertEqual(model.read_register(4, 1), 30)
        model.core_reset()
        self.assertEqual(model.read_register(0, 1), 0)
        result = model.execute(vm.encode_uop(vm.CLASS_INT, vd=0, vs1=1, vs2=2,
                                             xi=2, listed=1))
        self.assertEqual(result.elements, 0)

    def test_status_snapshot(self):
        model = vm.VecModel()
        model.completed = 0x1234
        model.partition_elements[0] = 0x5678
        self.assertEqual(model.ring_frame(vm.ring_header(0, 0, 2), 0)[1], 0)
        self.assertEqual(model.ring_frame(vm.ring_header(0, 0, 1), 0)[1], 0x34)
        model.completed = 0x9900
        self.assertEqual(model.ring_frame(vm.ring_header(0, 0, 2), 0)[1], 0x12)
        self.assertEqual(model.ring_frame(vm.ring_header(1, 0, 1), 0)[1], 0x78)
        model.core_reset()
        self.assertEqual(model.ring_frame(vm.ring_header(1, 0, 2), 0)[1], 0x56)
        model.ring_reset()
        self.assertEqual(model.ring_frame(vm.ring_header(0, 0, 2), 0)[1], 0)
        self.assertEqual(model.ring_frame(vm.ring_header(1, 0, 2), 0)[1], 0)

    def test_ring(self):
        model = vm.VecModel()
        header, data = model.ring_frame(vm.ring_header(2, 1, 0), 0xFF)
        self.assertEqual((header, data), (vm.ring_header(0, 1, 0, done=1), 0xFF))
        self.assertEqual(model.ring_ctrl, [0, 0, 3, 0, 0])
        header, data = model.ring_frame(vm.ring_header(2, 0, 0), 0x55)
        self.assertEqual(data, 3)
        header, data = model.ring_frame(vm.ring_header(0, 1, 0), 0xFF)
        self.assertEqual(model.ring_ctrl[0], 1)
        header, data = model.ring_frame(vm.ring_header(6, 0, 1), 0x5A)
        self.assertEqual((header, data), (vm.ring_header(1, 0, 1), 0x5A))
        header, data = model.ring_frame(vm.ring_header(3, 1, 6), 0x5A)
        self.assertEqual((header, data), (vm.ring_header(0, 1, 6, done=1), 0x5A))
        header, data = model.ring_frame(vm.ring_header(1, 0, 2, done=1), 0x11)
        self.assertEqual((header, data), (vm.ring_header(0, 0, 2, done=1), 0x11))


if __name__ == "__main__":
    unittest.main()
