#!/usr/bin/env python3
"""Write the testbench's case files into tests/cases/.

Each file is read by $readmemh into 552-bit records, one a line:
kind (551:544), param (543:512), b (511:256), a (255:0).

  kind 01 micro-op      a[63:0] micro-op, a[95:64] scalar, param[1:0] status,
                        param[31:16] elements processed, b[14] set when it must
                        complete before the micro-op of tag b[13:0]
  kind 02 mask          a[127:0]
  kind 03 load beat     a
  kind 04 store beat    a expected, b other allowed value, param[7:0] elements
                        that may take b, param[15:8] elements not checked
  kind 05 ring frame    param[7:0] header, param[15:8] data, param[23:16] flags,
                        a[7:0] header out, a[15:8] data out, a[23:16] other data
                        allowed, a[47:32] core cycles to wait from phase start,
                        a[63:48] ring cycles between header and data byte
  kind 06 ring reset    param[15:0] ring cycles after the last header sent,
                        param[31:16] ring cycles held, a[47:32] as for a frame
  kind 10 phase         param[7:0] flags, param[15:8] figure, a[15:0] idle
                        cycles before it, a[31:16] cycles with no micro-op
                        accepted, a[63:32] gap, gap, gap and stall percent of
                        micro-op, mask, load and store ports, a[95:64] watchdog
  kind 11 end of phase, drained
  kind 12 end of phase by a core reset: param[15:0] cycles from phase start,
                        param[31:16] cycles held
  kind 13 end of phase by a core reset and a ring reset: param[7:0] core
                        cycles from the one in which a ring edge first samples
                        the ring reset to the last core edge of the core reset,
                        or with ring_clk stopped, from driving the ring reset
                        low to releasing the core reset, param[15:8] core
                        reset edges (0 for a long one after the phase's ring
                        frames), param[31:16] ring reset cycles, a[15:0] core
                        cycles that ring_clk stays stopped after the core
                        reset (0 for a running clock), a[31:16] idle cycles
                        checked after the ring reset, a[32] hold set before
                        the resets
  kind ff end of file
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import vec_model as vm  # noqa: E402

KIND_UOP = 0x01
KIND_MASK = 0x02
KIND_LOAD = 0x03
KIND_STORE = 0x04
KIND_RING = 0x05
KIND_RING_RESET = 0x06
KIND_PHASE = 0x10
KIND_SYNC = 0x11
KIND_CORE_RESET = 0x12
KIND_RESET_PAIR = 0x13
KIND_END = 0xFF

PHASE_NO_GAPS = 0x01
PHASE_FIRST_CYCLE = 0x02
PHASE_MEASURE = 0x04
PHASE_LOADS_LAST = 0x08

FIGURE_EW = 1
FIGURE_GATHER = 2
FIGURE_LATENCY = 3

RING_ALT = 0x01
RING_ANY_DATA = 0x02
RING_IN_CORE_RESET = 0x04
RING_AFTER_CORE_RESET = 0x08
RING_DROPPED = 0x10
RING_GAP = 0x20
RING_PROMPT = 0x40

RECORDS_MAX = 16384
CANCELLATION_ROUNDS = 12
GATHER_ROUNDS = 96
SCALAR_ROUNDS = 2
FULL_MASK = (1 << 128) - 1


def record(kind, param=0, a=0, b=0):
    return "%0138x" % ((kind << 544) | (param << 512) | (b << 256) | a)


def pack_beat(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & vm.MASK32) << (32 * i)
    return word


# value sources

def fp_value(rng):
    choice = rng.random()
    sign = rng.getrandbits(1) << 31
    if choice < 0.75:
        return sign | (rng.randint(112, 142) << 23) | rng.getrandbits(23)
    if choice < 0.82:
        return sign | rng.getrandbits(23)
    if choice < 0.86:
        return sign
    if choice < 0.90:
        return sign | 0x7F800000
    if choice < 0.93:
        return sign | 0x7F800000 | (rng.getrandbits(22) + 1)
    return sign | (rng.randint(1, 254) << 23) | rng.getrandbits(23)


def int_value(rng):
    choice = rng.random()
    if choice < 0.6:
        return rng.getrandbits(32)
    if choice < 0.8:
        return rng.randint(0, 40)
    return rng.choice([0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 31, 32, 33])


def random_mask(rng, density):
    mask = 0
    for e in range(128):
        if rng.random() < density:
            mask |= 1 << e
    return mask


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = vm.VecModel()
        self.lines = []
        self.tag = 0
        self.phase_open = False
        self.phase_uops = []
        self.phase_has_ring = False
        self.after_core_reset = False

    # phases
    def phase(self, no_gaps=False, first_cycle=False, figure=0, idle=0,
              blocked=0, uop_gap=20, mask_gap=20, load_gap=25, store_stall=25,
              watchdog=20000, loads_last=False):
        assert not self.phase_open
        if first_cycle:
            assert self.after_core_reset
        flags = ((PHASE_NO_GAPS if no_gaps else 0)
                 | (PHASE_FIRST_CYCLE if first_cycle else 0)
                 | (PHASE_MEASURE if figure else 0)
                 | (PHASE_LOADS_LAST if loads_last else 0))
        gaps = (uop_gap | (mask_gap << 8) | (load_gap << 16)
                | (store_stall << 24))
        a = idle | (blocked << 16) | (gaps << 32) | (watchdog << 64)
        self.lines.append(record(KIND_PHASE, flags | (figure << 8), a))
        self.phase_open = True
        self.phase_uops = []
        self.phase_has_ring = False
        self.after_core_reset = False

    def sync(self):
        assert self.phase_open
        self.lines.append(record(KIND_SYNC))
        self.phase_open = False

    def core_reset(self, delay, length):
        """End the phase with a core reset after delay cycles."""
        assert self.phase_open
        self.lines.append(record(KIND_CORE_RESET, delay | (length << 16)))
        self.phase_open = False
        lost = set()
        for uop in self.phase_uops:
            lost |= uop.writes()
        self.model.core_reset(lost)
        self.after_core_reset = True

    def reset_pair(self, offset, core_edges=0, ring_edges=80, ring_stop=0,
                   watch=150):
        """End the phase with a core reset and a ring reset in a set order."""
        assert self.phase_open and not self.phase_uops
        assert ring_stop == 0 or core_edges == 0
        hold_set = self.model.ring_ctrl[0] & 1
        param = offset | (core_edges << 8) | (ring_edges << 16)
        a = ring_stop | (watch << 16) | (hold_set << 32)
        self.lines.append(record(KIND_RESET_PAIR, param, a))
        self.phase_open = False
        self.model.core_reset()
        self.model.ring_reset()

    # micro-ops
    def uop(self, cls, func=0, vd=0, vs1=0, vs2=0, vs3=0, xi=0, listed=0,
            scalar=0, scalar_value=0, reserved=0, mask=None, load_data=None,
            overtakes=None):
        assert self.phase_open
        tag = self.tag
        self.tag += 1
        assert self.tag < (1 << 14)
        word = vm.encode_uop(cls, func, vd, vs1, vs2, vs3, xi, listed, scalar,
                             tag, reserved)
        result = self.model.execute(word, scalar_value, mask, load_data)
        self.phase_uops.append(result.uop)
        param = result.status | (result.elements << 16)
        older = 0 if overtakes is None else (1 << 14) | overtakes.uop.tag
        self.lines.append(record(KIND_UOP, param,
                                 word | ((scalar_value & vm.MASK32) << 64), older))
        if result.status == vm.STATUS_DONE:
            if cls == vm.CLASS_MASK:
                self.lines.append(record(KIND_MASK, 0, mask))
            if cls == vm.CLASS_LOAD:
                for j in range(vm.BEATS):
                    self.lines.append(record(KIND_LOAD, 0,
                                             pack_beat(load_data[8 * j:8 * j + 8])))
            if cls == vm.CLASS_STORE:
                for beat in result.store_beats:
                    self.store_record(beat)
        return result

    def store_record(self, values):
        expected = other = 0
        either = unchecked = 0
        for i, value in enumerate(values):
            if isinstance(value, int):
                expected |= value << (32 * i)
            elif isinstance(value, frozenset) and len(value) == 2:
                first, second = sorted(value)
                expected |= first << (32 * i)
                other |= second << (32 * i)
                either |= 1 << i
            else:
                unchecked |= 1 << i
        self.lines.append(record(KIND_STORE, either | (unchecked << 8),
                                 expected, other))

    def fp(self, func, vd, vs1, vs2=0, vs3=0, **fields):
        return self.uop(vm.CLASS_FP, func, vd, vs1, vs2, vs3, **fields)

    def integer(self, func, vd, vs1, vs2=0, **fields):
        return self.uop(vm.CLASS_INT, func, vd, vs1, vs2, **fields)

    def gather(self, vd, vs1, vs2, **fields):
        return self.uop(vm.CLASS_GATHER, vd=vd, vs1=vs1, vs2=vs2, **fields)

    def scatter(self, vd, vs1, vs2, **fields):
        return self.uop(vm.CLASS_SCATTER, vd=vd, vs1=vs1, vs2=vs2, **fields)

    def load(self, vd, values, **fields):
        return self.uop(vm.CLASS_LOAD, vd=vd, load_data=list(values), **fields)

    def store(self, vs1, **fields):
        return self.uop(vm.CLASS_STORE, vs1=vs1, **fields)

    def mask_load(self, xi, mask, **fields):
        return self.uop(vm.CLASS_MASK, xi=xi, mask=mask, **fields)

    # register contents
    def load_random(self, registers, source):
        for register in registers:
            self.load(register, [source(self.rng) for _ in range(128)])

    def check_registers(self, registers=range(vm.VREGS)):
        for register in registers:
            values = self.model.vregs[register]
            if any(v is not None for v in values):
                self.store(register)

    # ring
    def ring(self, node, write, register, data=0, delay=0, flags=0,
             expected=None, other=None, gap=0):
        header = vm.ring_header(node, write, register)
        served_read = not write and node < vm.NODES and 1 <= register <= 4
        if served_read and expected is None:
            assert not self.phase_uops, "status read beside traffic"
        out_header, out_data = self.model.ring_frame(header, data)
        self.ring_raw(header, data, out_header,
                      out_data if expected is None else expected,
                      other, delay, flags, gap)

    def ring_raw(self, header, data, out_header, out_data, other=None,
                 delay=0, flags=0, gap=0):
        assert self.phase_open
        if other is not None:
            flags |= RING_ALT
        if gap:
            flags |= RING_GAP
        a = (out_header | (out_data << 8) | ((other or 0) << 16) | (delay << 32)
             | (gap << 48))
        self.lines.append(record(KIND_RING, header | (data << 8) | (flags << 16),
                                 a))
        self.phase_has_ring = True

    def ring_frame_any(self, header, data, flags=0, delay=0):
        out_header, out_data = self.model.ring_frame(header, data)
        self.ring_raw(header, data, out_header, out_data, None, delay, flags)

    def ring_reset(self, after, length, delay=0):
        assert self.phase_open
        self.lines.append(record(KIND_RING_RESET, after | (length << 16),
                                 delay << 32))
        self.model.ring_reset()

    def write(self, path):
        assert not self.phase_open
        self.lines.append(record(KIND_END))
        assert len(self.lines) <= RECORDS_MAX, len(self.lines)
        with open(path, "w") as handle:
            handle.write("// written by tests/gen_cases.py, seed %d\n" % self.seed)
            handle.write("\n".join(self.lines) + "\n")


# floating point

def case_fp(case):
    rng = case.rng
    case.phase()
    case.load_random(range(0, 10), fp_value)
    specials = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
                0x7F800001, 0xFFFFFFFF, 0x00000001, 0x80000001, 0x007FFFFF,
                0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000,
                0x3F000000]
    case.load(10, [specials[e % 16] for e in range(128)])
    case.load(11, [specials[(e // 16) % 16] for e in range(128)])
    case.load(12, [0x3F800001 if e % 2 else 0x33800000 for e in range(128)])
    case.load(13, [0xB3800000 if e % 3 else 0x3F800000 for e in range(128)])
    case.load_random(range(14, 32), fp_value)
    case.mask_load(0, random_mask(rng, 0.5))
    case.mask_load(1, random_mask(rng, 0.2))
    case.mask_load(2, FULL_MASK)
    case.mask_load(3, random_mask(rng, 0.05) | 1 | (1 << 127))
    case.sync()

    case.phase()
    destination = iter(list(range(14, 32)) * 8)
    for func in range(7):
        sources = rng.sample(range(0, 10), 3)
        case.fp(func, next(destination), *sources)
        case.fp(func, next(destination), *rng.sample(range(0, 10), 3),
                xi=rng.randrange(4), listed=1)
        case.fp(func, next(destination), rng.randrange(10), 0,
                rng.randrange(10), scalar=1, scalar_value=fp_value(rng))
        case.fp(func, next(destination), 10, 11, rng.choice([10, 11, 12]))
    case.fp(vm.FP_FMADD, next(destination), 12, 12, 13)
    case.fp(vm.FP_FMADD, next(destination), 13, 12, 12, xi=3, listed=1)
    case.fp(vm.FP_FMUL, next(destination), 10, 0, scalar=1,
            scalar_value=0x80000000)
    case.fp(vm.FP_FADD, next(destination), 11, 0, scalar=1,
            scalar_value=0x00000001)
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()

    # in place and chained
    case.phase()
    case.fp(vm.FP_FMADD, 1, 1, 2, 3)
    case.fp(vm.FP_FMSUB, 4, 5, 4, 6, xi=0, listed=1)
    case.fp(vm.FP_FNMADD, 7, 8, 9, 7, xi=1, listed=1)
    case.fp(vm.FP_FADD, 20, 1, 4)
    case.fp(vm.FP_FMUL, 21, 20, 20, xi=2, listed=1)
    case.fp(vm.FP_FSUB, 21, 21, 0, scalar=1, scalar_value=0x3F800000)
    case.sync()
    case.phase()
    case.check_registers([1, 4, 7, 20, 21])
    case.sync()

    # near cancellation: c is the rounded product, negated and with low bits
    # changed, so the leading one of the sum falls in every block and deep
    # into the sticky bits
    case.phase()
    for group in range(3):
        first = []
        second = []
        third = []
        for e in range(128):
            a = fp_value_normal(rng)
            b = fp_value_normal(rng)
            product = vm.fp_op(vm.FP_FMUL, a, b, 0)
            if (product >> 23) & 0xFF in (0, 0xFF):
                product = a
            c = (product ^ 0x80000000) ^ rng.getrandbits(rng.randint(0, 23))
            if e % 4 == 3:
                c = (c & 0x807FFFFF) | ((((c >> 23) & 0xFF) - rng.randint(1, 40)) % 254 + 1) << 23
            first.append(a)
            second.append(b)
            third.append(c)
        case.load(3 * group, first)
        case.load(3 * group + 1, second)
        case.load(3 * group + 2, third)
    case.sync()
    case.phase()
    destination = iter(range(10, 32))
    for group in range(3):
        a, b, c = 3 * group, 3 * group + 1, 3 * group + 2
        for func in (vm.FP_FMADD, vm.FP_FMSUB, vm.FP_FNMSUB, vm.FP_FNMADD):
            case.fp(func, next(destination), a, b, c)
        case.fp(vm.FP_FADD, next(destination), a, c)
        case.fp(vm.FP_FSUB, next(destination), c, a)
    case.sync()
    case.phase()
    case.check_registers(range(10, 28))
    case.sync()

    # rounding at every alignment: b is 2^d above a, with d = 16*half + e//8
    # so that each lane sees every d from 0 to 31, and the bits of a below
    # the last place of b form a tie or a guard with one sticky bit
    case.phase()
    for pattern in range(4):
        for half in range(2):
            small, large = rounding_operands(rng, pattern, half)
            register = 2 * (2 * pattern + half)
            case.load(register, small)
            case.load(register + 1, large)
    case.sync()
    case.phase()
    for pair in range(8):
        case.fp(vm.FP_FADD, 16 + pair, 2 * pair, 2 * pair + 1)
        case.fp(vm.FP_FSUB, 24 + pair, 2 * pair + 1, 2 * pair)
    case.sync()
    case.phase()
    case.check_registers(range(16, 32))
    case.sync()

    # cancellation down to every bit of the 48-bit product: the leading one
    # of a*b + c lands at bit t = 16*group + e//8, with the sum of either
    # sign, and with the bits below t random or clear
    for exact in range(2):
        case.phase()
        for group in range(3):
            for negative in range(2):
                register = 6 * group + 3 * negative
                columns = zip(*(cancelling_operands(rng, 16 * group + e // 8, negative, exact)
                                for e in range(128)))
                for offset, values in enumerate(columns):
                    case.load(register + offset, list(values))
        case.sync()
        case.phase()
        destination = iter(range(18, 30))
        for triple in range(6):
            a, b, c = 3 * triple, 3 * triple + 1, 3 * triple + 2
            case.fp(vm.FP_FMADD, next(destination), a, b, c)
            case.fp(vm.FP_FNMADD, next(destination), a, b, c)
        case.sync()
        case.phase()
        case.check_registers(range(18, 30))
        case.sync()

    # cancellation against a power of two 2^12 above the exponent of a*b, so
    # that the magnitude of the negative sum starts just below the top of
    # the second block
    case.phase()
    for register, operands in enumerate(zip(*(power_addend_operands(rng) for _ in range(128)))):
        case.load(register, list(operands))
    case.sync()
    case.phase()
    case.fp(vm.FP_FMADD, 18, 0, 1, 2)
    case.fp(vm.FP_FNMSUB, 19, 0, 1, 3)
    case.fp(vm.FP_FMSUB, 20, 0, 1, 3)
    case.fp(vm.FP_FNMADD, 21, 0, 1, 3)
    case.sync()
    case.phase()
    case.check_registers(range(18, 22))
    case.sync()

    # Which of a block's two sums and counts the adder takes follows the
    # carry out of the blocks below it, and that carry depends on how the
    # multiplier's carry-save rows split the sum, not on the result alone.
    # One inexact cancellation a lane at each depth left some of those
    # choices untried, so it is repeated CANCELLATION_ROUNDS times more, from
    # a generator of its own so that the cases above stay as they were.
    extra = random.Random(case.seed * 7919 + 1)
    for _ in range(CANCELLATION_ROUNDS):
        case.phase()
        for group in range(3):
            for negative in range(2):
                register = 6 * group + 3 * negative
                columns = zip(*(cancelling_operands(extra, 16 * group + e // 8, negative, 0)
                                for e in range(128)))
                for offset, values in enumerate(columns):
                    case.load(register + offset, list(values))
        case.sync()
        case.phase()
        for triple in range(6):
            case.fp(vm.FP_FMADD, 18 + triple, 3 * triple, 3 * triple + 1, 3 * triple + 2)
        case.sync()
        case.phase()
        case.check_registers(range(18, 24))
        case.sync()

    # additions whose carry runs through a long run of ones in the larger
    # operand: b is 2^d above a with d = 16*half + e//8, the low 19 to 23 bits
    # of its fraction set, and the sum's leading one stays in the adder block
    # that the carry reaches. Each lane sees every d from 0 to 31 four times.
    case.phase()
    for pair in range(4):
        small = []
        large = []
        for e in range(128):
            distance = 16 * (pair % 2) + e // 8
            sign = extra.getrandbits(1) << 31
            exponent = extra.randint(90, 110)
            run = extra.randint(19, 23)
            fraction = (extra.getrandbits(23) | ((1 << run) - 1)) & 0x7FFFFF
            small.append(sign | (exponent << 23) | extra.getrandbits(23))
            large.append(sign | ((exponent + distance) << 23) | fraction)
        case.load(2 * pair, small)
        case.load(2 * pair + 1, large)
    case.sync()
    case.phase()
    for pair in range(4):
        case.fp(vm.FP_FADD, 18 + pair, 2 * pair, 2 * pair + 1)
        case.fp(vm.FP_FADD, 22 + pair, 2 * pair + 1, 2 * pair)
    case.sync()
    case.phase()
    case.check_registers(range(18, 26))
    case.sync()


def power_addend_operands(rng):
    exponent_a = rng.randint(110, 140)
    exponent_b = rng.randint(110, 140)
    sign = rng.getrandbits(1)
    a = (sign << 31) | (exponent_a << 23) | rng.getrandbits(23)
    b = (exponent_b << 23) | rng.getrandbits(23)
    c = ((sign ^ 1) << 31) | ((exponent_a + exponent_b - 115) << 23)
    return a, b, c, c ^ 0x80000000


def fp_value_normal(rng):
    return (rng.getrandbits(1) << 31) | (rng.randint(64, 190) << 23) | rng.getrandbits(23)


def rounding_operands(rng, pattern, half):
    """Return a and b for a + b, b being 2^d larger.

    pattern 0 is a tie to an even result, 1 a tie to an odd one, 2 a guard bit
    with the next bit below it, 3 a guard bit with the lowest bit of a.
    """
    small = []
    large = []
    for e in range(128):
        distance = 16 * half + e // 8
        sign = rng.getrandbits(1) << 31
        exponent = rng.randint(90, 110)
        below = min(distance, 23)
        fraction = rng.getrandbits(23) & ~((1 << below) - 1)
        if distance <= 22:
            fraction &= ~(1 << distance)
        if 1 <= distance <= 23:
            fraction |= 1 << (distance - 1)
        if distance >= 2 and pattern == 2:
            fraction |= 1 << (distance - 2)
        if distance >= 2 and pattern == 3:
            fraction |= 1
        aligned = ((fraction | 1 << 23) >> distance) & 1 if distance <= 23 else 0
        last = aligned ^ (1 if pattern == 1 else 0)
        small.append(sign | (exponent << 23) | fraction)
        large.append(sign | ((exponent + distance) << 23) | (rng.getrandbits(23) & ~1) | last)
    return small, large


def cancelling_operands(rng, top, negative, exact):
    """Return a, b and c for which a*b + c keeps only the low bits of P.

    P = ma*mb is the 48-bit mantissa product and C the magnitude of c on the
    same scale. P - C lies in [2^top, 2^(top+1)), or C - P does when negative
    is set, so the leading one of the sum is bit top of P. With exact set the
    difference is 2^top itself.
    """
    top = min(top, 45 if exact else 46)
    while True:
        if top >= 23:
            if exact:
                low = rng.randint(top - 23, 23)
                ma = power_multiple(rng, low)
                mb = power_multiple(rng, top - low)
            else:
                ma = (1 << 23) | rng.getrandbits(23)
                mb = (1 << 23) | rng.getrandbits(23)
            product = ma * mb
            if (product >> top) & 1 != (1 if exact or not negative else 0):
                continue
            addend = (product >> (top + 1)) + negative << (top + 1)
        elif not negative:
            if exact:
                k = 1 << rng.randint(0, top)
                m = (1 << top) // k
            else:
                k = rng.randint(1, 1 << (top // 2 + 1))
                low = -(-(1 << top) // k)
                high = ((2 << top) - 1) // k
                if low > high:
                    continue
                m = rng.randint(low, high)
            if m >= 1 << 23:
                continue
            ma, mb = (1 << 23) + k, (1 << 23) + m
            product = ma * mb
            addend = product - k * m
        else:
            if exact and top >= 1:
                k = 1 << top
                m = (1 << (23 - top)) - 1
            else:
                k = rng.randint(2, 1 << 13)
                m = ((1 << 23) - (1 << top)) // k
            if not (1 << top) <= (1 << 23) - k * m < (2 << top) or k + m + 1 >= 1 << 23:
                continue
            ma, mb = (1 << 23) + k, (1 << 23) + m
            product = ma * mb
            addend = product + (1 << 23) - k * m
        if addend == 0:
            continue
        shift = addend.bit_length() - 24
        if shift < 0 or addend & ((1 << shift) - 1):
            continue
        exponent_a = rng.randint(110, 140)
        exponent_b = rng.randint(110, 140)
        exponent_c = exponent_a + exponent_b - 150 + shift
        sign = rng.getrandbits(1)
        a = (sign << 31) | (exponent_a << 23) | (ma & 0x7FFFFF)
        b = (exponent_b << 23) | (mb & 0x7FFFFF)
        c = ((sign ^ 1) << 31) | (exponent_c << 23) | ((addend >> shift) & 0x7FFFFF)
        return a, b, c


def power_multiple(rng, low):
    """Return a 24-bit mantissa whose lowest set bit is bit low."""
    return (((1 << 23) | rng.getrandbits(23)) & ~((2 << low) - 1)) | (1 << low)


# integer, ignored fields and illegal micro-ops

def case_int(case):
    rng = case.rng
    case.phase()
    case.load_random(range(0, 10), int_value)
    case.load(10, [e % 40 for e in range(128)])
    case.load(11, [(0xFFFFFF80 + e) & vm.MASK32 for e in range(128)])
    case.load_random(range(12, 32), int_value)
    case.mask_load(0, random_mask(rng, 0.5))
    case.mask_load(1, random_mask(rng, 0.3))
    case.mask_load(2, FULL_MASK ^ 0xF0)
    case.sync()

    case.phase()
    destination = iter(list(range(12, 32)) * 8)
    for func in range(15):
        case.integer(func, next(destination), *rng.sample(range(12), 2))
        case.integer(func, next(destination), *rng.sample(range(12), 2),
                     xi=rng.randrange(3), listed=1)
        case.integer(func, next(destination), rng.randrange(12), 0, scalar=1,
                     scalar_value=int_value(rng))
    for func in (vm.INT_SLL, vm.INT_SRL, vm.INT_SRA):
        case.integer(func, next(destination), 11, 10)
        case.integer(func, next(destination), 11, 0, scalar=1,
                     scalar_value=0xFFFFFFE3)
    case.integer(vm.INT_ADD, 3, 3, 3, xi=2, listed=1)
    case.integer(vm.INT_SUB, 4, 5, 4)
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()

    # illegal micro-ops write nothing
    case.phase()
    case.uop(vm.CLASS_ILLEGAL, vd=5, vs1=1, vs2=2)
    case.uop(vm.CLASS_ILLEGAL, func=0xF, vd=6, vs1=6, vs2=6, xi=2, listed=1)
    for func in range(7, 16):
        case.fp(func, 7, 1, 2, 3)
    case.integer(15, 8, 1, 2)
    case.fp(vm.FP_FADD, 9, 1, 2, reserved=0x00001)
    case.integer(vm.INT_ADD, 9, 1, 2, reserved=0x10000)
    case.gather(12, 1, 10, reserved=0x00100)
    case.scatter(13, 1, 10, reserved=0x08000)
    case.integer(vm.INT_MOV, 14, 1, listed=1, xi=0, reserved=0x1FFFF)
    case.sync()

    # fields that a class ignores
    case.phase()
    case.gather(15, 1, 10, vs3=15, func=5, scalar=1, scalar_value=3)
    case.scatter(16, 2, 10, vs3=16, func=15, scalar=1, scalar_value=7)
    case.load(17, [int_value(rng) for _ in range(128)], func=9, listed=1,
              xi=3, vs1=17, scalar=1)
    case.store(17, func=14, vd=17, listed=1, xi=1)
    case.mask_load(4, random_mask(rng, 0.5), func=3, listed=1, vd=4)
    case.integer(vm.INT_MOV, 18, 2, 31, xi=4, listed=1, scalar=1,
                 scalar_value=0x12345678)
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()

    # scalars from every queue entry: a dense micro-op holds the head of a
    # burst of scalar micro-ops, which therefore pass through the queue's
    # entries in turn, and each run of fourteen carries seven scalars and
    # their complements, so that every entry delivers every scalar bit as
    # 0 and as 1 whatever entry the burst starts in
    burst = random.Random(case.seed * 7919 + 3)
    case.phase(no_gaps=True)
    case.integer(vm.INT_ADD, 12, 0, 1)
    scalars = []
    for _ in range(SCALAR_ROUNDS):
        values = [burst.getrandbits(32) for _ in range(7)]
        scalars += values + [value ^ vm.MASK32 for value in values]
    destinations = list(range(13, 32))
    for position, value in enumerate(scalars):
        source = 12 if position == 0 else burst.randrange(12)
        case.integer(vm.INT_XOR, destinations[position % len(destinations)],
                     source, 0, scalar=1, scalar_value=value)
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()


# gather and scatter

def pair_permutation(rng):
    pairs = [(d, d + 16) for d in list(range(0, 16)) + list(range(32, 48))
             + list(range(64, 80)) + list(range(96, 112))]
    rng.shuffle(pairs)
    values = []
    for low, high in pairs:
        values += [low, high]
    return values


def case_gather_scatter(case):
    rng = case.rng
    case.phase()
    case.load_random([0, 1, 20], int_value)
    case.load(2, [rng.randrange(128) for _ in range(128)])
    case.load(3, [rng.randrange(128, 1 << 32) for _ in range(128)])
    permutation = list(range(128))
    rng.shuffle(permutation)
    case.load(4, permutation)
    halves = list(range(64)) * 2
    rng.shuffle(halves)
    case.load(5, halves)
    case.load(6, pair_permutation(rng))
    case.load(7, [0, 16] * 64)
    case.load(8, [e + 128 * rng.randrange(1 << 25) for e in range(128)])
    case.load_random(list(range(9, 20)) + list(range(21, 32)), int_value)
    case.mask_load(0, random_mask(rng, 0.5))
    case.mask_load(1, 1 << 100)
    case.mask_load(2, random_mask(rng, 0.3))
    case.sync()

    case.phase()
    case.gather(21, 0, 2)
    case.gather(22, 1, 3)
    case.gather(23, 0, 4, xi=0, listed=1)
    case.gather(24, 1, 2, xi=1, listed=1)
    case.gather(25, 0, 7)
    case.gather(26, 0, 8, xi=2, listed=1)
    case.scatter(9, 0, 4)
    case.scatter(10, 1, 6)
    case.scatter(11, 0, 3, xi=0, listed=1)
    case.scatter(12, 1, 5)
    case.scatter(13, 0, 7, xi=2, listed=1)
    case.scatter(14, 1, 8)
    case.scatter(15, 20, 2, xi=1, listed=1)
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()

    # a destination equal to a source is refused
    case.phase()
    case.gather(0, 0, 2)
    case.gather(2, 0, 2, xi=0, listed=1)
    case.scatter(1, 1, 4)
    case.scatter(4, 1, 4, xi=0, listed=1)
    case.gather(27, 1, 6)
    case.scatter(28, 27, 6)
    case.gather(29, 28, 6)
    case.sync()
    case.phase()
    case.check_registers([0, 1, 2, 4, 27, 28, 29])
    case.sync()

    # the third collector entry of a lane, filled from port 1. lanes 1 to 7
    # gather from bank 1 and lane 0 from bank 2, so the first fmadd element
    # of lane 0, with a and b in bank 1, loses its read to their address-unit
    # reads and the next element starts ahead of it. it starts later as Y
    # beside an address-unit read of lane 0, which leaves it entry 2.
    case.phase()
    case.load(24, [16 * rng.randrange(8) + (1 if e % 8 == 0 else 0) for e in range(128)])
    for register in (1, 5, 17):
        case.load(register, unit_values(rng))
    case.mask_load(3, (1 << 40) - 1)
    case.mask_load(4, ((1 << 9) - 1) << 64)
    case.sync()
    case.phase(no_gaps=True)
    case.gather(25, 1, 24, xi=3, listed=1)
    case.gather(26, 1, 24, xi=4, listed=1)
    case.fp(vm.FP_FMADD, 27, 17, 1, 5)
    case.sync()
    case.phase()
    case.check_registers([25, 26, 27])
    case.sync()

    # the same for lane 2, behind lanes 0 and 1 in the bank order. lanes 3 to
    # 7 gather from bank 3, which holds a and b of the first fmadd element of
    # lane 2, and lanes 0 and 1 from bank 13, which holds the index read of
    # the second gather in lane 2. once that read wins, the next element
    # starts as Y, and the first one takes entry 2 beside its address-unit read.
    case.phase()
    offset = [12, 12, 3, 2, 2, 2, 2, 2]
    for register in (27, 28):
        case.load(register, [16 * rng.randrange(8) + offset[e % 8] for e in range(128)])
    case.mask_load(5, 0b111 << 64)
    case.sync()
    case.phase(no_gaps=True)
    case.gather(29, 1, 28, xi=3, listed=1)
    case.gather(30, 1, 27, xi=5, listed=1)
    case.fp(vm.FP_FMADD, 31, 17, 1, 5)
    case.sync()
    case.phase()
    case.check_registers([29, 30, 31])
    case.sync()

    # The same three micro-ops with random index banks and a random set of
    # lanes in the second gather, GATHER_ROUNDS times, from a generator of
    # their own. Between them the rounds bring every lane to start a new Y
    # cell in its third collector entry beside an address-unit read, while
    # its second entry is still busy and its first is free.
    extra = random.Random(case.seed * 7919 + 2)
    for _ in range(GATHER_ROUNDS):
        offset = [extra.randrange(16) for _ in range(8)]
        case.phase()
        for register in (27, 28):
            case.load(register, [16 * extra.randrange(8) + offset[e % 8] for e in range(128)])
        case.mask_load(5, extra.getrandbits(16) << 64)
        case.sync()
        case.phase(no_gaps=True)
        case.gather(29, 1, 28, xi=3, listed=1)
        case.gather(30, 1, 27, xi=5, listed=1)
        case.fp(vm.FP_FMADD, 31, 17, 1, 5)
        case.sync()
        case.phase()
        case.check_registers([29, 30, 31])
        case.sync()

    # rounds of gathers beside FMAs, with index banks chosen per lane. in
    # each round below, a probe saw one lane's port 0 write a gather's source
    # into the lane's third collector entry in the same cycle as port 1 wrote
    # another element's operand a, an order that no other run makes, so that
    # a port-1 write which also reaches the third entry shows in the
    # results. the rounds were picked from streams of
    # random rounds (stream seed, round number) so that together they cover
    # every lane five times. each round depends only on its own draws, so it
    # is drawn again here from its stream.
    case.phase()
    for register in STRESS_POOL:
        case.load(register, unit_values(rng))
    case.sync()
    for stream, number in THIRD_ENTRY_ROUNDS:
        draws = random.Random(stream)
        for _ in range(number):
            third_entry_round(draws)
        emit_third_entry_round(case, third_entry_round(draws))


# five picks for each lane, in the order nw0, nw1, ne0, ne1, se0, se1, sw0,
# sw1; the round (169, 21) serves both ne1 and se0
THIRD_ENTRY_ROUNDS = [(24, 11), (90, 14), (84, 16), (172, 17), (20, 36),
                      (14, 1), (272, 1), (220, 5), (63, 5), (3, 26),
                      (123, 6), (203, 7), (231, 18), (48, 24), (27, 25),
                      (172, 8), (243, 14), (102, 18), (169, 21), (250, 33),
                      (4, 1), (132, 7), (99, 22), (231, 39), (202, 56),
                      (74, 6), (220, 11), (118, 28), (141, 30), (256, 46),
                      (51, 8), (124, 13), (256, 17), (192, 19), (122, 20),
                      (126, 4), (264, 11), (228, 18), (212, 21), (79, 22)]
STRESS_POOL = [1, 5, 9, 17, 21, 25, 13, 3]


def third_entry_round(draws):
    offset = [draws.randrange(16) for _ in range(8)]
    index = {register: [16 * draws.randrange(8) + offset[e % 8] for e in range(128)]
             for register in (27, 28)}
    masks = {5: draws.getrandbits(128) & draws.getrandbits(128),
             3: draws.getrandbits(128),
             4: draws.getrandbits(128)}
    kinds = [("gather", n) for n in range(draws.randrange(1, 4))]
    kinds += [("fmadd", n) for n in range(draws.randrange(1, 4))]
    draws.shuffle(kinds)
    uops = []
    for kind, n in kinds:
        if kind == "gather":
            uops.append((kind, n, draws.choice([27, 28]), draws.choice([3, 4, 5])))
        else:
            sources = [draws.choice(STRESS_POOL) for _ in range(3)]
            xi = None if draws.random() < 0.5 else draws.choice([3, 4, 5])
            uops.append((kind, n, sources, xi))
    return index, masks, uops


def emit_third_entry_round(case, drawn):
    index, masks, uops = drawn
    case.phase()
    for register in (27, 28):
        case.load(register, index[register])
    for xi in (5, 3, 4):
        case.mask_load(xi, masks[xi])
    case.sync()
    case.phase(no_gaps=True)
    for kind, n, sources, xi in uops:
        if kind == "gather":
            case.gather((29, 30, 31)[n], 1, sources, xi=xi, listed=1)
        elif xi is None:
            case.fp(vm.FP_FMADD, (23, 24, 26)[n], *sources)
        else:
            case.fp(vm.FP_FMADD, (23, 24, 26)[n], *sources, xi=xi, listed=1)
    case.sync()
    case.phase()
    case.check_registers(sorted((29, 30, 31)[n] if kind == "gather" else (23, 24, 26)[n]
                                for kind, n, _, _ in uops))
    case.sync()


def unit_values(rng):
    return [(rng.getrandbits(1) << 31) | 0x3F800000 | rng.getrandbits(23) for _ in range(128)]


# load-store beats under back-pressure

def case_lsu(case):
    rng = case.rng
    case.phase(load_gap=60, store_stall=60)
    case.load_random(range(32), int_value)
    case.sync()
    case.phase(load_gap=60, store_stall=60)
    case.check_registers()
    case.sync()

    case.phase(load_gap=40, store_stall=70)
    for _ in range(12):
        register = rng.randrange(32)
        case.store(register)
        case.load(register, [int_value(rng) for _ in range(128)])
        case.store(register)
        case.store(rng.randrange(32))
    case.sync()

    case.phase(no_gaps=True, load_gap=0, store_stall=0)
    for register in range(8):
        case.load(register, [int_value(rng) for _ in range(128)])
        case.store(register)
        case.integer(vm.INT_ADD, register + 8, register, register)
        case.store(register + 8)
    case.sync()

    case.phase(load_gap=80, store_stall=10)
    case.load_random(range(16, 24), int_value)
    case.check_registers(range(16, 24))
    case.sync()
    case.phase(load_gap=10, store_stall=80)
    case.check_registers()
    case.sync()

    # loads that wait for their beats while younger micro-ops pass them
    case.phase(loads_last=True, load_gap=20)
    case.load(24, [int_value(rng) for _ in range(128)])
    for k in range(6):
        case.integer(vm.INT_ADD + k, 8 + k, k, k + 16)
        case.store(k)
    case.load(25, [int_value(rng) for _ in range(128)])
    case.integer(vm.INT_XOR, 14, 1, 2, xi=0, listed=0)
    case.store(15)
    case.sync()
    case.phase()
    case.check_registers([8, 9, 10, 11, 12, 13, 14, 24, 25])
    case.sync()

    # seven loads wait for their beats, and an eighth micro-op still issues.
    # the add ahead of them is still running while they issue, and its slot
    # is the only one left for the xor.
    case.phase(no_gaps=True, loads_last=True, load_gap=0)
    case.integer(vm.INT_ADD, 27, 3, 4)
    for register in range(16, 23):
        case.load(register, [int_value(rng) for _ in range(128)])
    case.integer(vm.INT_XOR, 26, 1, 2)
    case.sync()
    case.phase()
    case.check_registers(list(range(16, 23)) + [26, 27])
    case.sync()


# masks and index registers

def case_mask(case):
    rng = case.rng
    case.phase()
    case.load_random(range(0, 12), int_value)
    case.load_random(range(12, 32), fp_value)
    case.sync()

    case.phase()
    case.mask_load(5, 0)
    case.integer(vm.INT_ADD, 20, 1, 2, xi=5, listed=1)
    case.fp(vm.FP_FMADD, 21, 12, 13, 14, xi=5, listed=1)
    case.gather(22, 1, 2, xi=5, listed=1)
    case.scatter(23, 1, 2, xi=5, listed=1)
    case.mask_load(6, FULL_MASK)
    case.integer(vm.INT_XOR, 24, 3, 4, xi=6, listed=1)
    case.fp(vm.FP_FMUL, 25, 15, 16, xi=6, listed=1)
    case.mask_load(7, random_mask(rng, 0.5))
    case.integer(vm.INT_SUB, 26, 5, 6, xi=7, listed=1)
    case.mask_load(7, random_mask(rng, 0.5))
    case.integer(vm.INT_SUB, 27, 5, 6, xi=7, listed=1)
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()

    # a mask load waits for the older micro-ops that read its register
    case.phase(no_gaps=True)
    case.mask_load(8, random_mask(rng, 0.9))
    case.fp(vm.FP_FMADD, 28, 17, 18, 19, xi=8, listed=1)
    case.mask_load(8, random_mask(rng, 0.5))
    case.fp(vm.FP_FMADD, 29, 17, 18, 19, xi=8, listed=1)
    case.mask_load(8, 1 << 127)
    case.integer(vm.INT_MOV, 30, 7, xi=8, listed=1)
    case.sync()

    # sizes and places of lists
    case.phase()
    shapes = [1, 1 << 127, (1 << 64) | (1 << 63), 0x5555 << 48,
              FULL_MASK ^ (1 << 64), FULL_MASK >> 1, FULL_MASK << 120 & FULL_MASK,
              random_mask(rng, 0.1), random_mask(rng, 0.75), (1 << 16) - 1,
              (1 << 9) - 1, (1 << 8) - 1, (1 << 7) - 1]
    for position, mask in enumerate(shapes):
        xi = (9 + position) % 16
        case.mask_load(xi, mask)
        case.integer(vm.INT_ADD, 20 + position % 8, 8 + position % 4, 0,
                     xi=xi, listed=1, scalar=1, scalar_value=position + 1)
        if position % 4 == 0:
            case.gather(28 + position % 3, 9, 10, xi=xi, listed=1)
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()

    # an illegal mask load takes no mask and leaves its index register
    case.phase()
    case.mask_load(9, random_mask(rng, 0.5))
    case.sync()
    case.phase(no_gaps=True)
    case.mask_load(9, FULL_MASK, reserved=0x00400)
    case.mask_load(10, random_mask(rng, 0.5))
    case.integer(vm.INT_ADD, 20, 1, 2, xi=9, listed=1)
    case.integer(vm.INT_SUB, 21, 3, 4, xi=10, listed=1)
    case.sync()
    case.phase()
    case.check_registers([20, 21])
    case.sync()

    # a mask load must wait for an older listed micro-op that still has its
    # list to read: dense micro-ops ahead of that micro-op hold its list in
    # the element generator, while the mask load's own mask is offered at
    # once and would compress in a few cycles
    # The listed micro-op itself first waits at the head for an older mask
    # load of its register, whose compression takes longer the denser its
    # mask, so that the wait is of both odd and even lengths.
    held = random.Random(case.seed * 7919 + 4)
    for density in (0.2, 0.35, 0.5, 0.65, 0.8, 0.95):
        case.phase(no_gaps=True)
        case.fp(vm.FP_FMADD, 24, 12, 13, 14)
        case.fp(vm.FP_FMADD, 25, 15, 16, 17)
        case.fp(vm.FP_FMADD, 26, 18, 19, 20)
        case.mask_load(12, random_mask(held, density))
        case.integer(vm.INT_ADD, 27, 1, 2, xi=12, listed=1)
        case.mask_load(12, random_mask(held, 0.5))
        case.integer(vm.INT_SUB, 28, 3, 4, xi=12, listed=1)
        case.sync()
        case.phase()
        case.check_registers([24, 25, 26, 27, 28])
        case.sync()


# configuration ring

def ring_every_register(case, value):
    for node in range(vm.NODES):
        for register in range(8):
            case.ring(node, 1, register, value)
            case.ring(node, 0, register, 0xA5)


def case_ring(case):
    rng = case.rng
    case.phase()
    ring_every_register(case, 0xFF)
    ring_every_register(case, 0x00)
    for node in range(vm.NODES):
        case.ring(node, 1, 0, 0x5A ^ node)
    for node in range(vm.NODES):
        case.ring(node, 0, 0, 0x00)
    # frames that no node serves, and frames already served
    case.ring(5, 0, 0, 0x3C)
    case.ring(7, 1, 0, 0xC3)
    case.ring(6, 0, 2, 0x99)
    case.ring_frame_any(vm.ring_header(0, 1, 0, done=1), 0x77)
    case.ring_frame_any(vm.ring_header(3, 0, 1, done=1), 0x66)
    case.ring(0, 0, 0, 0)
    case.sync()

    case.phase()
    case.load_random(range(0, 32), fp_value)
    case.mask_load(0, random_mask(rng, 0.5))
    case.mask_load(1, random_mask(rng, 0.3))
    case.sync()
    case.phase()
    for k in range(24):
        case.fp(k % 7, 8 + k % 24, *rng.sample(range(8), 3), xi=k % 2,
                listed=1 if k % 3 else 0)
    case.integer(vm.INT_MOV, 31, 0, xi=1, listed=1)
    case.uop(vm.CLASS_ILLEGAL)
    case.sync()
    case.phase()
    for node in range(vm.NODES):
        for register in range(1, 5):
            case.ring(node, 0, register, 0)
    case.sync()

    # node 0 hold bit stops the micro-op port
    case.phase()
    case.ring(0, 1, 0, 0x01)
    case.sync()
    case.phase(idle=200, blocked=300)
    for k in range(6):
        case.fp(vm.FP_FADD, 16 + k, k, k + 1)
    case.ring(0, 0, 0, 0, delay=300)
    case.ring(0, 1, 0, 0xFE, delay=300)
    case.sync()
    case.phase()
    case.check_registers()
    case.ring(0, 0, 0)
    case.sync()

    # back-to-back writes of the hold bit leave the last value in the core
    case.phase()
    case.ring(0, 1, 0, 0x01)
    case.ring(0, 1, 0, 0x00)
    case.sync()
    case.phase(idle=200)
    for k in range(4):
        case.integer(vm.INT_XOR, 26 + k, k, k + 8)
    case.sync()
    case.phase()
    case.ring(0, 1, 0, 0x00)
    case.ring(0, 1, 0, 0x01)
    case.sync()
    case.phase(idle=200, blocked=300)
    case.integer(vm.INT_AND, 30, 1, 2)
    case.ring(0, 1, 0, 0x00, delay=300)
    case.sync()
    case.phase()
    case.check_registers(range(26, 31))
    case.sync()

    case.phase()
    for node in range(vm.NODES):
        case.ring(node, 0, 1, 0)
    case.ring(0, 0, 2, 0)
    case.sync()

    # a data byte that follows its header late
    case.phase()
    for node in range(vm.NODES):
        gap = 1 + 3 * node
        case.ring(node, 1, 0, 0x03 ^ node, gap=gap)
        case.ring(node, 0, 0, gap=gap)
        case.ring(node, 0, 1, gap=gap)
        case.ring(node, 0, 2, gap=gap + 1)
        case.ring(node, 0, 5, 0x3C, gap=gap)
    case.ring(5, 0, 1, 0x5A, gap=7)
    case.ring(0, 1, 0, 0x00, gap=20)
    case.sync()

    # data bytes later than the handshake
    # a STAT0 handshake takes about five ring cycles, so with these gaps the
    # snapshot is ready while its data byte is still on the way
    case.phase()
    for gap in (12, 20, 40):
        for node in range(vm.NODES):
            case.ring(node, 0, 1, gap=gap)
    case.ring(0, 1, 0, 0x00, gap=40)
    case.ring(0, 0, 1, gap=40)
    case.ring(0, 0, 0, 0x96, gap=40)
    case.ring(0, 0, 2, gap=40)
    case.ring(0, 1, 1, 0x55, gap=40)
    case.ring(0, 0, 5, 0x3C, gap=40)
    case.ring(5, 0, 1, 0x5A, gap=40)
    case.sync()

    # node 0 snapshots spaced 100 core cycles apart. the ring clock drifts
    # against core_clk, so the snapshots fall on odd and even core cycles.
    case.phase()
    for k in range(24):
        case.ring(0, 0, 1, delay=100 * k)
        case.ring(0, 0, 3)
    case.sync()

    # a CTRL write starts a handshake but takes no new snapshot: after 300
    # completions and 320 elements a partition, and a CTRL write to every
    # node, STAT1 and STAT2 still return the bytes of the last STAT0 read.
    # the reads wait until the handshakes have ended.
    case.phase()
    for node in range(vm.NODES):
        case.ring(node, 0, 1)
    case.sync()
    case.phase()
    for _ in range(300):
        case.uop(vm.CLASS_ILLEGAL)
    for k in range(10):
        case.integer(vm.INT_ADD, 20 + k, k, k + 1)
    case.sync()
    case.phase()
    for node in range(vm.NODES):
        case.ring(node, 1, 0, 0x00)
    case.sync()
    case.phase()
    for node in range(vm.NODES):
        case.ring(node, 0, 2, delay=100 if node == 0 else 0)
        case.ring(node, 0, 3)
    case.sync()

    # a hold write that meets no handshake stops the micro-op port within one
    # ring cycle and four core cycles of the ring edge that takes its data
    # byte. Each round first writes the CTRL of a partition node, a frame that
    # passes node 0 and starts no handshake there, and writes hold only once
    # every earlier handshake has ended; the write clearing hold ends the
    # round. Micro-ops are offered in every cycle, and the rounds start at
    # different points of the ring clock's drift.
    for k in range(8):
        case.phase(no_gaps=True)
        case.ring(1 + k % 4, 1, 0, 0x00)
        for _ in range(200):
            case.uop(vm.CLASS_ILLEGAL)
        case.ring(0, 1, 0, 0x01, delay=100 + 3 * k, flags=RING_PROMPT)
        case.ring(0, 1, 0, 0x00, delay=220 + 3 * k)
        case.sync()


# core reset

def case_core_reset(case):
    rng = case.rng
    case.phase()
    case.load_random(range(0, 16), fp_value)
    case.load(16, [rng.randrange(128) for _ in range(128)])
    for xi in range(4):
        case.mask_load(xi, random_mask(rng, 0.5))
    case.ring(1, 1, 0, 0x02)
    case.sync()

    # reset in mid-traffic
    case.phase()
    for k in range(12):
        case.fp(k % 7, 20 + k % 8, *rng.sample(range(16), 3), xi=k % 4,
                listed=k % 2)
        if k % 3 == 0:
            case.gather(28, 1, 16, xi=k % 4, listed=1)
            case.store(rng.randrange(16))
        if k % 4 == 1:
            case.load(29, [fp_value(rng) for _ in range(128)])
            case.mask_load(4 + k % 4, random_mask(rng, 0.5))
    case.core_reset(delay=60, length=12)

    # every port in the first cycle after the reset
    case.phase(first_cycle=True)
    case.integer(vm.INT_ADD, 14, 1, 2, xi=0, listed=1)
    case.mask_load(5, 0)
    case.fp(vm.FP_FMADD, 15, 1, 2, 3, xi=5, listed=1)
    case.load(19, [fp_value(rng) for _ in range(128)])
    case.store(3)
    case.mask_load(6, random_mask(rng, 0.5))
    case.fp(vm.FP_FMUL, 13, 4, 5, xi=6, listed=1)
    case.sync()
    case.phase()
    case.check_registers()
    case.ring(1, 0, 0)
    case.sync()
    case.phase()
    case.load_random(range(20, 30), fp_value)
    case.sync()
    case.phase()
    case.check_registers(range(20, 30))
    case.sync()
    case.phase()
    for node in range(vm.NODES):
        case.ring(node, 0, 1)
    case.sync()

    # every input port busy at the edge where the core reset begins
    case.phase(no_gaps=True, load_gap=0, store_stall=100)
    case.store(3)
    for k in range(3):
        case.load(24 + k, [fp_value(rng) for _ in range(128)])
    for k in range(40):
        case.mask_load(8 + k % 4, 0)
        case.integer(vm.INT_ADD, 20, 1, 2, xi=12, listed=1)
    case.core_reset(delay=28, length=8)
    case.phase()
    case.load_random(range(20, 28), fp_value)
    case.sync()
    case.phase()
    case.check_registers(range(20, 28))
    case.sync()

    # status read in flight when the core reset begins
    count = case.model.completed
    assert 0 < count < 256
    case.phase()
    case.ring(0, 0, 1, expected=count, other=0)
    case.core_reset(delay=10, length=30)
    case.phase()
    case.ring(0, 0, 2)
    case.sync()

    # status read sent during a core reset
    case.phase()
    case.ring(0, 0, 1, expected=0,
              flags=RING_IN_CORE_RESET | RING_AFTER_CORE_RESET)
    case.ring(2, 0, 1, expected=0, flags=RING_AFTER_CORE_RESET)
    case.core_reset(delay=5, length=200)

    # ring write during a core reset reloads after it
    case.phase()
    case.ring(0, 1, 0, 0x01, flags=RING_IN_CORE_RESET)
    case.core_reset(delay=5, length=120)
    case.phase(idle=200, blocked=300)
    case.integer(vm.INT_ADD, 30, 1, 2)
    case.ring(0, 0, 0, delay=300)
    case.ring(0, 1, 0, 0x00, delay=300)
    case.sync()
    case.phase()
    case.check_registers()
    case.ring(1, 0, 0)
    case.sync()

    # one-cycle core resets while the lanes are busy, each followed by a
    # micro-op in the first cycle after it
    for delay in range(12, 24, 3):
        case.phase(no_gaps=True)
        case.fp(vm.FP_FMADD, 20, 1, 2, 3)
        case.core_reset(delay=delay, length=1)
        case.phase(first_cycle=True)
        case.integer(vm.INT_ADD, 21, 4, 5)
        case.sync()
        case.phase()
        case.check_registers([21])
        case.sync()

    # one- and two-cycle core resets while a store reads its beats, with and
    # without back-pressure, each followed by a store in the first cycle after
    # it. reads in flight at the reset must not reach the store port.
    for length in (1, 2):
        for stall in (0, 50):
            for delay in range(4, 24, 3):
                case.phase(no_gaps=True, store_stall=stall)
                case.store(delay % 16)
                case.core_reset(delay=delay, length=length)
                case.phase(first_cycle=True)
                case.store(15 - delay % 16)
                case.sync()

    # hold set well before ten core resets at stepped delays, each of which
    # must reload it
    case.phase()
    case.ring(0, 1, 0, 0x01)
    case.sync()
    for delay in range(8, 36, 3):
        case.phase()
        case.core_reset(delay=delay, length=10)
    case.phase(idle=200, blocked=300)
    case.integer(vm.INT_SUB, 31, 3, 4)
    case.ring(0, 1, 0, 0x00, delay=300)
    case.sync()
    case.phase()
    case.check_registers([30, 31])
    case.sync()


# ring reset

def case_ring_reset(case):
    rng = case.rng
    case.phase()
    case.load_random(range(0, 32), fp_value)
    for xi in range(3):
        case.mask_load(xi, random_mask(rng, 0.5))
    for node, value in enumerate([0, 3, 2, 1, 3]):
        case.ring(node, 1, 0, value)
    case.sync()

    # reset in mid-traffic with a frame on the ring
    case.phase()
    for k in range(40):
        case.fp(k % 7, 12 + k % 20, *rng.sample(range(12), 3), xi=k % 3,
                listed=1 if k % 4 else 0)
    case.ring(2, 0, 0, delay=20)
    case.ring_frame_any(vm.ring_header(3, 0, 0), 0, flags=RING_DROPPED)
    case.ring_reset(after=2, length=5)
    case.ring(1, 0, 0)
    for node in range(vm.NODES):
        case.ring(node, 0, 0)
    case.ring(3, 1, 0, 0x01)
    case.ring(3, 0, 0)
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()

    # a reset with no frame on the ring returns the core copies too
    case.phase()
    case.ring(0, 1, 0, 0x01)
    case.sync()
    case.phase(idle=200, blocked=300)
    for k in range(4):
        case.integer(vm.INT_OR, 28 + k, k, k + 4)
    case.ring_reset(after=0, length=3, delay=300)
    case.ring(0, 0, 0)
    case.sync()
    case.phase()
    case.check_registers(range(28, 32))
    case.sync()
    case.phase()
    for node in range(vm.NODES):
        case.ring(node, 0, 1)
        case.ring(node, 0, 0)
    case.sync()

    # a ring reset clears the snapshot that STAT1 to STAT3 return, even when
    # the last handshake before it carried a snapshot
    assert case.model.partition_elements[0] >> 8, "partition count below 256"
    case.phase()
    for node in range(vm.NODES):
        case.ring(node, 0, 1)
        case.ring(node, 0, 2)
    case.ring_reset(after=0, length=3)
    for node in range(vm.NODES):
        for register in (2, 3, 4):
            case.ring(node, 0, register)
    case.sync()

    # a core reset that begins while a status read is acknowledged holds the
    # acknowledge, and a ring reset inside it must still clear the snapshot.
    # the delays step across the few cycles in which the acknowledge is high.
    for delay in range(12, 33, 4):
        case.phase()
        for k in range(10):
            case.integer(vm.INT_ADD, 20 + k % 8, k % 8, 8 + k % 8)
        case.sync()
        count = case.model.partition_elements[0]
        assert count >> 8, "partition count below 256"
        case.phase()
        case.ring(1, 0, 1, expected=count & 0xFF, other=0)
        case.ring_reset(after=0, length=3)
        for register in (2, 3, 4):
            case.ring(1, 0, register)
        case.core_reset(delay=delay, length=200)

    # a status read held across a core reset, with its data byte sent after
    # the reload handshake that follows the reset. a snapshot taken before the
    # reset must come back unchanged by that handshake. the delays step from
    # before the core takes the request to after the handshake has ended.
    for delay in (10, 16, 22, 28, 60):
        case.phase()
        for k in range(10):
            case.integer(vm.INT_ADD, 20 + k % 8, k % 8, 8 + k % 8)
        case.sync()
        count = case.model.partition_elements[0]
        assert count & 0xFF, "byte 0 of the partition count is 0"
        case.phase()
        case.ring(1, 0, 1, expected=count & 0xFF, other=0, gap=80)
        case.core_reset(delay=delay, length=40)

    # a status read that arrives while the reload handshake after a ring
    # reset still runs waits for the next handshake. a second ring reset
    # before that handshake starts drops the read with its frame, so STAT1 to
    # STAT3 read 0 afterwards. the delays step across the cycles in which the
    # read waits, at every partition node, with resets of one and three edges.
    case.phase()
    for k in range(12):
        case.integer(vm.INT_ADD, 20 + k % 8, k % 8, 8 + k % 8)
    case.sync()
    for node in range(1, vm.NODES):
        count = case.model.partition_elements[vm.NODE_PARTITION[node]]
        assert count >> 8, "partition count below 256"
        for after in range(2, 10):
            for length in (1, 3):
                case.phase()
                case.ring_reset(after=0, length=3)
                case.ring_frame_any(vm.ring_header(node, 0, 1), 0,
                                    flags=RING_DROPPED)
                case.ring_reset(after=after, length=length)
                # STAT1 again once the handshake that follows the reset ends
                for register in (2, 3, 4, 2):
                    case.ring(node, 0, register)
                case.sync()

    # both resets in set orders, as at power-up
    reset_orders(case)


# both resets together

def traffic_after_resets(case):
    rng = case.rng
    destinations = rng.sample(range(8, 32), 5)
    case.phase()
    for destination in destinations[:4]:
        case.integer(rng.choice([vm.INT_ADD, vm.INT_XOR, vm.INT_SUB]), destination,
                     *rng.sample(range(8), 2))
    case.ring(0, 0, 0)
    case.sync()
    case.phase()
    case.ring(0, 1, 0, 0x01)
    case.sync()
    case.phase(idle=100, blocked=150)
    case.integer(vm.INT_OR, destinations[4], *rng.sample(range(8), 2))
    case.ring(0, 1, 0, 0x00, delay=150)
    case.sync()
    case.phase()
    case.check_registers(destinations)
    case.sync()


def resets_after_hold(case, offset, **fields):
    """Load hold into the core copy, then end the phase with both resets."""
    case.phase()
    case.ring(0, 1, 0, 0x01)
    case.reset_pair(offset, **fields)
    traffic_after_resets(case)


def reset_orders(case):
    case.phase()
    case.load_random(range(0, 8), int_value)
    case.sync()

    # the reload request raised by a long core reset carries hold, and the
    # core reset ends 0 to 2 cycles after the ring reset is sampled
    for offset in range(3):
        resets_after_hold(case, offset)

    # the same with ring_clk stopped, so that the core reset ends before any
    # ring edge samples the ring reset
    for lead, stop in ((0, 20), (1, 60), (4, 8)):
        resets_after_hold(case, lead, ring_stop=stop)

    # core resets of one and of three edges after the ring reset is sampled
    for core_edges in (1, 3):
        for offset in range(3):
            resets_after_hold(case, offset, core_edges=core_edges)

    # a ring reset of one edge, and ring resets that end first, so that the
    # reload after them meets the end of the core reset
    for offset in range(3):
        resets_after_hold(case, offset, ring_edges=1)
    for offset in (12, 20, 40):
        resets_after_hold(case, offset, ring_edges=3)

    # one edge of each reset
    for offset in (0, 2):
        resets_after_hold(case, offset, core_edges=1, ring_edges=1)


# review cases and the scoreboard

def case_hazards(case):
    rng = case.rng
    case.phase()
    case.load_random(range(0, 24), fp_value)
    case.load(24, [rng.randrange(128) for _ in range(128)])
    case.mask_load(0, (1 << 16) - 1)
    case.mask_load(1, 1 << 8)
    case.mask_load(2, random_mask(rng, 0.5))
    case.mask_load(3, 1)
    case.sync()

    # dense in-place FMA at peak rate, elements e and e+64 share a word
    case.phase(no_gaps=True)
    case.fp(vm.FP_FMADD, 1, 1, 9, 10)
    case.fp(vm.FP_FMADD, 2, 2, 11, 12)
    case.fp(vm.FP_FMADD, 3, 3, 13, 14)
    case.fp(vm.FP_FMADD, 1, 1, 9, 10)
    case.fp(vm.FP_FNMADD, 4, 15, 4, 4)
    case.sync()

    # three-source streams on registers that share banks
    case.phase(no_gaps=True)
    for k in range(8):
        case.fp(vm.FP_FMADD, 24 + k, k, k + 16, k + (16 if k % 2 else 0))
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()

    # a single-source element behind dense FMAs in the same lane
    case.phase(no_gaps=True)
    for k in range(7):
        case.fp(vm.FP_FMADD, 25 + k, k, k + 8, k + 16)
    case.integer(vm.INT_MOV, 5, 23, xi=3, listed=1)
    case.sync()

    # short micro-ops behind long ones
    case.phase(no_gaps=True)
    case.fp(vm.FP_FADD, 6, 7, 8, xi=0, listed=1)
    case.fp(vm.FP_FADD, 9, 10, 11, xi=1, listed=1)
    case.fp(vm.FP_FMUL, 12, 13, 14)
    case.integer(vm.INT_MOV, 15, 16, xi=3, listed=1)
    case.integer(vm.INT_MOV, 16, 17, xi=3, listed=1)
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()

    # read after write, write after read, write after write
    case.phase()
    case.load(24, [rng.randrange(256) for _ in range(128)])
    case.fp(vm.FP_FADD, 20, 1, 2)
    case.fp(vm.FP_FMUL, 21, 20, 3)
    case.fp(vm.FP_FSUB, 1, 21, 20, xi=2, listed=1)
    case.fp(vm.FP_FMADD, 22, 1, 20, 21)
    case.integer(vm.INT_MOV, 20, 4, xi=0, listed=1)
    case.integer(vm.INT_MOV, 20, 5, xi=1, listed=1)
    case.store(20)
    case.load(20, [fp_value(rng) for _ in range(128)])
    case.fp(vm.FP_FADD, 23, 20, 22)
    case.store(23)
    case.load(23, [fp_value(rng) for _ in range(128)])
    case.mask_load(2, random_mask(rng, 0.5))
    case.fp(vm.FP_FMUL, 2, 23, 20, xi=2, listed=1)
    case.scatter(3, 2, 24)
    case.gather(4, 3, 24)
    case.scatter(3, 4, 24, xi=2, listed=1)
    case.fp(vm.FP_FADD, 5, 3, 4)
    case.sync()
    case.phase()
    case.check_registers()
    case.sync()

    # A mask load reads no vector register, so it issues right behind a dense
    # operation that writes the register named in its unused fields. An empty
    # mask compresses in 1 cycle and a full one in 17, while 128 elements need
    # at least 16 cycles of grants (24 with three sources) and 10 more to reach
    # their banks, so the mask load must complete first. The older operation
    # waits at the head on a read after write, so that the mask load is queued
    # behind it when it issues.
    case.phase(no_gaps=True)
    case.integer(vm.INT_ADD, 20, 1, 2)
    older = case.fp(vm.FP_FADD, 21, 20, 3)
    case.mask_load(5, 0, vs1=21, overtakes=older)
    case.sync()
    case.phase(no_gaps=True)
    case.integer(vm.INT_SUB, 22, 4, 5)
    older = case.fp(vm.FP_FMADD, 23, 22, 6, 7)
    case.mask_load(6, FULL_MASK, vd=23, vs1=23, vs2=23, vs3=23, overtakes=older)
    case.sync()
    case.phase()
    case.check_registers([20, 21, 22, 23])
    case.sync()

    # fma reading vs3 from an older micro-op in flight, with the writer in
    # each slot. single-element micro-ops fill the lower slots, and an empty
    # listed micro-op between writer and fma has the fma checked against the
    # writer's slot rather than against the head. the writer's scalar
    # changes in every phase, so a stale vs3 shows in the store.
    case.phase()
    case.load_random(range(8, 12), fp_value)
    case.mask_load(7, 0)
    case.mask_load(8, (1 << 16) - 1)
    case.sync()
    for slot in range(8):
        for written in (12, 28):
            case.phase(no_gaps=True)
            for k in range(slot):
                case.integer(vm.INT_ADD, k, 8, 9, xi=3, listed=1)
            case.fp(vm.FP_FADD, written, 8, 0, xi=8, listed=1, scalar=1,
                    scalar_value=fp_value_normal(rng))
            case.integer(vm.INT_ADD, 7, 10, 11, xi=7, listed=1)
            case.fp(vm.FP_FMADD, 20, 10, 11, written, xi=8, listed=1)
            case.store(20)
            case.sync()

    # a load into the register that an older dense FMA reads as vs3, with the
    # FMA in each slot. load beats take their banks ahead of every lane and
    # the FMA reads vs3 last in each element, so a load issued early would
    # overwrite elements that the FMA has still to read. vs3 is 17 and 26,
    # which differ in every bit but bit 4. an empty listed micro-op between
    # them has the load checked against the FMA's slot, not against the head.
    later = random.Random(case.seed * 7919 + 5)
    for slot in range(8):
        for source in (17, 26):
            case.phase(no_gaps=True)
            for k in range(slot):
                case.integer(vm.INT_ADD, k, 8, 9, xi=3, listed=1)
            case.fp(vm.FP_FMADD, 21, 10, 11, source)
            case.integer(vm.INT_ADD, 7, 10, 11, xi=7, listed=1)
            case.load(source, [fp_value(later) for _ in range(128)])
            case.sync()
            case.phase()
            case.check_registers([21, source])
            case.sync()


# sustained workload and figures

def case_workload(case):
    rng = case.rng
    case.phase(no_gaps=True, load_gap=0, store_stall=0)
    case.load_random(range(0, 8), fp_value)
    for register in range(8, 12):
        case.load(register, [rng.randrange(128) for _ in range(128)])
    case.load_random(range(12, 32), fp_value)
    for xi in range(4):
        case.mask_load(xi, random_mask(rng, 0.5))
    case.mask_load(4, 1 << 37)
    case.sync()

    case.phase(figure=FIGURE_LATENCY, idle=40)
    case.gather(12, 0, 8, xi=4, listed=1)
    case.sync()

    case.phase(no_gaps=True, figure=FIGURE_EW)
    functions = [vm.FP_FADD, vm.FP_FSUB, vm.FP_FMUL]
    for k in range(96):
        vs1, vs2 = rng.sample(range(8), 2)
        case.fp(functions[k % 3], 12 + k % 20, vs1, vs2, xi=k % 4, listed=1)
    case.sync()

    case.phase(no_gaps=True, figure=FIGURE_GATHER)
    for k in range(64):
        case.gather(12 + k % 20, rng.randrange(8), 8 + k % 4, xi=(k + 1) % 4,
                    listed=1)
    case.sync()

    case.phase(no_gaps=True, load_gap=0, store_stall=0)
    case.check_registers()
    case.sync()


# random mix

def case_random(case):
    # v30 and v31 hold permutations and are never written, so scatters
    # never collide and every result stays known
    rng = case.rng
    case.phase()
    for register in range(30):
        if register % 4 == 3:
            case.load(register, [rng.randrange(256) for _ in range(128)])
        elif register % 2:
            case.load(register, [int_value(rng) for _ in range(128)])
        else:
            case.load(register, [fp_value(rng) for _ in range(128)])
    case.load(30, pair_permutation(rng))
    case.load(31, rng.sample(range(128), 128))
    for xi in range(16):
        case.mask_load(xi, random_mask(rng, rng.choice([0.0, 0.1, 0.5, 0.9, 1.0])))
    case.sync()

    for _ in range(6):
        case.phase(uop_gap=rng.choice([0, 10, 40]), load_gap=rng.choice([0, 30, 60]),
                   store_stall=rng.choice([0, 30, 60]))
        for _ in range(40):
            choice = rng.random()
            vd = rng.randrange(30)
            vs1, vs2, vs3 = (rng.randrange(32) for _ in range(3))
            xi = rng.randrange(16)
            listed = rng.randrange(2)
            scalar = 1 if rng.random() < 0.15 else 0
            value = int_value(rng)
            if choice < 0.3:
                case.fp(rng.randrange(7), vd, vs1, vs2, vs3, xi=xi, listed=listed,
                        scalar=scalar, scalar_value=value)
            elif choice < 0.55:
                case.integer(rng.randrange(15), vd, vs1, vs2, xi=xi,
                             listed=listed, scalar=scalar, scalar_value=value)
            elif choice < 0.65:
                case.gather(vd, vs1, vs2, xi=xi, listed=listed)
            elif choice < 0.72:
                case.scatter(vd, vs1, rng.choice([30, 31]), xi=xi, listed=listed)
            elif choice < 0.8:
                case.load(vd, [int_value(rng) for _ in range(128)])
            elif choice < 0.88:
                case.store(vs1)
            elif choice < 0.96:
                case.mask_load(xi, random_mask(rng, rng.random()))
            elif choice < 0.98:
                case.fp(rng.randrange(7, 16), vd, vs1, vs2, vs3)
            else:
                case.uop(vm.CLASS_ILLEGAL, vd=vd)
        case.sync()
    case.phase()
    case.check_registers()
    case.sync()


CASES = {
    "fp": case_fp,
    "int": case_int,
    "gather_scatter": case_gather_scatter,
    "lsu": case_lsu,
    "mask": case_mask,
    "ring": case_ring,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "hazards": case_hazards,
    "workload": case_workload,
    "random_1": case_random,
    "random_2": case_random,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for number, (name, build) in enumerate(CASES.items()):
        case = Case(name, arguments.seed * 1000 + number)
        build(case)
        case.write(out / (name + ".hex"))
        print("%-16s %6d records %5d micro-ops" % (name, len(case.lines), case.tag))


if __name__ == "__main__":
    main()
