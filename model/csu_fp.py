#!/usr/bin/env python3
# ===========================================================================
# csu_fp.py  Bit-exact FP32 arithmetic of the setup lanes
# ===========================================================================

import random
import sys
from fractions import Fraction

MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
INFINITY = 0x7F800000
QNAN = 0x7FC00000
FIX_LIMIT = (1 << 22) - 1


# ---------------------------------------------------------------------------
# Operand decoding
# ---------------------------------------------------------------------------

def fields(a):
    return (a >> 31) & 1, (a >> 23) & 0xFF, a & 0x7FFFFF


def is_nan(a):
    _, exponent, fraction = fields(a)
    return exponent == 0xFF and fraction != 0


def is_inf(a):
    _, exponent, fraction = fields(a)
    return exponent == 0xFF and fraction == 0


def is_zero(a):
    """Zero after the denormal flush."""
    return fields(a)[1] == 0


def significand(a):
    """(M, e) of a normal operand, a = M * 2^(e - 23)."""
    _, exponent, fraction = fields(a)
    return fraction | (1 << 23), exponent - 127


def zero(sign):
    return sign << 31


def infinity(sign):
    return (sign << 31) | INFINITY


# ---------------------------------------------------------------------------
# Rounding
# ---------------------------------------------------------------------------

