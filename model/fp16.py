# =============================================================================
# fp16.py : FP16 arithmetic of the lane, bit exact
# =============================================================================
"""FP16 rules shared by every arithmetic step of a lane.

Inputs with a zero exponent field read as zero, and inputs with an all-ones
exponent field read as 65504 with their sign. Every result is rounded once to
11 significant bits, ties to even, then flushed to +0 below 2^-14 and
saturated to 65504 above it, so no result is subnormal, infinite, NaN or -0.
"""

from fractions import Fraction
from decimal import Decimal, getcontext

MAX_BITS = 0x7BFF
ONE = 0x3C00
ZERO = 0x0000

# -----------------------------------------------------------------------------
# Decode and round
# -----------------------------------------------------------------------------


def decode(bits):
    """Return (n, e) with value n * 2**e, n a signed integer."""
    sign = (bits >> 15) & 1
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if exponent == 0:
        return 0, 0
    if exponent == 31:
        magnitude = 2047
        exponent = 30
    else:
        magnitude = 1024 + fraction
    n = -magnitude if sign else magnitude
    return n, exponent - 25


def value(bits):
    n, e = decode(bits)
    return Fraction(n) * Fraction(2) ** e


def pack(sign, significand, exponent):
    """Pack an 11-bit significand (1024..2047) times 2**(exponent-10)."""
    if exponent < -14:
        return ZERO
    if exponent > 15:
        return MAX_BITS | (sign << 15)
    return (sign << 15) | ((exponent + 15) << 10) | (significand - 1024)


def round_dyadic(n, e):
    """Round n * 2**e to FP16."""
    if n == 0:
        return ZERO
    sign = 1 if n < 0 else 0
    magnitude = -n if n < 0 else n
    shift = magnitude.bit_length() - 11
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 2048:
            kept = 1024
            shift += 1
    else:
        kept = magnitude << -shift
    return pack(sign, kept, e + shift + 10)


def round_fraction(number):
    """Round an exact rational to FP16."""
    number = Fraction(number)
    if number == 0:
        return ZERO
    sign = 1 if number < 0 else 0
    magnitude = -number if sign else number
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 10)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and (kept & 1)):
        kept += 1
    if kept == 2048:
        kept = 1024
        exponent += 1
    return pack(sign, kept, exponent)


def from_float(number):
    return round_fraction(Fraction(number))


def to_float(bits):
    return float(value(bits))


# -----------------------------------------------------------------------------
# Fused multiply-add
# -----------------------------------------------------------------------------


def fma(a, b, c, negate_product=False, negate_addend=False, scale=0):
    """round((-1)^np * a * b * 2^scale + (-1)^nc * c)"""
    na, ea = decode(a)
    nb, eb = decode(b)
    nc, ec = decode(c)
    product = na * nb
    if negate_product:
        product = -product
    if negate_addend:
        nc = -nc
    ep = ea + eb + scale
    if product == 0:
        return round_dyadic(nc, ec)
    if nc == 0:
        return round_dyadic(product, ep)
    low = min(ep, ec)
    total = (product << (ep - low)) + (nc << (ec - low))
    return round_dyadic(total, low)


# -----------------------------------------------------------------------------
# Seed tables
# -----------------------------------------------------------------------------

TABLE_BITS = 6


def _nearest(number):
    return int((number + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))


def _build_tables():
    getcontext().prec = 40
    entries = 1 << TABLE_BITS
    reciprocal = []
    root = [[], []]
    for index in range(entries):
        middle = Decimal(1) + (Decimal(index) + Decimal("0.5")) / Decimal(entries)
        reciprocal.append(_nearest(Decimal(2048) / middle))
        for odd in range(2):
            scaled = middle * (2 if odd else 1)
            root[odd].append(_nearest(Decimal(2048) / scaled.sqrt()))
    return reciprocal, root


RCP_TABLE, RSQ_TABLE = _build_tables()


def _split(bits):
    exponent = ((bits >> 10) & 0x1F)
    fraction = bits & 0x3FF
    if exponent == 31:
        exponent = 30
        fraction = 0x3FF
    return exponent - 15, fraction >> (10 - TABLE_BITS)


def rcp_seed(x):
    """Table estimate of 1/x."""
    if (x >> 10) & 0x1F == 0:
        return MAX_BITS
    exponent, index = _split(x)
    n = RCP_TABLE[index]
    if x >> 15:
        n = -n
    return round_dyadic(n, -11 - exponent)


def rsq_seed(x):
    """Table estimate of 1/sqrt(|x|)."""
    if (x >> 10) & 0x1F == 0:
        return MAX_BITS
    exponent, index = _split(x)
    odd = exponent & 1
    even = exponent - odd
    return round_dyadic(RSQ_TABLE[odd][index], -11 - even // 2)


Q_MIN = 0x2E66          # 0.1, floor of the eigenvalue term


def clamp_low(x, limit):
    return limit if value(x) < value(limit) else canonical(x)


def max_zero(x):
    return ZERO if value(x) < 0 else canonical(x)


def canonical(bits):
    """Re-encode an input as the rules read it."""
    n, e = decode(bits)
    return round_dyadic(n, e)


# -----------------------------------------------------------------------------
# Conversions done in integer logic
# -----------------------------------------------------------------------------


def unorm8(byte):
    """byte / 255 rounded to FP16."""
    return round_fraction(Fraction(byte, 255))


def to_fixed(bits, fraction_bits=14, limit=32767):
    """Truncate toward zero to a signed fixed-point integer, saturated."""
    n, e = decode(bits)
    shift = e + fraction_bits
    magnitude = abs(n)
    magnitude = magnitude << shift if shift >= 0 else magnitude >> -shift
    magnitude = min(magnitude, limit)
    return -magnitude if n < 0 else magnitude


def from_fixed(number, fraction_bits=14):
    return round_dyadic(number, -fraction_bits)


def floor_int(bits):
    n, e = decode(bits)
    return n << e if e >= 0 else n >> -e


def less(a, b):
    return value(a) < value(b)


def absolute(bits):
    return canonical(bits) & 0x7FFF
