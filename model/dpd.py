# ============================================================================
# dpd.py  Densely packed decimal declets and Decimal128 fields
# ============================================================================

from typing import NamedTuple

# ----------------------------------------------------------------------------
# Decimal128 constants
# ----------------------------------------------------------------------------

DIGITS          = 34
DECLETS         = 11
BIAS            = 6176
EXPONENT_MAX    = 12287
COEFFICIENT_MAX = 10 ** DIGITS - 1
PAYLOAD_MAX     = 10 ** (DIGITS - 1) - 1

SIGN_SHIFT         = 127
COMBINATION_SHIFT  = 122
SIGNALING_SHIFT    = 121
CONTINUATION_SHIFT = 110

COMBINATION_INFINITY = 0b11110
COMBINATION_NAN      = 0b11111

MASK_128 = (1 << 128) - 1


# ----------------------------------------------------------------------------
# Declet decode
# ----------------------------------------------------------------------------

def declet_to_digits(declet):
    """Three digits (hundreds, tens, units) of a 10-bit declet."""
    if not 0 <= declet < 1024:
        raise ValueError(f"declet out of range: {declet}")

    # b[0] is the most significant bit, as numbered in IEEE 754 Table 3.3
    b = [(declet >> (9 - i)) & 1 for i in range(10)]

    def small(high, middle, low):
        return 4 * high + 2 * middle + low

    # indicator bits b6 b7 b8 b3 b4
    if b[6] == 0:
        return (small(b[0], b[1], b[2]), small(b[3], b[4], b[5]), small(b[7], b[8], b[9]))
    if (b[7], b[8]) == (0, 0):
        return (small(b[0], b[1], b[2]), small(b[3], b[4], b[5]), 8 + b[9])
    if (b[7], b[8]) == (0, 1):
        return (small(b[0], b[1], b[2]), 8 + b[5], small(b[3], b[4], b[9]))
    if (b[7], b[8]) == (1, 0):
        return (8 + b[2], small(b[3], b[4], b[5]), small(b[0], b[1], b[9]))
    if (b[3], b[4]) == (0, 0):
        return (8 + b[2], 8 + b[5], small(b[0], b[1], b[9]))
    if (b[3], b[4]) == (0, 1):
        return (8 + b[2], small(b[0], b[1], b[5]), 8 + b[9])
    if (b[3], b[4]) == (1, 0):
        return (small(b[0], b[1], b[2]), 8 + b[5], 8 + b[9])

    # b0 b1 ignored here, which gives the 24 redundant declets
    return (8 + b[2], 8 + b[5], 8 + b[9])


def decode_declet(declet):
    """Value 0..999 of a declet, redundant codes included."""
    hundreds, tens, units = declet_to_digits(declet)
    return 100 * hundreds + 10 * tens + units


# ----------------------------------------------------------------------------
# Declet encode
# ----------------------------------------------------------------------------

def encode_declet(value):
    """Canonical declet of a value 0..999."""
    if not 0 <= value <= 999:
        raise ValueError(f"declet value out of range: {value}")

    hundreds = value // 100
    tens     = value // 10 % 10
    units    = value % 10

    # BCD bits a b c d, e f g h, i j k m as in IEEE 754 Table 3.4
    a, b, c, d = [(hundreds >> shift) & 1 for shift in (3, 2, 1, 0)]
    e, f, g, h = [(tens >> shift) & 1 for shift in (3, 2, 1, 0)]
    i, j, k, m = [(units >> shift) & 1 for shift in (3, 2, 1, 0)]

    # large-digit pattern a e i
    rows = {
        (0, 0, 0): (b, c, d, f, g, h, 0, j, k, m),
        (0, 0, 1): (b, c, d, f, g, h, 1, 0, 0, m),
        (0, 1, 0): (b, c, d, j, k, h, 1, 0, 1, m),
        (0, 1, 1): (b, c, d, 1, 0, h, 1, 1, 1, m),
        (1, 0, 0): (j, k, d, f, g, h, 1, 1, 0, m),
        (1, 0, 1): (f, g, d, 0, 1, h, 1, 1, 1, m),
        (1, 1, 0): (j, k, d, 0, 0, h, 1, 1, 1, m),
        (1, 1, 1): (0, 0, d, 1, 1, h, 1, 1, 1, m),
    }
    declet = 0
    for bit in rows[(a, e, i)]:
        declet = (declet << 1) | bit
    return declet


