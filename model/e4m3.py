from fractions import Fraction
from functools import lru_cache

BIAS = 7
MAX_CODE = 0x7E
NAN_CODE = 0x7F
SIGN_BIT = 0x80

SUBNORMAL_QUANTUM = Fraction(1, 2 ** 9)
SMALLEST_NORMAL = Fraction(1, 2 ** 6)
MAX_VALUE = Fraction(448)


def is_nan(code):
    return code & 0x7F == NAN_CODE


def sign(code):
    return code >> 7 & 1


def magnitude(code):
    exponent = code >> 3 & 0xF
    mantissa = code & 0x7
    if is_nan(code):
        raise ValueError(f"E4M3 code {code:#04x} is NaN")
    if exponent == 0:
        return mantissa * SUBNORMAL_QUANTUM
    return Fraction(8 + mantissa, 8) * Fraction(2) ** (exponent - BIAS)


def decode(code):
    value = magnitude(code)
    return -value if sign(code) else value


def exponent_of(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def round_half_even(value):
    whole = value.numerator // value.denominator
    remainder = value - whole
    if remainder > Fraction(1, 2):
        return whole + 1
    if remainder == Fraction(1, 2) and whole % 2 == 1:
        return whole + 1
    return whole


def round_magnitude(value):
    if value == 0:
        return Fraction(0)

    # spacing of the E4M3 grid at this magnitude
    if value < SMALLEST_NORMAL:
        quantum = SUBNORMAL_QUANTUM
    else:
        quantum = Fraction(2) ** (exponent_of(value) - 3)

    return round_half_even(value / quantum) * quantum


def encode_magnitude(value):
    if value > MAX_VALUE:
        return MAX_CODE
    if value < SMALLEST_NORMAL:
        mantissa = value / SUBNORMAL_QUANTUM
        assert mantissa.denominator == 1
        return int(mantissa)
    exponent = exponent_of(value)
    mantissa = value / Fraction(2) ** (exponent - 3) - 8
    assert mantissa.denominator == 1 and 0 <= mantissa < 8
    return (exponent + BIAS) << 3 | int(mantissa)


@lru_cache(maxsize=None)
def product(weight, scale):
    result_sign = (sign(weight) ^ sign(scale)) << 7

    if is_nan(weight) or is_nan(scale):
        return result_sign | NAN_CODE

    # the grid above 448 continues in steps of 32, and anything rounded there saturates
    exact = magnitude(weight) * magnitude(scale)
    return result_sign | encode_magnitude(round_magnitude(exact))
