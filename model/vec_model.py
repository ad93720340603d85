"""Reference model of the Lampang-VEC cluster at the level of its ports.

Micro-ops take effect one after another in acceptance order, which is what the
scoreboard guarantees for every value that can be seen at the ports.  An
element of a vector register holds an int (known), None (unknown, for example
not yet loaded) or a frozenset of the values it may hold after a scatter
collision.
"""

ELEMENTS = 128
VREGS = 32
XREGS = 16
LANES = 8
BANKS = 16
BEATS = 16
BEAT_ELEMENTS = 8
NODES = 5

CLASS_FP = 0
CLASS_INT = 1
CLASS_GATHER = 2
CLASS_SCATTER = 3
CLASS_LOAD = 4
CLASS_STORE = 5
CLASS_MASK = 6
CLASS_ILLEGAL = 7

FP_FMADD = 0
FP_FMSUB = 1
FP_FNMSUB = 2
FP_FNMADD = 3
FP_FADD = 4
FP_FSUB = 5
FP_FMUL = 6
FP_NAMES = ["fmadd", "fmsub", "fnmsub", "fnmadd", "fadd", "fsub", "fmul"]

INT_ADD = 0
INT_SUB = 1
INT_AND = 2
INT_OR = 3
INT_XOR = 4
INT_SLL = 5
INT_SRL = 6
INT_SRA = 7
INT_MIN = 8
INT_MAX = 9
INT_MINU = 10
INT_MAXU = 11
INT_SLT = 12
INT_SLTU = 13
INT_MOV = 14
INT_NAMES = ["add", "sub", "and", "or", "xor", "sll", "srl", "sra", "min",
             "max", "minu", "maxu", "slt", "sltu", "mov"]

STATUS_DONE = 0
STATUS_ILLEGAL = 1
STATUS_OVERLAP = 2

CANONICAL_NAN = 0x7FC00000
MASK32 = 0xFFFFFFFF


# element placement

def bank_of(register, element):
    return ((element % 64) + register) % BANKS


def word_of(register, element):
    return 4 * register + (element % 64) // 16


def half_of(element):
    return 1 if element >= 64 else 0


def partition_of_lane(lane):
    return lane // 2


# ring order of the nodes: master, then u_part_nw, u_part_ne, u_part_se, u_part_sw
NODE_PARTITION = [None, 0, 1, 3, 2]


# binary32 fused multiply-add, exact and rounded once

def _decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", sign, 0, 0) if fraction else ("inf", sign, 0, 0)
    if exponent == 0:
        return ("finite", sign, fraction, -149)
    return ("finite", sign, fraction | (1 << 23), exponent - 150)


def _infinity(sign):
    return (sign << 31) | 0x7F800000


