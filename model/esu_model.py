#!/usr/bin/env python3
import argparse
import math
import random
import struct
import sys

ACCUMULATOR_BITS = 2352
SEGMENT_BITS = 56
BANKS = 6
LANES = 8

RNE = 0
RTZ = 1
RDN = 2
RUP = 3
MODE_NAMES = {"rne": RNE, "rtz": RTZ, "rdn": RDN, "rup": RUP}

FLAG_INEXACT = 1
FLAG_OVERFLOW = 2
FLAG_INVALID = 4

QUIET_NAN = 0x7FF8_0000_0000_0000
POSITIVE_INFINITY = 0x7FF0_0000_0000_0000
NEGATIVE_INFINITY = 0xFFF0_0000_0000_0000
MAX_FINITE = 0x7FEF_FFFF_FFFF_FFFF
SIGN_BIT = 1 << 63
FRACTION_MASK = (1 << 52) - 1

MISR_POLYNOMIAL = 0x0040_0007
MISR_SEED = 0xFFFF_FFFF
SRAM_WORDS = 256


# ELEMENTS

def fields(word):
    return word >> 63, (word >> 52) & 0x7FF, word & FRACTION_MASK


def classify(word):
    sign, exponent, fraction = fields(word)
    if exponent == 0x7FF:
        return "nan" if fraction else "inf"
    if exponent == 0:
        return "subnormal" if fraction else "zero"
    return "normal"


def is_deposit(word):
    return classify(word) in ("normal", "subnormal")


def position(word):
    """LSB position p of a finite element, 0 to 2045."""
    return max(fields(word)[1], 1) - 1


def significand(word):
    _, exponent, fraction = fields(word)
    return fraction | ((exponent != 0) << 52)


def fixed_value(word):
    """Signed value of a finite element in units of the accumulator's LSB (2^-1074)."""
    if not is_deposit(word):
        return 0
    value = significand(word) << position(word)
    return -value if word >> 63 else value


def segment(word):
    return position(word) // SEGMENT_BITS


def make_element(sign, segment_index, offset, fraction, subnormal=False):
    """Element whose LSB lies at bit offset of segment segment_index."""
    lsb = segment_index * SEGMENT_BITS + offset
    if subnormal:
        if lsb != 0 or fraction == 0:
            raise ValueError("a subnormal has its LSB at position 0 and a nonzero fraction")
        exponent = 0
    else:
        exponent = lsb + 1
    if not 0 <= exponent <= 2046:
        raise ValueError("position out of range")
    return (sign << 63) | (exponent << 52) | (fraction & FRACTION_MASK)


