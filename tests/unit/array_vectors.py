#!/usr/bin/env python3
# ============================================================================
# array_vectors.py  Unpack and array expectations for the unit bench
# ============================================================================

import argparse
import decimal
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dpd

GROUPS  = 12
COLUMNS = 23

CONTEXT = decimal.Context(prec=34, Emax=6144, Emin=-6143, clamp=1,
                          rounding=decimal.ROUND_HALF_EVEN, traps=[])

# Line layout, most significant field first
FIELDS = (
    ("pad",      3),
    ("a",        128),
    ("b",        128),
    ("unpack_a", 139),
    ("unpack_b", 139),
    ("columns",  COLUMNS * 24),
    ("sign",     1),
    ("exp_sum",  15),
    ("cls",      2),
    ("invalid",  1),
)
LINE_BITS = sum(width for _, width in FIELDS)


# ----------------------------------------------------------------------------
# Expected values
# ----------------------------------------------------------------------------

def radix_groups(value):
    return [value // 1000 ** index % 1000 for index in range(GROUPS)]


def to_decimal(fields):
    digits = tuple(int(digit) for digit in str(fields.coefficient))
    if fields.kind == "finite":
        return decimal.Decimal((fields.sign, digits, fields.exponent - dpd.BIAS))
    if fields.kind == "infinity":
        return decimal.Decimal((fields.sign, (0,), "F"))
    marker = "N" if fields.kind == "snan" else "n"
    payload = digits if fields.coefficient else ()
    return decimal.Decimal((fields.sign, payload, marker))


def unpack_word(fields):
    """Expected dfu_unpack outputs as one 139-bit field."""
    word = 0
    for group in reversed(radix_groups(fields.coefficient)):
        word = word << 10 | group
    flags = (fields.sign,
             int(fields.kind == "finite" and fields.coefficient == 0),
             int(fields.kind == "infinity"),
             int(fields.kind in ("qnan", "snan")),
             int(fields.kind == "snan"))
    word = word << 14 | fields.exponent
    for flag in flags:
        word = word << 1 | flag
    return word


def expectation(a, b):
    fields_a = dpd.unpack(a)
    fields_b = dpd.unpack(b)

    context = CONTEXT.copy()
    context.clear_flags()
    result = context.multiply(to_decimal(fields_a), to_decimal(fields_b))

    # Class from the operands, because a finite product that overflows is
    # still class 0 at the array
    columns = [0] * COLUMNS
    if result.is_nan():
        cls = 2
        digits = result.as_tuple().digits
        payload = int("".join(map(str, digits))) if digits else 0
        columns[:GROUPS] = radix_groups(payload)
    elif "infinity" in (fields_a.kind, fields_b.kind):
        cls = 1
    else:
        cls = 0
        groups_a = radix_groups(fields_a.coefficient)
        groups_b = radix_groups(fields_b.coefficient)
        for index_a, group_a in enumerate(groups_a):
            for index_b, group_b in enumerate(groups_b):
                columns[index_a + index_b] += group_a * group_b

    column_word = 0
    for value in reversed(columns):
        column_word = column_word << 24 | value

    return {
        "pad":      0,
        "a":        a,
        "b":        b,
        "unpack_a": unpack_word(fields_a),
        "unpack_b": unpack_word(fields_b),
        "columns":  column_word,
        "sign":     result.is_signed(),
        "exp_sum":  fields_a.exponent + fields_b.exponent,
        "cls":      cls,
        "invalid":  int(bool(context.flags[decimal.InvalidOperation])),
    }


def line_of(values):
    word = 0
    for name, width in FIELDS:
        value = int(values[name])
        assert 0 <= value < 1 << width, name
        word = word << width | value
    return f"{word:0{LINE_BITS // 4}x}"


# ----------------------------------------------------------------------------
# Operands
# ----------------------------------------------------------------------------

def random_finite(generator, digits=34):
    coefficient = generator.randrange(10 ** generator.randint(1, digits))
    exponent = generator.randrange(dpd.EXPONENT_MAX + 1)
    return dpd.pack_finite(generator.getrandbits(1), exponent, coefficient)


def with_declet(word, position, declet):
    shift = 10 * position
    return word & ~(0x3FF << shift) | declet << shift


def operand_cases(generator, count):
    nines = 10 ** 34 - 1
    payload_max = dpd.PAYLOAD_MAX
    specials = [
        dpd.pack_finite(0, 6176, 0),
        dpd.pack_finite(1, 0, 0),
        dpd.pack_finite(0, dpd.EXPONENT_MAX, 0),
        dpd.pack_finite(0, 6176, 1),
        dpd.pack_finite(1, dpd.EXPONENT_MAX, nines),
        dpd.pack_finite(0, 0, nines),
        dpd.pack_finite(0, 4096, 8 * 10 ** 33),
        dpd.pack_finite(1, 8191, 9 * 10 ** 33 + 1),
        dpd.pack_infinity(0),
        dpd.pack_infinity(1),
        dpd.pack_infinity(0) | 0x1234 << 60,
        dpd.pack_nan(0, 0),
        dpd.pack_nan(1, 123),
        dpd.pack_nan(0, payload_max),
        dpd.pack_nan(1, 0, signaling=True),
        dpd.pack_nan(0, 456789, signaling=True),
        dpd.pack_nan(1, payload_max, signaling=True),
        dpd.pack_nan(0, 77) | 0x7FF << 110,
    ]
    cases = [(a, b) for a in specials for b in specials]

    # All nines in every column
    for _ in range(8):
        a = dpd.pack_finite(generator.getrandbits(1), generator.randrange(12288), nines)
        b = dpd.pack_finite(generator.getrandbits(1), generator.randrange(12288), nines)
        cases.append((a, b))

    # One non-zero group, in each position
    for position in range(GROUPS):
        top = 9 if position == GROUPS - 1 else 999
        for _ in range(4):
            sparse = generator.randint(1, top) * 1000 ** position
            a = dpd.pack_finite(generator.getrandbits(1), generator.randrange(12288), sparse)
            cases.append((a, random_finite(generator)))
            cases.append((random_finite(generator), a))

    # Redundant declets in each position of each operand
    redundant = dpd.redundant_declets()
    assert len(redundant) == 24
    for declet in redundant:
        for position in range(11):
            plain = random_finite(generator)
            coded = with_declet(random_finite(generator), position, declet)
            cases.append((coded, plain))
            cases.append((plain, coded))
        nan = with_declet(dpd.pack_nan(generator.getrandbits(1), 0,
                                       signaling=bool(generator.getrandbits(1))),
                          generator.randrange(11), declet)
        cases.append((nan, random_finite(generator)))
        cases.append((random_finite(generator), nan))

    # Random canonical operands and random words
    while len(cases) < count:
        if generator.getrandbits(1):
            cases.append((random_finite(generator), random_finite(generator)))
        else:
            cases.append((generator.getrandbits(128), generator.getrandbits(128)))

    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = operand_cases(generator, arguments.count)

    with arguments.output.open("w") as output:
        output.write(f"// generated by tests/unit/array_vectors.py --seed {arguments.seed}\n")
        for a, b in cases:
            output.write(line_of(expectation(a, b)) + "\n")
    print(f"{len(cases)} cases, {LINE_BITS} bits a line")


if __name__ == "__main__":
    main()
