# ============================================================================
# test_model.py  Checks of the DPD codec and multiply model
# ============================================================================

import _pydecimal
import decimal
import filecmp
import pathlib
import subprocess
import sys

import pytest

ROOT  = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import dfu_model
import dpd

VECTOR_FILES = ("mul_random.hex", "mul_special.hex", "mul_round.hex", "mul_redundant.hex", "mul_edge.hex",
                "mul_length.hex", "mul_carry.hex")

# ----------------------------------------------------------------------------
# Declets
# ----------------------------------------------------------------------------

# declet and value, worked by hand from IEEE 754 Tables 3.3 and 3.4
KNOWN_DECLETS = (
    (0x000,   0),
    (0x005,   5),
    (0x00A,  80),
    (0x05F,  99),
    (0x123, 223),
    (0x2D5, 555),
    (0x06E, 888),
    (0x0FE, 998),
    (0x0FF, 999),
)


@pytest.mark.parametrize("declet, value", KNOWN_DECLETS)
def test_known_declets(declet, value):
    assert dpd.decode_declet(declet) == value
    assert dpd.encode_declet(value) == declet


def test_every_declet_round_trip():
    canonical = set()
    for declet in range(1024):
        value = dpd.decode_declet(declet)
        assert 0 <= value <= 999
        encoded = dpd.encode_declet(value)
        assert dpd.decode_declet(encoded) == value
        if encoded == declet:
            canonical.add(declet)
    assert len(canonical) == 1000


def test_redundant_declets():
    # indicator bits 6 5 3 2 1 all set, bits 9:8 nonzero
    expected = [declet for declet in range(1024)
                if declet & 0b0001101110 == 0b0001101110 and declet >> 8 != 0]
    assert dpd.redundant_declets() == expected
    assert len(expected) == 24

    # digits 8 or 9 from bits 7, 4 and 0
    for declet in expected:
        hundreds = 8 + (declet >> 7 & 1)
        tens     = 8 + (declet >> 4 & 1)
        units    = 8 + (declet & 1)
        assert dpd.decode_declet(declet) == 100 * hundreds + 10 * tens + units
        assert dpd.encode_declet(dpd.decode_declet(declet)) == declet & 0xFF


def test_encode_rejects_range():
    with pytest.raises(ValueError):
        dpd.encode_declet(1000)
    with pytest.raises(ValueError):
        dpd.decode_declet(1024)


# ----------------------------------------------------------------------------
# Decimal128 fields
# ----------------------------------------------------------------------------

# word, sign, kind, biased exponent, coefficient
KNOWN_WORDS = (
    (0x22080000000000000000000000000001, 0, "finite",   6176, 1),
    (0x2207C000000000000000000000000005, 0, "finite",   6175, 5),
    (0x00000000000000000000000000000001, 0, "finite",      0, 1),
    (0x04000000000000000000000000000000, 0, "finite",      0, 10 ** 33),
    (0x64000000000000000000000000000000, 0, "finite",      0, 9 * 10 ** 33),
    (0x73FFC000000000000000000000000000, 0, "finite",  12287, 8 * 10 ** 33),
    (0x77FFCFF3FCFF3FCFF3FCFF3FCFF3FCFF, 0, "finite",  12287, 10 ** 34 - 1),
    (0xEE080FF3FCFF3FCFF3FCFF3FCFF3FCFF, 1, "finite",   6176, 10 ** 34 - 1),
    (0x78000000000000000000000000000000, 0, "infinity",    0, 0),
    (0xFC000000000000000000000000000123, 1, "qnan",        0, 223),
    (0x7E000000000000000000000000000000, 0, "snan",        0, 0),
)


@pytest.mark.parametrize("word, sign, kind, exponent, coefficient", KNOWN_WORDS)
def test_known_words(word, sign, kind, exponent, coefficient):
    assert dpd.unpack(word) == dpd.Fields(sign, kind, exponent, coefficient)
    assert dpd.pack(dpd.Fields(sign, kind, exponent, coefficient)) == word


