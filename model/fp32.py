# ----------------------------------------------------------------------------
# fp32.py  Bit-exact FP32 FMA, reciprocal and pivot rank
# ----------------------------------------------------------------------------

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000
NEG_ZERO = 0x80000000

# ----------------------------------------------------------------------------
# Field access
# ----------------------------------------------------------------------------


def sign_of(x):
    return (x >> 31) & 1


def exp_of(x):
    return (x >> 23) & 0xFF


def frac_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exp_of(x) == 0xFF and frac_of(x) != 0


def is_inf(x):
    return exp_of(x) == 0xFF and frac_of(x) == 0


def is_zero(x):
    """Zero after DAZ: true zeros and subnormals."""
    return exp_of(x) == 0


def flush(x):
    """Subnormal to zero of the same sign, everything else unchanged."""
    x &= 0xFFFFFFFF
    if exp_of(x) == 0:
        return x & SIGN
    return x


def negate(x):
    return (x ^ SIGN) & 0xFFFFFFFF


def _finite(x):
    """Normal x as (sign, integer significand, exponent of its unit bit)."""
    return sign_of(x), frac_of(x) | 0x800000, exp_of(x) - 150


# ----------------------------------------------------------------------------
# Rounding of an exact value to FP32
# ----------------------------------------------------------------------------


def round_pack(sign, mag, e):
    """Round sign * mag * 2^e (mag > 0 integer) to 24 bits, nearest even.

    The exponent range is unbounded during rounding. A rounded magnitude below
    2^-126 gives zero of the sign, one of 2^128 or more gives infinity.
    """
    bits = mag.bit_length()
    if bits <= 24:
        q = mag << (24 - bits)
        e -= 24 - bits
    else:
        shift = bits - 24
        q = mag >> shift
        rem = mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rem > half or (rem == half and (q & 1)):
            q += 1
        e += shift
        if q == 1 << 24:
            q >>= 1
            e += 1
    biased = e + 150
    if biased < 1:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (q & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Fused multiply-add
# ----------------------------------------------------------------------------


def fma(a, b, c):
    """RN(a * b + c) with one rounding, DAZ and FTZ."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF

    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN

    product_sign = sign_of(a) ^ sign_of(b)
    a_inf = is_inf(a)
    b_inf = is_inf(b)
    if (a_inf and is_zero(b)) or (b_inf and is_zero(a)):
        return QNAN

    if a_inf or b_inf:
        if is_inf(c) and sign_of(c) != product_sign:
            return QNAN
        return (product_sign << 31) | POS_INF
    if is_inf(c):
        return c

    c_sign = sign_of(c)
    product_zero = is_zero(a) or is_zero(b)
    c_zero = is_zero(c)

    # exact zero operands
    if product_zero and c_zero:
        return SIGN if (product_sign and c_sign) else 0
    if product_zero:
        return c

    _, ma, ea = _finite(a)
    _, mb, eb = _finite(b)
    pm = ma * mb
    pe = ea + eb
    if c_zero:
        return round_pack(product_sign, pm, pe)

    _, mc, ec = _finite(c)

    # align to the smaller exponent, exact
    if pe <= ec:
        lo = pe
        p_val = pm
        c_val = mc << (ec - pe)
    else:
        lo = ec
        p_val = pm << (pe - ec)
        c_val = mc
    total = (-p_val if product_sign else p_val) + (-c_val if c_sign else c_val)
    if total == 0:
        return 0
    if total < 0:
        return round_pack(1, -total, lo)
    return round_pack(0, total, lo)


def mul(a, b):
    """Product as the lane forms it: fma(a, b, -0)."""
    return fma(a, b, NEG_ZERO)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------


def recip(x):
    """RN(1 / x), correctly rounded, DAZ and FTZ."""
    x &= 0xFFFFFFFF
    if is_nan(x):
        return QNAN
    s = sign_of(x)
    if is_inf(x):
        return s << 31
    if is_zero(x):
        return (s << 31) | POS_INF

    _, m, e = _finite(x)
    # 1 / (m 2^e) = (2^K / m) 2^(-K - e), K leaves at least 26 quotient bits
    k = 50
    q, rem = divmod(1 << k, m)
    mag = (q << 1) | (1 if rem else 0)
    return round_pack(s, mag, -k - e - 1)


# ----------------------------------------------------------------------------
# Pivot rank
# ----------------------------------------------------------------------------


def rank(x):
    """Integer that orders pivot candidates: NaN above inf above finite."""
    x &= 0xFFFFFFFF
    if is_nan(x):
        return 0x80000000
    if exp_of(x) == 0:
        return 0
    return x & 0x7FFFFFFF


def rank_greater(x, y):
    """True when x ranks strictly above y."""
    return rank(x) > rank(y)


# ----------------------------------------------------------------------------
# Conversions for tests and case generation
# ----------------------------------------------------------------------------


def from_float(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(x):
    import struct
    return struct.unpack("<f", struct.pack("<I", x & 0xFFFFFFFF))[0]
