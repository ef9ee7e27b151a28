#!/usr/bin/env python3
# ============================================================================
# backend_vectors.py  Column vectors for the normalize-round-pack testbench
# ============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dfu_model
import dpd

GROUPS         = 12
COLUMNS        = 23
COLUMN_BITS    = 24
COLUMN_MASK    = (1 << COLUMN_BITS) - 1
PRODUCT_DIGITS = 68
Q_MIN          = -dpd.BIAS
Q_MAX          = dpd.EXPONENT_MAX - dpd.BIAS
EMAX           = 6144
EMIN           = -6143
ETINY          = -6176

CLS_FINITE   = 0
CLS_INFINITY = 1
CLS_NAN      = 2

# ----------------------------------------------------------------------------
# Multiplier array outputs
# ----------------------------------------------------------------------------

def groups_of(value):
    return [value // 1000 ** index % 1000 for index in range(GROUPS)]


def columns_of(x_groups, y_groups):
    columns = [0] * COLUMNS
    for i, x in enumerate(x_groups):
        for k, y in enumerate(y_groups):
            columns[i + k] += x * y
    return columns


def array_outputs(a_bits, b_bits, rng):
    """Columns, sign, exp_sum, cls and invalid as the multiplier array gives them."""
    a = dpd.unpack(a_bits)
    b = dpd.unpack(b_bits)
    exp_sum = a.exponent + b.exponent

    # NaN operands: first signaling, else first quiet, A before B
    nan_kinds = ("snan", "qnan")
    if a.kind in nan_kinds or b.kind in nan_kinds:
        source = a
        if a.kind != "snan" and b.kind == "snan":
            source = b
        elif a.kind not in nan_kinds:
            source = b
        invalid = "snan" in (a.kind, b.kind)
        payload = groups_of(source.coefficient)
        payload[GROUPS - 1] = 0
        columns = columns_of(payload, [1] + [0] * (GROUPS - 1))
        return columns, source.sign, rng.getrandbits(15), CLS_NAN, invalid

    # infinity, or the default NaN of zero times infinity
    if "infinity" in (a.kind, b.kind):
        finite_zero = any(x.kind == "finite" and x.coefficient == 0 for x in (a, b))
        if finite_zero:
            return [0] * COLUMNS, 0, rng.getrandbits(15), CLS_NAN, True
        trailing = (1 << 110) - 1
        columns  = columns_of(groups_of(dpd.decode_trailing(a_bits & trailing)),
                              groups_of(dpd.decode_trailing(b_bits & trailing)))
        return columns, a.sign ^ b.sign, rng.getrandbits(15), CLS_INFINITY, False

    columns = columns_of(groups_of(a.coefficient), groups_of(b.coefficient))
    return columns, a.sign ^ b.sign, exp_sum, CLS_FINITE, False


def carry_save(columns, rng):
    """Random sum and carry words whose total is each column mod 2^24."""
    sums   = []
    carrys = []
    style  = rng.randrange(4)
    for column in columns:
        if style == 0:
            part = column
        elif style == 1:
            part = 0
        else:
            part = rng.getrandbits(COLUMN_BITS)
        sums.append(part)
        carrys.append((column - part) & COLUMN_MASK)
    return sums, carrys


# ----------------------------------------------------------------------------
# Operand construction
# ----------------------------------------------------------------------------

def random_coefficient(rng, digits):
    if digits == 0:
        return 0
    return rng.randrange(10 ** (digits - 1), 10 ** digits)


def digits_of(value):
    return len(str(value)) if value else 0


def place(rng, a_coefficient, b_coefficient, e):
    """Operand words with exponents summing to e, random signs."""
    low  = max(Q_MIN, e - Q_MAX)
    high = min(Q_MAX, e - Q_MIN)
    q_a  = rng.randint(low, high)
    q_b  = e - q_a
    a = dpd.pack_finite(rng.getrandbits(1), q_a + dpd.BIAS, a_coefficient)
    b = dpd.pack_finite(rng.getrandbits(1), q_b + dpd.BIAS, b_coefficient)
    if rng.getrandbits(1):
        a, b = b, a
    return a, b


def exponent_for(product, adjusted):
    """Exponent sum e giving the product the adjusted exponent, clipped to range."""
    e = adjusted - max(digits_of(product), 1) + 1
    return max(2 * Q_MIN, min(2 * Q_MAX, e))


def random_pair(rng):
    a = random_coefficient(rng, rng.randint(1, 34))
    b = random_coefficient(rng, rng.randint(1, 34))
    return a, b


def coprime_to_ten(rng, digits):
    while True:
        value = random_coefficient(rng, digits)
        if value % 2 and value % 5:
            return value


def pair_with_tail(rng, tail, discarded):
    """a * b with exactly 34 + discarded digits, ending in the given tail."""
    for _ in range(200):
        b = coprime_to_ten(rng, rng.randint(discarded, 12))
        modulus = 10 ** discarded
        a_residue = tail * pow(b, -1, modulus) % modulus
        low  = -(-10 ** (33 + discarded) // b)
        high = min(10 ** 34 - 1, (10 ** (34 + discarded) - 1) // b)
        first = low + (a_residue - low) % modulus
        if first > high:
            continue
        a = first + modulus * rng.randint(0, (high - first) // modulus)
        return a, b
    return None


def pair_all_nines(rng, discarded):
    """a * b whose top 34 digits are nines and whose discarded part is at least half."""
    for _ in range(200):
        b = coprime_to_ten(rng, rng.randint(discarded, 12))
        top = 10 ** (34 + discarded)
        low = top - 5 * 10 ** (discarded - 1)
        a = -(-low // b)
        if a < 10 ** 34 and a * b < top:
            return a, b
    return None


# ----------------------------------------------------------------------------
# Case families
# ----------------------------------------------------------------------------

def case_normal(rng):
    a, b = random_pair(rng)
    return place(rng, a, b, exponent_for(a * b, rng.randint(EMIN, EMAX)))


def case_full(rng):
    a = random_coefficient(rng, 34)
    b = random_coefficient(rng, 34)
    return place(rng, a, b, exponent_for(a * b, rng.randint(-100, 100)))


def case_overflow(rng):
    a, b = random_pair(rng)
    return place(rng, a, b, exponent_for(a * b, EMAX + rng.randint(-3, 3)))


def case_underflow(rng):
    a, b = random_pair(rng)
    return place(rng, a, b, exponent_for(a * b, EMIN - rng.randint(-3, 40)))


def case_deep_underflow(rng):
    a, b = random_pair(rng)
    return place(rng, a, b, exponent_for(a * b, rng.randint(2 * Q_MIN + 67, EMIN - 30)))


def case_fold(rng):
    a = random_coefficient(rng, rng.randint(1, 17))
    b = random_coefficient(rng, rng.randint(1, 17))
    e = rng.randint(Q_MAX - 2, Q_MAX + 34)
    return place(rng, a, b, e)


def case_zero(rng):
    a = 0
    b = random_coefficient(rng, rng.randint(0, 34))
    return place(rng, a, b, rng.randint(2 * Q_MIN, 2 * Q_MAX))


def case_subnormal_tie(rng):
    discarded = rng.randint(1, 33)
    kept      = random_coefficient(rng, rng.randint(0, 34 - discarded))
    tail      = 5 * 10 ** (discarded - 1) + rng.choice((0, 0, 1, -1))
    a = kept * 10 ** discarded + tail
    return place(rng, a, 1, ETINY - discarded)


def case_tie(rng):
    discarded = rng.randint(1, 6)
    tail = 5 * 10 ** (discarded - 1) + rng.choice((0, 0, 1, -1))
    pair = pair_with_tail(rng, tail % 10 ** discarded, discarded)
    if pair is None:
        return case_full(rng)
    a, b = pair
    return place(rng, a, b, exponent_for(a * b, rng.choice((rng.randint(EMIN, EMAX), EMAX, EMIN))))


def case_carry_out(rng):
    pair = pair_all_nines(rng, rng.randint(1, 6))
    if pair is None:
        return case_full(rng)
    a, b = pair
    adjusted = rng.choice((EMAX, EMAX - 1, rng.randint(EMIN, EMAX), EMIN - 1))
    return place(rng, a, b, exponent_for(a * b, adjusted))


def case_special(rng):
    def operand():
        choice = rng.randrange(6)
        if choice == 0:
            return dpd.pack_infinity(rng.getrandbits(1)) | rng.getrandbits(110)
        if choice == 1:
            payload = random_coefficient(rng, rng.randint(0, 33))
            return dpd.pack_nan(rng.getrandbits(1), payload, signaling=bool(rng.getrandbits(1)))
        if choice == 2:
            return dpd.pack_finite(rng.getrandbits(1), rng.randint(0, dpd.EXPONENT_MAX), 0)
        return dpd.pack_finite(rng.getrandbits(1), rng.randint(0, dpd.EXPONENT_MAX),
                               random_coefficient(rng, rng.randint(1, 34)))
    return operand(), operand()


FAMILIES = (
    (case_normal,         20),
    (case_full,           10),
    (case_overflow,       10),
    (case_underflow,      10),
    (case_deep_underflow,  3),
    (case_fold,            8),
    (case_zero,            6),
    (case_subnormal_tie,   8),
    (case_tie,            12),
    (case_carry_out,       6),
    (case_special,         7),
)


# ----------------------------------------------------------------------------
# Vector lines
# ----------------------------------------------------------------------------

def join_fields(fields):
    """Concatenate (value, width) pairs, first pair most significant."""
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def vector_line(a_bits, b_bits, rm, trap_enable, result, flags, revision, rng):
    columns, sign, exp_sum, cls, invalid = array_outputs(a_bits, b_bits, rng)
    sums, carrys = carry_save(columns, rng)

    total = sum(column * 1000 ** index for index, column in enumerate(columns))
    if total >= 10 ** PRODUCT_DIGITS:
        raise ValueError("column total above 68 digits")
    bcd = int(str(total), 16)

    if result is None:
        result, flags = dfu_model.mul(a_bits, b_bits, rm, revision)
    trap = int(flags & trap_enable != 0)

    fields = [(join_fields([(column, COLUMN_BITS) for column in reversed(sums)]), 552),
              (join_fields([(column, COLUMN_BITS) for column in reversed(carrys)]), 552),
              (join_fields([(sign, 1), (cls, 2), (int(invalid), 1)]), 4),
              (exp_sum, 16),
              (rm, 4),
              (trap_enable, 4),
              (bcd, 272),
              (digits_of(total), 8),
              (result, 128),
              (flags, 4),
              (trap, 4)]
    return f"{join_fields(fields):0387x}"


def read_cases(path):
    """Operands, code and expected result from a project vector file."""
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        word = int(line, 16)
        yield (word >> 264, (word >> 136) & dpd.MASK_128, (word >> 132) & 0x7,
               (word >> 4) & dpd.MASK_128, word & 0xF)


def main(arguments):
    parser = argparse.ArgumentParser(description="normalize-round-pack testbench vectors")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--revision", choices=("base", "eco"), default="base")
    parser.add_argument("--cases", type=pathlib.Path, nargs="*", default=[],
                        help="project vector files appended after the random cases")
    options = parser.parse_args(arguments)

    rng       = random.Random(options.seed)
    families  = [family for family, _ in FAMILIES]
    weights   = [weight for _, weight in FAMILIES]
    lines     = [f"// generated by tests/unit/backend_vectors.py --seed {options.seed}"]

    for _ in range(options.count):
        family = rng.choices(families, weights)[0]
        a_bits, b_bits = family(rng)
        rm = rng.randrange(8)
        lines.append(vector_line(a_bits, b_bits, rm, rng.getrandbits(4), None, None,
                                 options.revision, rng))

    for path in options.cases:
        for a_bits, b_bits, rm, result, flags in read_cases(path):
            lines.append(vector_line(a_bits, b_bits, rm, rng.getrandbits(4), result, flags,
                                     options.revision, rng))

    options.output.write_text("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} vectors written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