def test_noncanonical_specials_unpack():
    infinity = 0x7BFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF
    quiet    = 0xFDFFC000000000000000000000000007
    signal   = 0x7FFFC0000000000000000000000003FF
    assert dpd.unpack(infinity) == dpd.Fields(0, "infinity", 0, 0)
    assert dpd.unpack(quiet) == dpd.Fields(1, "qnan", 0, 7)
    assert dpd.unpack(signal) == dpd.Fields(0, "snan", 0, 999)


def test_trailing_round_trip():
    for value in (0, 1, 999, 10 ** 33 - 1, 123456789012345678901234567890123):
        assert dpd.decode_trailing(dpd.encode_trailing(value)) == value


def test_pack_rejects_range():
    with pytest.raises(ValueError):
        dpd.pack_finite(0, 12288, 1)
    with pytest.raises(ValueError):
        dpd.pack_finite(0, 0, 10 ** 34)


# ----------------------------------------------------------------------------
# Multiply, worked by hand
# ----------------------------------------------------------------------------

ONE          = 0x22080000000000000000000000000001
HALF         = 0x2207C000000000000000000000000005
TENTH        = 0x2207C000000000000000000000000001
ZERO         = 0x22080000000000000000000000000000
TINY         = 0x00000000000000000000000000000001
TINY_NINES   = 0x64000FF3FCFF3FCFF3FCFF3FCFF3FCFF
NINES        = 0x6E080FF3FCFF3FCFF3FCFF3FCFF3FCFF
LARGEST      = 0x77FFCFF3FCFF3FCFF3FCFF3FCFF3FCFF
INFINITY     = 0x78000000000000000000000000000000
DEFAULT_NAN  = 0x7C000000000000000000000000000000
SIGNALING    = 0x7E000000000000000000000000000123
QUIET        = 0x7C000000000000000000000000000123
NOISY_NAN    = 0xFDFFC000000000000000000000000007
NEGATIVE     = 1 << 127

# one with a redundant units declet
REDUNDANT_999 = 0x220800000000000000000000000003FF
CANONICAL_999 = 0x220800000000000000000000000000FF

# a, b, rm, result, flags
HAND_CASES = (
    (ONE,                 ONE,      0, ONE,                                0b0000),
    (TINY,                HALF,     0, 0x00000000000000000000000000000000, 0b0011),
    (TINY,                HALF,     1, TINY,                               0b0011),
    (TINY,                HALF,     3, TINY,                               0b0011),
    (TINY | NEGATIVE,     HALF,     3, NEGATIVE,                           0b0011),
    (LARGEST,             LARGEST,  0, INFINITY,                           0b0101),
    (LARGEST,             LARGEST,  2, LARGEST,                            0b0101),
    (LARGEST | NEGATIVE,  LARGEST,  3, LARGEST | NEGATIVE,                 0b0101),
    (LARGEST | NEGATIVE,  LARGEST,  4, INFINITY | NEGATIVE,                0b0101),
    (NINES,               NINES,    0, 0x6E108FF3FCFF3FCFF3FCFF3FCFF3FCFE, 0b0001),
    (NINES,               NINES,    3, 0x6E108FF3FCFF3FCFF3FCFF3FCFF3FCFF, 0b0001),
    (TINY_NINES,          TENTH,    0, 0x04000000000000000000000000000000, 0b0011),
    (ZERO,                INFINITY, 0, DEFAULT_NAN,                        0b1000),
    (INFINITY | NEGATIVE, ZERO,     5, DEFAULT_NAN,                        0b1000),
    (SIGNALING,           ONE,      0, QUIET,                              0b1000),
    (NOISY_NAN,           ONE,      0, 0xFC000000000000000000000000000007, 0b0000),
    (REDUNDANT_999,       ONE,      0, CANONICAL_999,                      0b0000),
)


@pytest.mark.parametrize("a, b, rm, result, flags", HAND_CASES)
def test_hand_cases(a, b, rm, result, flags):
    assert dfu_model.mul(a, b, rm) == (result, flags)