DECODE_TABLE = tuple(decode_declet(declet) for declet in range(1024))
ENCODE_TABLE = tuple(encode_declet(value) for value in range(1000))


def is_canonical_declet(declet):
    return ENCODE_TABLE[DECODE_TABLE[declet]] == declet


def redundant_declets():
    """The 24 declets that are not the canonical code of their value."""
    return [declet for declet in range(1024) if not is_canonical_declet(declet)]


# ----------------------------------------------------------------------------
# Trailing significand
# ----------------------------------------------------------------------------

def decode_trailing(trailing):
    """Integer value of the 110-bit trailing significand (33 digits)."""
    value = 0
    for index in reversed(range(DECLETS)):
        value = value * 1000 + DECODE_TABLE[(trailing >> (10 * index)) & 0x3FF]
    return value


def encode_trailing(value):
    """Canonical 110-bit trailing significand of a value below 10**33."""
    if not 0 <= value <= PAYLOAD_MAX:
        raise ValueError(f"trailing value out of range: {value}")
    trailing = 0
    for index in range(DECLETS):
        trailing |= ENCODE_TABLE[value % 1000] << (10 * index)
        value //= 1000
    return trailing


# ----------------------------------------------------------------------------
# Decimal128 fields
# ----------------------------------------------------------------------------

class Fields(NamedTuple):
    sign:        int
    kind:        str   # finite, infinity, qnan or snan
    exponent:    int   # biased, finite only
    coefficient: int   # NaN payload for qnan and snan


def unpack(bits):
    """Fields of a Decimal128 word, non-canonical inputs accepted."""
    if not 0 <= bits <= MASK_128:
        raise ValueError("not a 128-bit word")

    sign         = bits >> SIGN_SHIFT
    combination  = (bits >> COMBINATION_SHIFT) & 0x1F
    continuation = (bits >> CONTINUATION_SHIFT) & 0xFFF
    trailing     = bits & ((1 << 110) - 1)

    # special values
    if combination == COMBINATION_INFINITY:
        return Fields(sign, "infinity", 0, 0)
    if combination == COMBINATION_NAN:
        kind = "snan" if (bits >> SIGNALING_SHIFT) & 1 else "qnan"
        return Fields(sign, kind, 0, decode_trailing(trailing))

    # finite, small or large leading digit
    if combination >> 3 != 0b11:
        exponent_msbs = combination >> 3
        leading       = combination & 0b111
    else:
        exponent_msbs = (combination >> 1) & 0b11
        leading       = 8 + (combination & 1)

    exponent    = (exponent_msbs << 12) | continuation
    coefficient = leading * 10 ** 33 + decode_trailing(trailing)
    return Fields(sign, "finite", exponent, coefficient)


def pack_finite(sign, exponent, coefficient):
    """Canonical word of a finite value, exponent biased."""
    if not 0 <= exponent <= EXPONENT_MAX:
        raise ValueError(f"biased exponent out of range: {exponent}")
    if not 0 <= coefficient <= COEFFICIENT_MAX:
        raise ValueError(f"coefficient out of range: {coefficient}")

    leading       = coefficient // 10 ** 33
    exponent_msbs = exponent >> 12
    if leading < 8:
        combination = (exponent_msbs << 3) | leading
    else:
        combination = 0b11000 | (exponent_msbs << 1) | (leading - 8)

    return ((sign & 1) << SIGN_SHIFT
            | combination << COMBINATION_SHIFT
            | (exponent & 0xFFF) << CONTINUATION_SHIFT
            | encode_trailing(coefficient % 10 ** 33))


def pack_infinity(sign):
    return (sign & 1) << SIGN_SHIFT | COMBINATION_INFINITY << COMBINATION_SHIFT


def pack_nan(sign, payload, signaling=False):
    """Canonical NaN word, bits 120:110 zero."""
    return ((sign & 1) << SIGN_SHIFT
            | COMBINATION_NAN << COMBINATION_SHIFT
            | int(signaling) << SIGNALING_SHIFT
            | encode_trailing(payload))


def pack(fields):
    if fields.kind == "finite":
        return pack_finite(fields.sign, fields.exponent, fields.coefficient)
    if fields.kind == "infinity":
        return pack_infinity(fields.sign)
    return pack_nan(fields.sign, fields.coefficient, fields.kind == "snan")