def round_shift(value, shift):
    """value / 2^shift rounded to nearest, ties to even (value >= 0)."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def pack(sign, magnitude, exponent):
    """Round (-1)^sign * magnitude * 2^exponent to FP32 (magnitude > 0)."""
    shift = magnitude.bit_length() - 24
    rounded = round_shift(magnitude, shift)
    if rounded >> 24:
        rounded >>= 1
        shift += 1
    unbiased = exponent + shift + 23
    if unbiased < -126:
        return zero(sign)
    if unbiased > 127:
        return infinity(sign)
    return (sign << 31) | ((unbiased + 127) << 23) | (rounded & 0x7FFFFF)


# ---------------------------------------------------------------------------
# Operations
# ---------------------------------------------------------------------------

def fmul(a, b):
    sign = ((a ^ b) >> 31) & 1
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QNAN
        return infinity(sign)
    if is_zero(a) or is_zero(b):
        return zero(sign)
    mant_a, exp_a = significand(a)
    mant_b, exp_b = significand(b)
    return pack(sign, mant_a * mant_b, exp_a + exp_b - 46)


def fadd(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if (a >> 31) == (b >> 31) else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    terms = []
    for x in (a, b):
        if not is_zero(x):
            mant, exp = significand(x)
            terms.append((-mant if x >> 31 else mant, exp - 23))
    if not terms:
        return 0
    base = min(exp for _, exp in terms)
    total = sum(mant << (exp - base) for mant, exp in terms)
    if total == 0:
        return 0
    return pack(1 if total < 0 else 0, abs(total), base)


def fsub(a, b):
    return fadd(a, b ^ SIGN)


def itof(k):
    if k == 0:
        return 0
    return pack(1 if k < 0 else 0, abs(k), 0)


def scale(a, k):
    """a * 2^k for a finite nonzero a whose result stays normal."""
    if is_zero(a) or is_inf(a) or is_nan(a):
        return a
    exponent = fields(a)[1] + k
    assert 0 < exponent < 0xFF, "scaling left the normal range"
    return (a & ~(0xFF << 23)) | (exponent << 23)


def seed(index):
    q = 513 + 2 * index
    return ((1 << 20) + q) // (2 * q)


RECIP_SEED = [seed(index) for index in range(256)]


def recip_newton(mant):
    """Y1 for a significand M other than 2^23."""
    first = RECIP_SEED[(mant >> 15) & 0xFF]
    error = (1 << 34) - mant * first
    return first * (error >> 10)


def recip(a):
    sign = (a >> 31) & 1
    if is_nan(a):
        return QNAN
    if is_inf(a):
        return zero(sign)
    if is_zero(a):
        return infinity(sign)
    mant, exp = significand(a)
    if mant == 1 << 23:
        if -exp < -126:
            return zero(sign)
        return (sign << 31) | ((127 - exp) << 23)
    return pack(sign, recip_newton(mant), -33 - exp)


def tofix(a, face_exp):
    if is_nan(a):
        return 0
    sign = (a >> 31) & 1
    if is_inf(a):
        return -FIX_LIMIT if sign else FIX_LIMIT
    if is_zero(a):
        return 0
    mant, exp = significand(a)
    magnitude = round_shift(mant, 16 - exp - face_exp)
    magnitude = min(magnitude, FIX_LIMIT)
    return -magnitude if sign else magnitude


# ---------------------------------------------------------------------------
# Self-test against exact rational arithmetic
# ---------------------------------------------------------------------------

def to_fraction(a):
    sign, exponent, fraction = fields(a)
    if exponent == 0:
        return Fraction(0)
    value = Fraction(fraction | (1 << 23)) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def reference_round(value, sign_of_zero):
    """Round an exact rational to FP32 under the block's rules."""
    if value == 0:
        return zero(sign_of_zero)
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * (1 << 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent < -126:
        return zero(sign)
    if exponent > 127:
        return infinity(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (whole & 0x7FFFFF)


def random_operand(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([0, SIGN, INFINITY, INFINITY | SIGN, QNAN,
                           0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF,
                           0x3F800000, 0xBF800000, 0x3FFFFFFF])
    if choice < 0.35:
        exponent = rng.choice([1, 2, 3, 125, 126, 127, 128, 129, 252, 253, 254])
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    if choice < 0.5:
        exponent = rng.randint(110, 145)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


def check_fmul(a, b):
    result = fmul(a, b)
    if is_nan(a) or is_nan(b):
        return result == QNAN
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return result == QNAN
        return result == infinity(((a ^ b) >> 31) & 1)
    exact = to_fraction(a) * to_fraction(b)
    return result == reference_round(exact, ((a ^ b) >> 31) & 1)


def check_fadd(a, b):
    result = fadd(a, b)
    if is_nan(a) or is_nan(b) or is_inf(a) or is_inf(b):
        if is_nan(a) or is_nan(b) or (is_inf(a) and is_inf(b) and (a ^ b) >> 31):
            return result == QNAN
        return result == (a if is_inf(a) else b)
    exact = to_fraction(a) + to_fraction(b)
    return result == reference_round(exact, 0)


def check_recip(a):
    result = recip(a)
    if is_nan(a):
        return result == QNAN
    if is_inf(a):
        return result == zero(a >> 31)
    if is_zero(a):
        return result == infinity(a >> 31)
    sign = (a >> 31) & 1
    mant, exp = significand(a)
    if mant == 1 << 23:
        exact = Fraction(1) / to_fraction(a)
    else:
        index = (mant >> 15) & 0xFF
        q = 513 + 2 * index
        first = ((1 << 20) + q) // (2 * q)
        product = mant * first
        refined = first * (((1 << 34) - product) // (1 << 10))
        exact = Fraction(refined) / Fraction(2) ** (33 + exp)
        exact = -exact if sign else exact
        truth = 1 / to_fraction(a)
        if abs(exact - truth) >= abs(truth) / (1 << 16):
            return False
    return result == reference_round(exact, sign)


def check_tofix(a, face_exp):
    result = tofix(a, face_exp)
    if is_nan(a):
        return result == 0
    if is_inf(a):
        return result == (-FIX_LIMIT if a >> 31 else FIX_LIMIT)
    exact = to_fraction(a) * Fraction(2) ** (face_exp + 7)
    whole = exact.numerator // exact.denominator
    rest = exact - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    return result == max(-FIX_LIMIT, min(FIX_LIMIT, whole))


def check_itof(k):
    return itof(k) == reference_round(Fraction(k), 0)


def self_test(count=20000, seed_value=1):
    rng = random.Random(seed_value)
    failures = {}

    def tally(name, ok, operands):
        if not ok and name not in failures:
            failures[name] = operands

    for _ in range(count):
        a = random_operand(rng)
        b = random_operand(rng)
        if rng.random() < 0.2:
            b = (a ^ SIGN) if rng.random() < 0.5 else (a + rng.randint(-3, 3)) & MASK32
        tally("fmul", check_fmul(a, b), (a, b))
        tally("fadd", check_fadd(a, b), (a, b))
        tally("fsub", fsub(a, b) == fadd(a, b ^ SIGN), (a, b))
        tally("recip", check_recip(a), (a,))
        tally("tofix", check_tofix(a, rng.randint(4, 12)), (a,))
        width = rng.randint(1, 49)
        tally("itof", check_itof(rng.randint(-(1 << width), 1 << width)), ())
    for index in range(256):
        tally("seed", 512 <= RECIP_SEED[index] <= 1023, (index,))
    for name, operands in sorted(failures.items()):
        print("FAIL %s %s" % (name, " ".join("0x%08x" % x for x in operands)))
    checks = 6 * count + 256
    print("csu_fp self-test: %d checks, %s" % (checks, "FAIL" if failures else "pass"))
    return not failures


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