def test_spare_codes_by_revision():
    # 1E-6176 times 0.5 is an exact tie at the smallest exponent
    assert dfu_model.mul(TINY, HALF, 5, "base") == (0, 0b0011)
    assert dfu_model.mul(TINY, HALF, 6, "base") == (0, 0b0011)
    assert dfu_model.mul(TINY, HALF, 5, "eco") == (TINY, 0b0011)
    assert dfu_model.mul(TINY, HALF, 6, "eco") == (0, 0b0011)
    assert dfu_model.mul(TINY, TENTH, 5, "eco") == (TINY, 0b0011)
    assert dfu_model.mul(TINY, TENTH, 7, "eco") == (0, 0b0011)


def test_command_line():
    output = subprocess.run([sys.executable, str(ROOT / "model" / "dfu_model.py"),
                             f"{LARGEST:032x}", f"{LARGEST:032x}", "2"],
                            capture_output=True, text=True, check=True).stdout
    assert f"result  {LARGEST:032x}" in output
    assert "flags   0101" in output


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def read_vectors(path):
    vectors = []
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        assert len(line) == 98
        word   = int(line, 16)
        a      = word >> 264
        b      = word >> 136 & (1 << 128) - 1
        rm     = word >> 132 & 0xF
        result = word >> 4 & (1 << 128) - 1
        flags  = word & 0xF
        vectors.append((a, b, rm, result, flags))
    return vectors


def pydecimal_mul(a, b, rm, revision):
    """Same product through the pure Python decimal module."""
    arithmetic = _pydecimal.Context(prec=34, rounding=dfu_model.ROUNDING[revision][rm], Emin=-6143,
                                    Emax=6144, clamp=1, flags=[], traps=[])
    x = _pydecimal.Decimal(dfu_model.to_decimal(a).as_tuple())
    y = _pydecimal.Decimal(dfu_model.to_decimal(b).as_tuple())
    product = arithmetic.multiply(x, y)

    flags = 0
    for signal, bit in ((_pydecimal.InvalidOperation, 3), (_pydecimal.Overflow, 2),
                        (_pydecimal.Underflow, 1), (_pydecimal.Inexact, 0)):
        if arithmetic.flags[signal]:
            flags |= 1 << bit
    return dfu_model.from_decimal(decimal.Decimal(product.as_tuple())), flags


@pytest.mark.parametrize("revision, folder", (("base", CASES), ("eco", CASES / "eco")))
@pytest.mark.parametrize("name", VECTOR_FILES)
def test_vector_file(revision, folder, name):
    path  = folder / name
    lines = path.read_text().splitlines()
    assert len(lines) <= 2000
    assert lines[0].startswith(f"// {name}  generated by tests/gen_vectors.py")

    for a, b, rm, result, flags in read_vectors(path):
        assert rm <= 7
        assert dfu_model.mul(a, b, rm, revision) == (result, flags)
        assert pydecimal_mul(a, b, rm, revision) == (result, flags)


@pytest.mark.parametrize("name", VECTOR_FILES)
def test_revisions_differ_only_in_spare_codes(name):
    base = read_vectors(CASES / name)
    eco  = read_vectors(CASES / "eco" / name)
    assert [vector[:3] for vector in base] == [vector[:3] for vector in eco]
    for base_vector, eco_vector in zip(base, eco):
        if base_vector[2] not in (5, 6):
            assert base_vector == eco_vector


def test_spare_codes_round_differently():
    changed = {5: 0, 6: 0}
    for base_vector, eco_vector in zip(read_vectors(CASES / "mul_round.hex"),
                                       read_vectors(CASES / "eco" / "mul_round.hex")):
        if base_vector != eco_vector:
            changed[base_vector[2]] += 1
    assert changed[5] >= 40
    assert changed[6] >= 20


@pytest.mark.parametrize("revision, folder", (("base", CASES), ("eco", CASES / "eco")))
def test_generator_reproducible(tmp_path, revision, folder):
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_vectors.py"), "--revision", revision,
                    "--out", str(tmp_path)], check=True, capture_output=True)
    for name in VECTOR_FILES:
        assert filecmp.cmp(tmp_path / name, folder / name, shallow=False), name
