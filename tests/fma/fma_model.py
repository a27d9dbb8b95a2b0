"""Reference model of the FMA lane, in exact rational arithmetic."""

from fractions import Fraction

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
SIGN = 0x80000000


def unpack(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        kind = "nan" if fraction else "inf"
        return sign, kind, None
    if exponent == 0:
        return sign, "zero", Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return sign, "normal", -magnitude if sign else magnitude


def round_and_pack(value):
    sign = SIGN if value < 0 else 0
    magnitude = abs(value)

    # Exponent with 2^e <= magnitude < 2^(e+1)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1

    # Round to 24 significant bits, ties to even
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    # Range after rounding
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | INFINITY
    return sign | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def fma(a, b, c):
    a_sign, a_kind, a_value = unpack(a)
    b_sign, b_kind, b_value = unpack(b)
    c_sign, c_kind, c_value = unpack(c)
    product_sign = a_sign ^ b_sign

    # Invalid operations and NaN inputs
    if "nan" in (a_kind, b_kind, c_kind):
        return QUIET_NAN
    product_inf = "inf" in (a_kind, b_kind)
    product_zero = "zero" in (a_kind, b_kind)
    if product_inf and product_zero:
        return QUIET_NAN
    if product_inf and c_kind == "inf" and product_sign != c_sign:
        return QUIET_NAN

    # Infinities
    if product_inf:
        return (product_sign << 31) | INFINITY
    if c_kind == "inf":
        return (c_sign << 31) | INFINITY

    # Zeros
    if product_zero and c_kind == "zero":
        return (product_sign & c_sign) << 31
    exact = a_value * b_value + c_value
    if exact == 0:
        return 0
    return round_and_pack(exact)


def lane(mov, a, b, c):
    if mov:
        return a
    return fma(a, b, c)
