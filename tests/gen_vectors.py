#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py  Decimal128 multiply vector files for the testbench
# ============================================================================

import argparse
import math
import pathlib
import random
import sys
from typing import NamedTuple

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dfu_model
import dpd

MAX_LINES   = 2000
CODES       = range(8)
Q_MIN       = -dpd.BIAS
Q_MAX       = dpd.EXPONENT_MAX - dpd.BIAS
E_MAX       = 6144
E_MIN       = -6143
TIE         = "tie"
BELOW_TIE   = "below"
ABOVE_TIE   = "above"


class Case(NamedTuple):
    a:  int
    b:  int
    rm: int


# ----------------------------------------------------------------------------
# Operand helpers
# ----------------------------------------------------------------------------

def finite(sign, q, coefficient):
    return dpd.pack_finite(sign, q + dpd.BIAS, coefficient)


def infinity(sign, rng=None):
    """Infinity, with random don't-care bits when rng is given."""
    bits = dpd.pack_infinity(sign)
    if rng is not None:
        bits |= rng.getrandbits(dpd.COMBINATION_SHIFT)
    return bits


def nan(sign, payload, signaling=False, rng=None):
    """NaN, with random bits 120:110 when rng is given."""
    bits = dpd.pack_nan(sign, payload, signaling)
    if rng is not None:
        bits |= (rng.getrandbits(11) | 1) << dpd.CONTINUATION_SHIFT
    return bits


def random_coefficient(rng, digits):
    if digits == 0:
        return 0
    return rng.randrange(10 ** (digits - 1), 10 ** digits)


def random_finite(rng, q_low, q_high, digits_low=1, digits_high=34):
    digits = rng.randint(digits_low, digits_high)
    q      = rng.randint(max(q_low, Q_MIN), min(q_high, Q_MAX))
    return finite(rng.getrandbits(1), q, random_coefficient(rng, digits))


def coprime_coefficient(rng, digits):
    """Random coefficient with no factor 2 or 5."""
    while True:
        value = random_coefficient(rng, digits)
        if value % 2 and value % 5:
            return value


def split_product(product, limit=100000):
    """Two coefficients of at most 34 digits whose product is given."""
    for factor in range(2, limit):
        if product % factor == 0:
            other = product // factor
            if other <= dpd.COEFFICIENT_MAX:
                return factor, other
    return None


def signed_pair(rng, product_sign, coefficient_a, coefficient_b, q_sum):
    """Operands with a given product sign and exponent sum."""
    sign_a = rng.getrandbits(1)
    q_low  = max(Q_MIN, q_sum - Q_MAX)
    q_high = min(Q_MAX, q_sum - Q_MIN)
    q_a    = rng.randint(q_low, q_high)
    return (finite(sign_a, q_a, coefficient_a),
            finite(sign_a ^ product_sign, q_sum - q_a, coefficient_b))


def every_code(pairs):
    return [Case(a, b, rm) for a, b in pairs for rm in CODES]


def tail_value(kind, dropped):
    half = 5 * 10 ** (dropped - 1)
    return {TIE: half, BELOW_TIE: half - 1, ABOVE_TIE: half + 1}[kind]


# ----------------------------------------------------------------------------
# Random products
# ----------------------------------------------------------------------------

def random_cases(rng):
    cases = []

    # full exponent range
    for _ in range(500):
        a = random_finite(rng, Q_MIN, Q_MAX, 0)
        b = random_finite(rng, Q_MIN, Q_MAX, 0)
        cases.append(Case(a, b, rng.choice(CODES)))

    # near the bias, ordinary products
    for _ in range(600):
        a = random_finite(rng, -40, 20)
        b = random_finite(rng, -40, 20)
        cases.append(Case(a, b, rng.choice(CODES)))

    # exact products of 34 digits or fewer
    for _ in range(250):
        digits_a = rng.randint(1, 33)
        digits_b = rng.randint(1, 34 - digits_a)
        a = random_finite(rng, -30, 30, digits_a, digits_a)
        b = random_finite(rng, -30, 30, digits_b, digits_b)
        cases.append(Case(a, b, rng.choice(CODES)))

    # raw words, any class and declet
    for _ in range(150):
        cases.append(Case(rng.getrandbits(128), rng.getrandbits(128), rng.choice(CODES)))

    return cases


