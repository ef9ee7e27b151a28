#!/usr/bin/env python3
# ============================================================================
# dfu_model.py  Decimal128 multiply reference model
# ============================================================================

import argparse
import decimal
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dpd

# ----------------------------------------------------------------------------
# Rounding codes
# ----------------------------------------------------------------------------

ROUNDING_BASE = {
    0: decimal.ROUND_HALF_EVEN,
    1: decimal.ROUND_HALF_UP,
    2: decimal.ROUND_DOWN,
    3: decimal.ROUND_CEILING,
    4: decimal.ROUND_FLOOR,
    5: decimal.ROUND_HALF_EVEN,
    6: decimal.ROUND_HALF_EVEN,
    7: decimal.ROUND_HALF_EVEN,
}

ROUNDING_ECO = dict(ROUNDING_BASE)
ROUNDING_ECO[5] = decimal.ROUND_UP
ROUNDING_ECO[6] = decimal.ROUND_HALF_DOWN

ROUNDING = {"base": ROUNDING_BASE, "eco": ROUNDING_ECO}

# res_flags bit order
FLAG_BITS = (
    (decimal.InvalidOperation, 3),
    (decimal.Overflow,         2),
    (decimal.Underflow,        1),
    (decimal.Inexact,          0),
)


def context(rm, revision="base"):
    return decimal.Context(prec=34, rounding=ROUNDING[revision][rm], Emin=-6143, Emax=6144,
                           clamp=1, flags=[], traps=[])


# ----------------------------------------------------------------------------
# Word and Decimal conversion
# ----------------------------------------------------------------------------

def to_decimal(bits):
    fields = dpd.unpack(bits)
    if fields.kind == "infinity":
        return decimal.Decimal((fields.sign, (0,), "F"))
    digits = tuple(int(digit) for digit in str(fields.coefficient))
    if fields.kind == "qnan":
        return decimal.Decimal((fields.sign, digits, "n"))
    if fields.kind == "snan":
        return decimal.Decimal((fields.sign, digits, "N"))
    return decimal.Decimal((fields.sign, digits, fields.exponent - dpd.BIAS))


def from_decimal(value):
    """Canonical word of a finite, infinite or NaN Decimal."""
    sign, digits, exponent = value.as_tuple()
    coefficient = int("".join(str(digit) for digit in digits) or "0")

    if value.is_infinite():
        return dpd.pack_infinity(sign)
    if value.is_nan():
        return dpd.pack_nan(sign, coefficient, value.is_snan())
    return dpd.pack_finite(sign, exponent + dpd.BIAS, coefficient)


# ----------------------------------------------------------------------------
# Multiply
# ----------------------------------------------------------------------------

def mul(a_bits, b_bits, rm, revision="base"):
    """Result word and res_flags of a times b under effective code rm."""
    if revision not in ROUNDING:
        raise ValueError(f"unknown revision: {revision}")
    if not 0 <= rm <= 7:
        raise ValueError(f"rounding code out of range: {rm}")

    arithmetic = context(rm, revision)
    product    = arithmetic.multiply(to_decimal(a_bits), to_decimal(b_bits))

    flags = 0
    for signal, bit in FLAG_BITS:
        if arithmetic.flags[signal]:
            flags |= 1 << bit
    return from_decimal(product), flags


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(description="Decimal128 multiply reference")
    parser.add_argument("a", help="operand A, 128-bit hex")
    parser.add_argument("b", help="operand B, 128-bit hex")
    parser.add_argument("rm", type=int, choices=range(8), help="effective rounding code")
    parser.add_argument("--revision", choices=sorted(ROUNDING), default="base")
    options = parser.parse_args(arguments)

    a_bits = int(options.a, 16)
    b_bits = int(options.b, 16)
    result, flags = mul(a_bits, b_bits, options.rm, options.revision)

    print(f"a       {a_bits:032x}  {to_decimal(a_bits)}")
    print(f"b       {b_bits:032x}  {to_decimal(b_bits)}")
    print(f"result  {result:032x}  {to_decimal(result)}")
    print(f"flags   {flags:04b}  (invalid overflow underflow inexact)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