def from_float(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def to_float(word):
    return struct.unpack("<d", struct.pack("<Q", word))[0]


# ROUNDING

def overflow_result(negative, mode):
    infinity = NEGATIVE_INFINITY if negative else POSITIVE_INFINITY
    largest = MAX_FINITE | (SIGN_BIT if negative else 0)
    if mode == RNE:
        word = infinity
    elif mode == RTZ:
        word = largest
    elif mode == RUP:
        word = largest if negative else infinity
    else:
        word = infinity if negative else largest
    return word, FLAG_OVERFLOW | FLAG_INEXACT


def round_fixed(value, mode):
    """Round a nonzero signed integer in units of 2^-1074 once. Returns (word, flags)."""
    negative = value < 0
    magnitude = -value if negative else value
    sign = SIGN_BIT if negative else 0
    leading = magnitude.bit_length() - 1
    if leading < 52:
        return sign | magnitude, 0

    shift = leading - 52
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    exponent = leading - 51
    inexact = rest != 0
    if mode == RNE:
        half = 1 << (shift - 1) if shift else 0
        up = shift > 0 and (rest > half or (rest == half and kept & 1))
    elif mode == RTZ:
        up = False
    elif mode == RDN:
        up = inexact and negative
    else:
        up = inexact and not negative
    if up:
        kept += 1
        if kept >> 53:
            kept >>= 1
            exponent += 1
    if exponent >= 2047:
        return overflow_result(negative, mode)
    return sign | (exponent << 52) | (kept & FRACTION_MASK), FLAG_INEXACT if inexact else 0


# VECTORS

class Vector:
    """Exact sum of one vector and its special-value record."""

    def __init__(self):
        self.accumulator = 0
        self.nan = False
        self.signalling = False
        self.positive_infinity = False
        self.negative_infinity = False
        self.not_all_negative_zero = False
        self.not_all_positive_zero = False
        self.elements = 0

    def add(self, word):
        kind = classify(word)
        self.elements += 1
        if word != SIGN_BIT:
            self.not_all_negative_zero = True
        if word != 0:
            self.not_all_positive_zero = True
        if kind == "nan":
            self.nan = True
            if not (word >> 51) & 1:
                self.signalling = True
        elif kind == "inf":
            if word >> 63:
                self.negative_infinity = True
            else:
                self.positive_infinity = True
        else:
            self.accumulator = wrap(self.accumulator + fixed_value(word))

    def result(self, mode):
        if self.nan:
            return QUIET_NAN, FLAG_INVALID if self.signalling else 0
        if self.positive_infinity and self.negative_infinity:
            return QUIET_NAN, FLAG_INVALID
        if self.positive_infinity:
            return POSITIVE_INFINITY, 0
        if self.negative_infinity:
            return NEGATIVE_INFINITY, 0
        if self.accumulator:
            return round_fixed(self.accumulator, mode)
        if self.not_all_positive_zero and not self.not_all_negative_zero:
            return SIGN_BIT, 0
        if not self.not_all_positive_zero:
            return 0, 0
        return (SIGN_BIT if mode == RDN else 0), 0


def wrap(value):
    """The accumulator is two's complement over 2352 bits; the headroom keeps real sums far inside it."""
    value &= (1 << ACCUMULATOR_BITS) - 1
    if value >> (ACCUMULATOR_BITS - 1):
        value -= 1 << ACCUMULATOR_BITS
    return value


def vector_sum(words, mode=RNE):
    vector = Vector()
    for word in words:
        vector.add(word)
    return vector.result(mode)


# CONTEXTS

class Unit:
    """Port-level behaviour: 64 contexts, results in the order in which last beats are accepted."""

    def __init__(self):
        self.open = {}
        self.results = []

    def beat(self, context, lanes, lane_enable, last, mode):
        vector = self.open.setdefault(context, Vector())
        for lane in range(LANES):
            if (lane_enable >> lane) & 1:
                vector.add(lanes[lane])
        if not last:
            return None
        del self.open[context]
        word, flags = vector.result(mode)
        self.results.append((context, word, flags))
        return self.results[-1]

    def lose_parked(self, contexts):
        """BIST marks every parked context empty, which drops its partial sum."""
        for context in contexts:
            self.open.pop(context, None)


# DEPOSIT SCHEDULE

def collides(segment_a, segment_b):
    return (segment_a - segment_b) % BANKS in (0, 1, BANKS - 1)


PAIRINGS = (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2)))


def deposit_cycles(lanes, lane_enable):
    """Deposit cycles of one beat: 1 if every group of four lanes has a pairing without collision, else 2."""
    segments = [segment(word) if (lane_enable >> lane) & 1 and is_deposit(word) else None
                for lane, word in enumerate(lanes)]
    for base in (0, 4):
        best = min(sum(1 for a, b in pairing
                       if segments[base + a] is not None and segments[base + b] is not None
                       and collides(segments[base + a], segments[base + b]))
                   for pairing in PAIRINGS)
        if best:
            return 2
    return 1


# MARCH BIST

def misr_step(signature, value):
    shifted = (signature << 1) & 0xFFFF_FFFF
    if signature >> 31:
        shifted ^= MISR_POLYNOMIAL
    return shifted ^ value


def misr_read(signature, read_word):
    """Two steps for each read, low half first, so that the halves stay apart."""
    signature = misr_step(signature, read_word & 0xFFFF_FFFF)
    return misr_step(signature, read_word >> 32)


def background_word(background, address, value):
    if background == 0:
        word = 0
    else:
        word = 0x5555_5555_5555_5555 if address % 2 == 0 else 0xAAAA_AAAA_AAAA_AAAA
    return word ^ (0xFFFF_FFFF_FFFF_FFFF if value else 0)


def march_reads(words=SRAM_WORDS):
    """Expected read data of March C- with solid and checkerboard backgrounds, in read order."""
    up = range(words)
    down = range(words - 1, -1, -1)
    elements = ((up, (), 0), (up, (0,), 1), (up, (1,), 0), (down, (0,), 1), (down, (1,), 0), (up, (0,), None))
    for background in (0, 1):
        for order, reads, _ in elements:
            for address in order:
                for value in reads:
                    yield background_word(background, address, value)


def march_signature():
    """Signature of a good macro."""
    signature = MISR_SEED
    for word in march_reads():
        signature = misr_read(signature, word)
    return signature


# SELF TEST

def random_finite(rng, low=-1074, high=1023):
    mantissa = rng.random() + 0.5
    value = math.ldexp(mantissa, rng.randint(low, high))
    return -value if rng.random() < 0.5 else value