def round_binary32(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to nearest even."""
    lead = magnitude.bit_length() - 1 + exponent
    quantum = max(lead - 23, -149)
    if exponent >= quantum:
        mantissa = magnitude << (exponent - quantum)
    else:
        shift = quantum - exponent
        mantissa = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and mantissa & 1):
            mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        quantum += 1
    if mantissa >= 1 << 23:
        biased = quantum + 150
        if biased >= 0xFF:
            return _infinity(sign)
        return (sign << 31) | (biased << 23) | (mantissa - (1 << 23))
    return (sign << 31) | mantissa


def fma32(a, b, c, negate_product=False, negate_addend=False):
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    kind_c, sign_c, mant_c, exp_c = _decode(c)
    if "nan" in (kind_a, kind_b, kind_c):
        return CANONICAL_NAN
    sign_p = sign_a ^ sign_b ^ (1 if negate_product else 0)
    sign_c ^= 1 if negate_addend else 0

    # infinities
    zero_a = kind_a == "finite" and mant_a == 0
    zero_b = kind_b == "finite" and mant_b == 0
    if (kind_a == "inf" and zero_b) or (kind_b == "inf" and zero_a):
        return CANONICAL_NAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_c == "inf" and sign_c != sign_p:
            return CANONICAL_NAN
        return _infinity(sign_p)
    if kind_c == "inf":
        return _infinity(sign_c)

    # exact sum
    mant_p = mant_a * mant_b
    exp_p = exp_a + exp_b
    if mant_p == 0 and mant_c == 0:
        return (sign_p & sign_c) << 31
    if mant_p == 0:
        exp_p = exp_c
    if mant_c == 0:
        exp_c = exp_p
    base = min(exp_p, exp_c)
    total = (-1 if sign_p else 1) * (mant_p << (exp_p - base))
    total += (-1 if sign_c else 1) * (mant_c << (exp_c - base))
    if total == 0:
        return 0
    return round_binary32(1 if total < 0 else 0, abs(total), base)


ONE = 0x3F800000
NEGATIVE_ZERO = 0x80000000


def fp_op(func, a, b, c):
    if func == FP_FMADD:
        return fma32(a, b, c)
    if func == FP_FMSUB:
        return fma32(a, b, c, negate_addend=True)
    if func == FP_FNMSUB:
        return fma32(a, b, c, negate_product=True)
    if func == FP_FNMADD:
        return fma32(a, b, c, negate_product=True, negate_addend=True)
    if func == FP_FADD:
        return fma32(a, ONE, b)
    if func == FP_FSUB:
        return fma32(a, ONE, b, negate_addend=True)
    if func == FP_FMUL:
        return fma32(a, b, NEGATIVE_ZERO)
    raise ValueError("no floating-point function %d" % func)


# integer functions

def _signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def int_op(func, a, b):
    shift = b & 31
    if func == INT_ADD:
        return (a + b) & MASK32
    if func == INT_SUB:
        return (a - b) & MASK32
    if func == INT_AND:
        return a & b
    if func == INT_OR:
        return a | b
    if func == INT_XOR:
        return a ^ b
    if func == INT_SLL:
        return (a << shift) & MASK32
    if func == INT_SRL:
        return a >> shift
    if func == INT_SRA:
        return (_signed(a) >> shift) & MASK32
    if func == INT_MIN:
        return a if _signed(a) <= _signed(b) else b
    if func == INT_MAX:
        return a if _signed(a) >= _signed(b) else b
    if func == INT_MINU:
        return min(a, b)
    if func == INT_MAXU:
        return max(a, b)
    if func == INT_SLT:
        return 1 if _signed(a) < _signed(b) else 0
    if func == INT_SLTU:
        return 1 if a < b else 0
    if func == INT_MOV:
        return a
    raise ValueError("no integer function %d" % func)


FP_SOURCES = {FP_FMADD: 3, FP_FMSUB: 3, FP_FNMSUB: 3, FP_FNMADD: 3,
              FP_FADD: 2, FP_FSUB: 2, FP_FMUL: 2}


# micro-op format

def encode_uop(cls, func=0, vd=0, vs1=0, vs2=0, vs3=0, xi=0, listed=0,
               scalar=0, tag=0, reserved=0):
    word = cls & 7
    word |= (func & 0xF) << 3
    word |= (vd & 31) << 7
    word |= (vs1 & 31) << 12
    word |= (vs2 & 31) << 17
    word |= (vs3 & 31) << 22
    word |= (xi & 15) << 27
    word |= (listed & 1) << 31
    word |= (scalar & 1) << 32
    word |= (tag & 0x3FFF) << 33
    word |= (reserved & 0x1FFFF) << 47
    return word


class Uop:
    def __init__(self, word):
        self.word = word
        self.cls = word & 7
        self.func = (word >> 3) & 0xF
        self.vd = (word >> 7) & 31
        self.vs1 = (word >> 12) & 31
        self.vs2 = (word >> 17) & 31
        self.vs3 = (word >> 22) & 31
        self.xi = (word >> 27) & 15
        self.listed = (word >> 31) & 1
        self.scalar = (word >> 32) & 1
        self.tag = (word >> 33) & 0x3FFF
        self.reserved = (word >> 47) & 0x1FFFF

    def status(self):
        if self.cls == CLASS_ILLEGAL or self.reserved:
            return STATUS_ILLEGAL
        if self.cls == CLASS_FP and self.func not in FP_SOURCES:
            return STATUS_ILLEGAL
        if self.cls == CLASS_INT and self.func > INT_MOV:
            return STATUS_ILLEGAL
        if self.cls in (CLASS_GATHER, CLASS_SCATTER):
            if self.vd in (self.vs1, self.vs2):
                return STATUS_OVERLAP
        return STATUS_DONE

    def reads(self):
        """Vector registers read, as the scoreboard sees them."""
        if self.status() != STATUS_DONE:
            return set()
        if self.cls == CLASS_FP:
            sources = {self.vs1}
            if not self.scalar:
                sources.add(self.vs2)
            if FP_SOURCES[self.func] == 3:
                sources.add(self.vs3)
            return sources
        if self.cls == CLASS_INT:
            if self.func == INT_MOV:
                return {self.vs1}
            return {self.vs1} if self.scalar else {self.vs1, self.vs2}
        if self.cls in (CLASS_GATHER, CLASS_SCATTER):
            return {self.vs1, self.vs2}
        if self.cls == CLASS_STORE:
            return {self.vs1}
        return set()

    def writes(self):
        if self.status() != STATUS_DONE:
            return set()
        if self.cls in (CLASS_FP, CLASS_INT, CLASS_GATHER, CLASS_SCATTER,
                        CLASS_LOAD):
            return {self.vd}
        return set()


def split_cpl(word):
    return word & 0x3FFF, (word >> 14) & 3


# index registers

def compress(mask):
    return [e for e in range(ELEMENTS) if (mask >> e) & 1]


def index_words(elements):
    words = []
    for start in range(0, len(elements), 8):
        chunk = elements[start:start + 8]
        word = 0
        for slot, element in enumerate(chunk):
            word |= element << (7 * slot)
            word |= 1 << (56 + slot)
        words.append(word)
    return words


# values that may be unknown or ambiguous

def _known(value):
    return isinstance(value, int)


def _apply(function, *values):
    if all(_known(v) for v in values):
        return function(*values)
    return None


class Result:
    def __init__(self, uop, status):
        self.uop = uop
        self.status = status
        self.elements = 0
        self.lane_elements = [0] * LANES
        self.store_beats = None


class VecModel:
    def __init__(self):
        self.vregs = [[None] * ELEMENTS for _ in range(VREGS)]
        self.index = [[] for _ in range(XREGS)]
        self.ring_ctrl = [0] * NODES
        self.snapshot = [0] * NODES
        self.completed = 0
        self.partition_elements = [0] * 4

    # processed elements and their lanes
    def processed(self, uop):
        if uop.listed:
            elements = self.index[uop.xi]
        else:
            elements = list(range(ELEMENTS))
        return [(position % LANES, e) for position, e in enumerate(elements)]

    def execute(self, word, scalar=0, mask=None, load_data=None):
        """Apply one micro-op; mask and load_data feed mask loads and loads."""
        uop = Uop(word)
        result = Result(uop, uop.status())
        self.completed = (self.completed + 1) & MASK32
        if result.status != STATUS_DONE:
            return result
        cls = uop.cls
        if cls == CLASS_MASK:
            self.index[uop.xi] = compress(mask)
            return result
        if cls == CLASS_LOAD:
            assert len(load_data) == ELEMENTS
            self.vregs[uop.vd] = list(load_data)
            return result
        if cls == CLASS_STORE:
            values = self.vregs[uop.vs1]
            result.store_beats = [values[8 * j:8 * j + 8] for j in range(BEATS)]
            return result

        work = self.processed(uop)
        result.elements = len(work)
        for lane, _ in work:
            result.lane_elements[lane] += 1
            self.partition_elements[partition_of_lane(lane)] += 1
        for k in range(4):
            self.partition_elements[k] &= MASK32
        source_a = self.vregs[uop.vs1]
        source_b = self.vregs[uop.vs2]
        source_c = self.vregs[uop.vs3]
        target = list(self.vregs[uop.vd])

        if cls == CLASS_FP:
            for _, e in work:
                b = scalar if uop.scalar else source_b[e]
                target[e] = _apply(lambda x, y, z: fp_op(uop.func, x, y, z),
                                   source_a[e], b,
                                   source_c[e] if FP_SOURCES[uop.func] == 3 else 0)
        elif cls == CLASS_INT:
            for _, e in work:
                b = scalar if uop.scalar else source_b[e]
                if uop.func == INT_MOV:
                    target[e] = source_a[e]
                else:
                    target[e] = _apply(lambda x, y: int_op(uop.func, x, y),
                                       source_a[e], b)
        elif cls == CLASS_GATHER:
            for _, e in work:
                index = source_b[e]
                target[e] = None if not _known(index) else source_a[index & 127]
        elif cls == CLASS_SCATTER:
            written = {}
            for _, e in work:
                index = source_b[e]
                if not _known(index):
                    target = [None] * ELEMENTS
                    break
                written.setdefault(index & 127, []).append(source_a[e])
            else:
                for destination, values in written.items():
                    if len(values) == 1:
                        target[destination] = values[0]
                    elif all(_known(v) for v in values):
                        choices = frozenset(values)
                        target[destination] = (values[0] if len(choices) == 1
                                               else choices)
                    else:
                        target[destination] = None
        self.vregs[uop.vd] = target
        return result

    # resets
    def core_reset(self, lost_registers=()):
        for register in lost_registers:
            self.vregs[register] = [None] * ELEMENTS
        self.index = [[] for _ in range(XREGS)]
        self.completed = 0
        self.partition_elements = [0] * 4

    def ring_reset(self):
        self.ring_ctrl = [0] * NODES
        self.snapshot = [0] * NODES

    # configuration ring
    def read_register(self, node, register):
        if register == 0:
            return self.ring_ctrl[node]
        if register == 1:
            if node == 0:
                self.snapshot[node] = self.completed
            else:
                self.snapshot[node] = self.partition_elements[NODE_PARTITION[node]]
        if 1 <= register <= 4:
            return (self.snapshot[node] >> (8 * (register - 1))) & 0xFF
        return 0

    def ring_frame(self, header, data):
        """Return the frame that leaves ring_out for one sent on ring_in."""
        for node in range(NODES):
            hop = header >> 5
            done = (header >> 3) & 1
            if not done and hop == 0:
                register = header & 7
                if (header >> 4) & 1:
                    if register == 0:
                        width_mask = 1 if node == 0 else 3
                        self.ring_ctrl[node] = data & width_mask
                else:
                    data = self.read_register(node, register)
                header |= 1 << 3
            elif hop:
                header = ((hop - 1) << 5) | (header & 0x1F)
        return header, data


def ring_header(hop, write, register, done=0):
    return ((hop & 7) << 5) | ((write & 1) << 4) | ((done & 1) << 3) | (register & 7)