# ----------------------------------------------------------------------------
# Special values
# ----------------------------------------------------------------------------

def special_cases(rng):
    values = [
        finite(0, 0, 0),
        finite(1, 0, 0),
        finite(0, Q_MIN, 0),
        finite(1, Q_MAX, 0),
        finite(0, 0, 1),
        finite(1, 0, 1),
        finite(0, Q_MAX, dpd.COEFFICIENT_MAX),
        finite(1, Q_MIN, 1),
        random_finite(rng, -20, 20),
        random_finite(rng, -20, 20),
        infinity(0),
        infinity(1),
        infinity(0, rng),
        infinity(1, rng),
        nan(0, 0),
        nan(1, 0),
        nan(0, 123),
        nan(1, dpd.PAYLOAD_MAX),
        nan(0, rng.randrange(dpd.PAYLOAD_MAX + 1)),
        nan(0, 0, True),
        nan(1, 456, True),
        nan(0, dpd.PAYLOAD_MAX, True),
        nan(1, rng.randrange(dpd.PAYLOAD_MAX + 1), True),
        nan(0, 789, False, rng),
        nan(1, 321, True, rng),
        nan(0, 0, True, rng),
    ]

    # every pair, codes in rotation
    cases = []
    for index_a, a in enumerate(values):
        for index_b, b in enumerate(values):
            cases.append(Case(a, b, (index_a + index_b) % 8))

    # zero times infinity, each sign and code
    zeros      = [finite(0, 0, 0), finite(1, Q_MIN, 0), finite(0, Q_MAX, 0)]
    infinities = [infinity(0), infinity(1), infinity(1, rng)]
    pairs      = []
    for zero in zeros:
        for inf in infinities:
            pairs.append((zero, inf))
            pairs.append((inf, zero))
    cases += every_code(pairs)

    # NaN precedence with random payloads
    for _ in range(150):
        kinds = rng.sample(["qnan", "snan", "finite", "infinity"], 2)
        operands = []
        for kind in kinds:
            sign    = rng.getrandbits(1)
            payload = random_coefficient(rng, rng.randint(0, 33))
            if kind == "finite":
                operands.append(random_finite(rng, -20, 20))
            elif kind == "infinity":
                operands.append(infinity(sign, rng if rng.getrandbits(1) else None))
            else:
                noise = rng if rng.getrandbits(1) else None
                operands.append(nan(sign, payload, kind == "snan", noise))
        cases.append(Case(operands[0], operands[1], rng.choice(CODES)))

    return cases


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def tail_product(rng, dropped, tail, parity, kept=34):
    """Coefficients whose product has kept + dropped digits, given tail and kept parity."""
    modulus = 10 ** dropped
    width   = kept + dropped
    for _ in range(10000):
        a      = coprime_coefficient(rng, rng.randint(max(1, width - 34), min(34, width)))
        b_base = tail * pow(a, -1, modulus) % modulus
        b_low  = max(1, -(-10 ** (width - 1) // a))
        b_high = min(dpd.COEFFICIENT_MAX, (10 ** width - 1) // a)
        m_low  = -(-(b_low - b_base) // modulus)
        m_high = (b_high - b_base) // modulus
        if m_low > m_high:
            continue
        m = rng.randint(m_low, m_high)
        if a * (b_base + m * modulus) // modulus % 2 != parity:
            m = m + 1 if m < m_high else m - 1
        b = b_base + m * modulus
        if b_low <= b <= b_high and a * b // modulus % 2 == parity:
            return a, b
    raise RuntimeError(f"no product with {kept} kept and {dropped} dropped digits")


def nines_product(dropped, kind):
    """Coefficients whose product keeps 34 nines before the given tail."""
    if kind == TIE:
        return 35 * 10 ** (dropped - 1), (2 * 10 ** 34 - 1) // 7
    if dropped == 1:
        return split_product(10 ** 35 - (10 - tail_value(kind, 1)))

    # (10^k - y)(10^k + y) = 10^2k - y^2, scaled by 10 for an odd width
    width = 34 + dropped
    k     = width // 2
    scale = 10 ** (width % 2)
    half  = tail_value(TIE, dropped)
    y     = 1 if kind == ABOVE_TIE else math.isqrt(half // scale) + 1
    return (10 ** k - y) * scale, 10 ** k + y


def round_cases(rng):
    pairs = []

    # ties and near ties at several widths
    for dropped in (1, 2, 3, 17, 33, 34):
        tails = [tail_value(kind, dropped) for kind in (TIE, BELOW_TIE, ABOVE_TIE)]
        tails += [1, 10 ** dropped - 1]

        # an exact tail needs a factor 10^dropped in b
        if dropped <= 17:
            tails.append(0)

        for tail in tails:
            for parity in (0, 1):
                for sign in (0, 1):
                    a, b = tail_product(rng, dropped, tail, parity)
                    pairs.append(signed_pair(rng, sign, a, b, rng.randint(-40, 20)))

    # kept digits all nines, carry out of the top digit
    for dropped in (1, 2, 5, 32, 33):
        for kind in (TIE, BELOW_TIE, ABOVE_TIE):
            a, b = nines_product(dropped, kind)
            for sign in (0, 1):
                pairs.append(signed_pair(rng, sign, a, b, rng.randint(-40, 20)))

    # round digit from the second factor's only digit
    for sign in (0, 1):
        pairs.append(signed_pair(rng, sign, 2 * 10 ** 33 + 1, 5, 0))
        pairs.append(signed_pair(rng, sign, 2 * 10 ** 33 + 3, 5, 0))
        pairs.append(signed_pair(rng, sign, dpd.COEFFICIENT_MAX, dpd.COEFFICIENT_MAX, 0))

    cases = every_code(pairs)

    # increment carried through each count of trailing nines into each digit
    for nines in range(33):
        for digit in range(9):
            kept = digit * 10 ** nines + 10 ** nines - 1
            a, b = tail_product(rng, nines + 2, kept * 10 + 6, 0, 33 - nines)
            sign = rng.getrandbits(1)
            pair = signed_pair(rng, sign, a, b, rng.randint(-40, 20))
            cases.append(Case(*pair, rng.choice((0, 1, 3 + sign))))

    return cases


# ----------------------------------------------------------------------------
# Redundant declets
# ----------------------------------------------------------------------------

def with_declet(bits, position, declet):
    shift = 10 * position
    return bits & ~(0x3FF << shift) | declet << shift


def redundant_cases(rng):
    redundant = dpd.redundant_declets()
    cases     = []

    # each redundant declet at each position of each finite operand
    for declet in redundant:
        for position in range(dpd.DECLETS):
            a = with_declet(random_finite(rng, -30, 30, 34, 34), position, declet)
            b = random_finite(rng, -30, 30)
            cases.append(Case(a, b, rng.choice(CODES)))
            cases.append(Case(b, a, rng.choice(CODES)))

    # each redundant declet at each position of a NaN payload
    for declet in redundant:
        for position in range(dpd.DECLETS):
            signaling = rng.getrandbits(1)
            noise     = rng if rng.getrandbits(1) else None
            payload   = random_coefficient(rng, rng.randint(0, 33))
            nan_bits  = with_declet(nan(rng.getrandbits(1), payload, signaling, noise), position, declet)
            other     = random_finite(rng, -30, 30)
            cases.append(Case(nan_bits, other, rng.choice(CODES)))
            cases.append(Case(other, nan_bits, rng.choice(CODES)))

    # redundant declets in both operands at once
    for _ in range(120):
        a = random_finite(rng, -30, 30, 34, 34)
        b = random_finite(rng, -30, 30, 34, 34)
        for position in range(dpd.DECLETS):
            if rng.getrandbits(1):
                a = with_declet(a, position, rng.choice(redundant))
            if rng.getrandbits(1):
                b = with_declet(b, position, rng.choice(redundant))
        cases.append(Case(a, b, rng.choice(CODES)))

    # all 33 trailing digits redundant, both NaN kinds
    for _ in range(40):
        a = nan(rng.getrandbits(1), 0, rng.getrandbits(1))
        b = nan(rng.getrandbits(1), 0, rng.getrandbits(1))
        for position in range(dpd.DECLETS):
            a = with_declet(a, position, rng.choice(redundant))
            b = with_declet(b, position, rng.choice(redundant))
        cases.append(Case(a, b, rng.choice(CODES)))

    return cases


# ----------------------------------------------------------------------------
# Range limits
# ----------------------------------------------------------------------------

def edge_cases(rng):
    largest = dpd.COEFFICIENT_MAX
    pairs   = []

    def both_signs(coefficient_a, q_a, coefficient_b, q_b):
        for sign in (0, 1):
            pairs.append((finite(sign, q_a, coefficient_a), finite(0, q_b, coefficient_b)))

    # overflow
    both_signs(largest, Q_MAX, largest, Q_MAX)
    both_signs(largest, Q_MAX, 1, 1)
    both_signs(1, Q_MAX, 1, 34)
    both_signs(1, Q_MAX, 1, 33)
    both_signs(largest, Q_MAX, 1, 0)
    both_signs(largest, Q_MAX, 10 ** 33 + 1, -33)
    for kind in (TIE, BELOW_TIE, ABOVE_TIE):
        a, b = nines_product(1, kind)
        both_signs(a, Q_MAX - 1, b, 0)

    # clamping fold-down
    both_signs(1, Q_MAX, 1, 10)
    both_signs(123, 6100, 1, 20)
    both_signs(random_coefficient(rng, 20), 6000, random_coefficient(rng, 10), 120)

    # subnormal and tiny results
    both_signs(1, Q_MIN, 1, 0)
    both_signs(1, Q_MIN, 5, -1)
    both_signs(1, Q_MIN, 1, -1)
    both_signs(1, Q_MIN, 9, -1)
    both_signs(1, Q_MIN, 1, Q_MIN)
    both_signs(largest, Q_MIN, 1, -1)
    both_signs(largest, Q_MIN, largest, -34)
    both_signs(123456, -6170, 1, -10)
    both_signs(12, -6170, 100, -8)
    both_signs(1, -6143, 1, 0)
    both_signs(10 ** 33, Q_MIN, 1, 0)
    both_signs(10 ** 33 - 1, Q_MIN, 1, 0)

    # subnormal ties, rounding position set by the smallest exponent
    for kept, dropped in ((1, 1), (1, 20), (5, 2), (20, 20), (33, 1), (33, 34)):
        for kind in (TIE, BELOW_TIE, ABOVE_TIE):
            a, b = tail_product(rng, dropped, tail_value(kind, dropped), kept % 2, kept)
            pairs.append(signed_pair(rng, rng.getrandbits(1), a, b, Q_MIN - dropped))

    # zeros at the exponent limits
    both_signs(0, Q_MIN, 0, Q_MIN)
    both_signs(0, Q_MAX, 0, Q_MAX)
    both_signs(0, Q_MAX, 0, Q_MIN)
    both_signs(0, Q_MAX, 1, Q_MAX)
    both_signs(0, Q_MIN, 1, Q_MIN)
    both_signs(0, 0, largest, Q_MAX)
    both_signs(0, Q_MIN, largest, Q_MAX)

    cases = every_code(pairs)

    # random products near both limits
    for _ in range(350):
        digits_a = rng.randint(1, 34)
        digits_b = rng.randint(1, 34)
        if rng.getrandbits(1):
            q_sum = rng.randint(6144 - digits_a - digits_b - 2, 6144 - digits_a - digits_b + 4)
        else:
            q_sum = rng.randint(Q_MIN - digits_a - digits_b - 2, Q_MIN - digits_a - digits_b + 36)
        a, b = signed_pair(rng, rng.getrandbits(1), random_coefficient(rng, digits_a),
                           random_coefficient(rng, digits_b), q_sum)
        cases.append(Case(a, b, rng.choice(CODES)))

    return cases


# ----------------------------------------------------------------------------
# Product lengths and lone sticky digits
# ----------------------------------------------------------------------------

def length_pair(rng, width):
    """Coefficients of 1 to 34 digits whose product has exactly width digits."""
    while True:
        digits_a = rng.randint(max(1, width - 34), min(34, width))
        digits_b = width - digits_a + rng.randint(0, 1)
        if not 1 <= digits_b <= 34:
            continue
        a = random_coefficient(rng, digits_a)
        b = random_coefficient(rng, digits_b)
        if len(str(a * b)) == width:
            return a, b


def leading_pair(rng, width, prefix):
    """Coefficients whose product has width digits and starts with prefix."""
    prefix = prefix[:width]
    low    = int(prefix) * 10 ** (width - len(prefix))
    high   = low + 10 ** (width - len(prefix)) - 1
    while True:
        a      = random_coefficient(rng, rng.randint(max(1, width - 34), min(34, width)))
        b_low  = max(1, -(-low // a))
        b_high = min(dpd.COEFFICIENT_MAX, high // a)
        if b_low <= b_high:
            return a, rng.randint(b_low, b_high)


def length_exponents(rng, width):
    """Exponent sums placing a product of width digits at each range limit."""
    return [
        rng.randint(-40, 20),
        E_MAX + 1 - width,
        E_MAX + 2 - width,
        E_MIN + 1 - width,
        E_MIN - width,
        Q_MIN - rng.randint(1, width),
    ]


def length_cases(rng):
    cases = []

    # every product length at the normal, overflow and subnormal limits
    for width in range(1, 69):
        for q_sum in length_exponents(rng, width):
            a, b = length_pair(rng, width)
            pair = signed_pair(rng, rng.getrandbits(1), a, b, q_sum)
            for rm in rng.sample(CODES, 3):
                cases.append(Case(*pair, rm))

    # leading 10 and 100 at the largest exponents
    for width in range(1, 69):
        for prefix in ("10", "100"):
            for q_sum in (E_MAX + 1 - width, E_MAX + 2 - width):
                a, b = leading_pair(rng, width, prefix)
                pair = signed_pair(rng, rng.getrandbits(1), a, b, q_sum)
                cases.append(Case(*pair, rng.choice(CODES)))

    # one nonzero discarded digit in a product of 68 digits
    sticky_codes = (0, 2, 3, 4)
    for position in range(34):
        tail = rng.randint(1, 9) * 10 ** position
        for sign in (0, 1):
            a, b = tail_product(rng, 34, tail, rng.getrandbits(1))
            pair = signed_pair(rng, sign, a, b, rng.randint(-40, 20))
            cases += [Case(*pair, rm) for rm in sticky_codes]

    # the same in shorter products
    for width in range(35, 68):
        dropped = width - 34
        for position in (rng.randrange(dropped),):
            tail = rng.randint(1, 9) * 10 ** position
            a, b = tail_product(rng, dropped, tail, rng.getrandbits(1))
            pair = signed_pair(rng, rng.getrandbits(1), a, b, rng.randint(-40, 20))
            cases += [Case(*pair, rm) for rm in sticky_codes]

    return cases


# ----------------------------------------------------------------------------
# Leading groups completed by a group carry
# ----------------------------------------------------------------------------

def group_values(a, b):
    """Radix-1000 group values of the product before the group carries, as
    the normalizer forms them from the column totals cut at bits 10 and 20."""
    x = [a // 1000 ** i % 1000 for i in range(11)] + [a // 1000 ** 11]
    y = [b // 1000 ** i % 1000 for i in range(11)] + [b // 1000 ** 11]
    columns = [sum(x[i] * y[j - i] for i in range(12) if 0 <= j - i < 12) for j in range(23)]
    low     = [column & 1023 for column in columns]
    middle  = [column >> 10 & 1023 for column in columns]
    high    = [column >> 20 for column in columns]

    def below(values, j, step):
        return values[j - step] if j >= step else 0

    sums = [low[j] + 24 * middle[j] + below(middle, j, 1) + 576 * high[j]
            + 48 * below(high, j, 1) + below(high, j, 2) for j in range(23)]
    values = [(sums[j] & 1023) + 24 * (sums[j] >> 10) + (below(sums, j, 1) >> 10)
              for j in range(23)]
    assert sum(value * 1000 ** j for j, value in enumerate(values)) == a * b
    return values


def carries_in(values):
    carries = [False]
    for value in values[:-1]:
        carries.append(value >= 1000 or (value == 999 and carries[-1]))
    return carries


# Leading value after the carry, and the group value before it
CARRY_KINDS = (
    (10,   9),
    (100,  99),
    (1000, 999),
)


def carry_pair(rng, group, kind, tries=4000):
    """Coefficients whose product leads with kind's value in group, reached
    only through a carry into that group."""
    final, before = kind
    low   = final * 1000 ** group
    high  = low + 1000 ** group - 1
    width = len(str(low))
    if low > dpd.COEFFICIENT_MAX ** 2:
        return None
    for _ in range(tries):
        a      = random_coefficient(rng, rng.randint(max(1, width - 34), min(34, width)))
        b_low  = max(1, -(-low // a))
        b_high = min(dpd.COEFFICIENT_MAX, high // a)
        if b_low > b_high:
            continue
        b      = rng.randint(b_low, b_high)
        values = group_values(a, b)
        if values[group] == before and carries_in(values)[group]:
            return a, b
    return None


def carry_cases(rng):
    cases = []
    for group in range(1, 23):
        for kind in CARRY_KINDS:
            pair = carry_pair(rng, group, kind)
            if pair is None:
                continue
            width  = len(str(pair[0] * pair[1]))
            q_sums = [E_MAX + 1 - width, E_MAX + 2 - width, E_MIN - width, rng.randint(-40, 20)]
            for q_sum in q_sums:
                operands = signed_pair(rng, rng.getrandbits(1), *pair, q_sum)
                for rm in rng.sample(CODES, 2):
                    cases.append(Case(*operands, rm))
    return cases


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

FILES = (
    ("mul_random.hex",    1101, random_cases,    "random finite operands and raw words"),
    ("mul_special.hex",   1102, special_cases,   "infinities, NaNs, zeros and signs"),
    ("mul_round.hex",     1103, round_cases,     "ties and near ties under every code"),
    ("mul_redundant.hex", 1104, redundant_cases, "redundant declets in operands and payloads"),
    ("mul_edge.hex",      1105, edge_cases,      "overflow, underflow, clamping and zeros"),
    ("mul_length.hex",    1106, length_cases,    "every product length and lone sticky digits"),
    ("mul_carry.hex",     1107, carry_cases,     "leading groups completed by a group carry"),
)


def vector_line(case, revision):
    result, flags = dfu_model.mul(case.a, case.b, case.rm, revision)
    return f"{case.a:032x}{case.b:032x}{case.rm:01x}{result:032x}{flags:01x}"


def write_file(path, seed, description, cases, revision):
    header = [
        f"// {path.name}  generated by tests/gen_vectors.py, revision {revision}, seed {seed}",
        f"// {description}, {len(cases)} cases",
        "// a[127:0] b[127:0] {0,rm[2:0]} result[127:0] flags[3:0] (invalid overflow underflow inexact)",
    ]
    lines = header + [vector_line(case, revision) for case in cases]
    if len(lines) > MAX_LINES:
        raise RuntimeError(f"{path.name} has {len(lines)} lines, limit {MAX_LINES}")
    path.write_text("\n".join(lines) + "\n")
    return len(cases)


def main(arguments):
    parser = argparse.ArgumentParser(description="Write Decimal128 multiply vector files")
    parser.add_argument("--revision", choices=sorted(dfu_model.ROUNDING), default="base")
    parser.add_argument("--out", type=pathlib.Path, help="output folder")
    options = parser.parse_args(arguments)

    out = options.out
    if out is None:
        out = ROOT / "tests" / "cases"
        if options.revision != "base":
            out = out / options.revision
    out.mkdir(parents=True, exist_ok=True)

    for name, seed, builder, description in FILES:
        cases = builder(random.Random(seed))
        count = write_file(out / name, seed, description, cases, options.revision)
        print(f"{out / name}  {count} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