def self_test(count, seed):
    rng = random.Random(seed)
    for trial in range(count):
        length = rng.randint(1, 40)
        spread = rng.choice(((-1074, 1023), (-60, 60), (-1074, -1000), (900, 1023)))
        values = [random_finite(rng, *spread) for _ in range(length)]
        if rng.random() < 0.3:
            values += [-v for v in values[: length // 2]]
        words = [from_float(v) for v in values]
        try:
            expected = math.fsum(values)
        except OverflowError:
            continue
        word, flags = vector_sum(words, RNE)
        if math.isinf(expected):
            assert flags & FLAG_OVERFLOW, (trial, values)
            continue
        if expected == 0.0:
            assert word in (0, SIGN_BIT), (trial, values)
            continue
        assert word == from_float(expected), (trial, values, hex(word), expected)
        exact = sum(fixed_value(w) for w in words)
        assert bool(flags & FLAG_INEXACT) == (fixed_value(word) != exact), trial
        down, _ = vector_sum(words, RDN)
        up, _ = vector_sum(words, RUP)
        toward_zero, _ = vector_sum(words, RTZ)
        assert to_float(down) <= expected <= to_float(up), trial
        assert abs(to_float(toward_zero)) <= abs(expected), trial
        if not flags & FLAG_INEXACT:
            assert down == up == toward_zero == word, trial
        else:
            assert math.nextafter(to_float(down), math.inf) == to_float(up), trial
    directed = [
        ([1.0, 2.0 ** -100], RNE, from_float(1.0), FLAG_INEXACT),
        ([-(2.0 ** -10)], RNE, from_float(-(2.0 ** -10)), 0),
        ([1.0, 2.0 ** -53], RNE, from_float(1.0), FLAG_INEXACT),
        ([1.0, 2.0 ** -53], RUP, from_float(1.0 + 2.0 ** -52), FLAG_INEXACT),
        ([1.0 + 2.0 ** -52, 2.0 ** -53], RNE, from_float(1.0 + 2.0 ** -51), FLAG_INEXACT),
        ([5e-324, 5e-324], RNE, 2, 0),
        ([1.0, -1.0], RDN, SIGN_BIT, 0),
        ([1.0, -1.0], RNE, 0, 0),
        ([-0.0, -0.0], RNE, SIGN_BIT, 0),
        ([], RDN, 0, 0),
        ([1.7976931348623157e308, 1.7976931348623157e308], RTZ, MAX_FINITE, FLAG_OVERFLOW | FLAG_INEXACT),
        ([1.7976931348623157e308, 1.7976931348623157e308], RNE, POSITIVE_INFINITY, FLAG_OVERFLOW | FLAG_INEXACT),
        ([-1.7976931348623157e308, -1.7976931348623157e308], RUP, MAX_FINITE | SIGN_BIT, FLAG_OVERFLOW | FLAG_INEXACT),
        ([math.inf, 1.0], RNE, POSITIVE_INFINITY, 0),
        ([math.inf, -math.inf], RNE, QUIET_NAN, FLAG_INVALID),
    ]
    for values, mode, word, flags in directed:
        got = vector_sum([from_float(v) for v in values], mode)
        assert got == (word, flags), (values, mode, hex(got[0]), got[1])
    assert vector_sum([0x7FF0_0000_0000_0001], RNE) == (QUIET_NAN, FLAG_INVALID)
    assert vector_sum([0x7FF8_0000_0000_0001], RNE) == (QUIET_NAN, 0)
    return count


# COMMAND LINE

def parse_word(text):
    text = text.strip().lower()
    if text.startswith("0x"):
        return int(text, 16)
    return from_float(float(text))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the elorn-esu vector-sum unit")
    commands = parser.add_subparsers(dest="command", required=True)
    total = commands.add_parser("sum", help="round the exact sum of the elements given")
    total.add_argument("--mode", default="rne", choices=sorted(MODE_NAMES))
    total.add_argument("elements", nargs="*", help="decimal values or 0x-prefixed FP64 words")
    commands.add_parser("signature", help="MISR signature of a good memory")
    check = commands.add_parser("selftest", help="compare with math.fsum on random vectors")
    check.add_argument("--count", type=int, default=2000)
    check.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    if arguments.command == "sum":
        word, flags = vector_sum([parse_word(e) for e in arguments.elements], MODE_NAMES[arguments.mode])
        names = [name for bit, name in ((FLAG_INVALID, "invalid"), (FLAG_OVERFLOW, "overflow"),
                                        (FLAG_INEXACT, "inexact")) if flags & bit]
        print(f"{word:016x} {to_float(word)!r} flags={flags:03b} {' '.join(names)}".rstrip())
    elif arguments.command == "signature":
        print(f"{march_signature():08x}")
    else:
        print(f"selftest passed on {self_test(arguments.count, arguments.seed)} vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
