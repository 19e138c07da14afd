"""Integer primitives of the detector's arithmetic."""

from math import isqrt

OPERAND_MAX = (1 << 17) - 1


def rne(value, shift):
    """Divide by 2**shift, rounding half to even; a negative shift multiplies."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat18(value):
    return max(-OPERAND_MAX, min(OPERAND_MAX, value))


def satu24(value):
    return max(0, min((1 << 24) - 1, value))


def sats24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def rsqrt(p, k):
    """Nearest integer to 2**k / sqrt(p), saturated to 17 bits."""
    if p < 1:
        raise ValueError("rsqrt needs p >= 1")
    numerator = 1 << (2 * k)
    # largest r with r*r*p <= 2**2k
    r = isqrt(numerator // p)
    while (r + 1) * (r + 1) * p <= numerator:
        r += 1
    while r * r * p > numerator:
        r -= 1
    # round up when (r + 1/2)**2 * p < 2**2k
    if (2 * r + 1) * (2 * r + 1) * p < 4 * numerator:
        r += 1
    return min(r, OPERAND_MAX)


def norm_shift(w):
    """Half the even shift that brings w into [2**22, 2**24]."""
    return -((24 - w.bit_length()) // 2)


def rsqrtn(v):
    """Mantissa g and shift z with 1 / sqrt(v) = g * 2**-(28 + z)."""
    if v < 1:
        raise ValueError("rsqrtn needs v >= 1")
    z = norm_shift(v)
    return rsqrt(rne(v, 2 * z), 28), z
