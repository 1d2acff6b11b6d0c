#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_arith_vectors.py  FMA and reciprocal unit test vectors
# ----------------------------------------------------------------------------
"""Write test vectors for the FMA and reciprocal unit testbenches.

Expected results come from the reference model. Each output line holds
hexadecimal words: a b c result for the FMA, x result for the reciprocal.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import fp32  # noqa: E402

MASK = 0xFFFFFFFF
SIGN = 0x80000000


# ----------------------------------------------------------------------------
# Operand helpers
# ----------------------------------------------------------------------------


def make(sign, biased_exp, fraction):
    return ((sign & 1) << 31) | ((biased_exp & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return make(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_fraction(rng):
    """Fractions with structure: all ones, few bits, trailing zeros, random."""
    kind = rng.randrange(6)
    if kind == 0:
        return 0
    if kind == 1:
        return 0x7FFFFF
    if kind == 2:
        return 1 << rng.randrange(23)
    if kind == 3:
        return rng.getrandbits(23) & ~((1 << rng.randrange(24)) - 1)
    if kind == 4:
        return 0x7FFFFF ^ (1 << rng.randrange(23))
    return rng.getrandbits(23)


SPECIALS = [
    0x00000000, 0x80000000,             # zeros
    0x00000001, 0x807FFFFF,             # subnormals
    0x00400000, 0x80000010,
    0x3F800000, 0xBF800000,             # one
    0x00800000, 0x80800000,             # smallest normal
    0x00800001, 0x7F7FFFFF, 0xFF7FFFFF, # largest finite
    0x7F800000, 0xFF800000,             # infinities
    0x7FC00000, 0xFFC00001, 0x7F800001, # NaNs, quiet and signalling
    0x40490FDB, 0xC0000000, 0x34000000, 0x4B000000,
]


# ----------------------------------------------------------------------------
# FMA cases
# ----------------------------------------------------------------------------


def fma_specials():
    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS:
                yield a, b, c


def fma_ftz_boundary(rng, count):
    """Results near 2^-126, before and after rounding."""
    for _ in range(count):
        a = random_normal(rng, 40, 90)
        a_exp = (a >> 23) & 0xFF
        fraction_a = (a & 0x7FFFFF) | 0x800000
        # significand product near 2^47 and exponents summing to 127 give 2^-126
        target = (1 << 47) // fraction_a + rng.randint(-4, 4)
        target = max(1 << 23, min(target, (1 << 24) - 1))
        b = make(rng.getrandbits(1), 127 - a_exp + rng.choice([-1, 0, 0, 0, 1]), target)
        c = rng.choice([0, SIGN, make(rng.getrandbits(1), 1, rng.getrandbits(2)),
                        make(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))])
        yield a, b, c
    for _ in range(count):
        # minimum normal plus or minus a tiny product
        c = make(rng.getrandbits(1), 1, rng.choice([0, 1, 2, 0x7FFFFF, rng.getrandbits(23)]))
        a = random_normal(rng, 1, 60)
        b_exp = rng.randint(1, 60)
        b = make(rng.getrandbits(1), b_exp, rng.getrandbits(23))
        yield a, b, c


def fma_overflow_boundary(rng, count):
    """Results near 2^128."""
    for _ in range(count):
        a = random_normal(rng, 190, 254)
        a_exp = (a >> 23) & 0xFF
        fraction_a = (a & 0x7FFFFF) | 0x800000
        # significand product near 2^48 and exponents summing to 380 give 2^128
        target = ((1 << 48) - 1) // fraction_a + rng.randint(-3, 3)
        target = max(1 << 23, min(target, (1 << 24) - 1))
        b = make(rng.getrandbits(1), 380 - a_exp + rng.choice([-1, 0, 0, 0, 1]), target)
        c = rng.choice([0, SIGN, 0x7F7FFFFF, 0xFF7FFFFF, 0x73800000, 0xF3800000,
                        random_normal(rng, 200, 254)])
        yield a, b, c
    for _ in range(count):
        # largest finite plus about half an ulp, which rounds to infinity or stays
        sign = rng.getrandbits(1)
        c = make(sign, 254, rng.choice([0x7FFFFF, 0x7FFFFE, 0x7FFFF0]))
        a = make(sign ^ rng.choice([0, 0, 1]), rng.randint(228, 232), rng.choice([0, 1, rng.getrandbits(23)]))
        b = make(0, 127, rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
        yield a, b, c


def fma_cancellation(rng, count):
    """c close to -a*b, so that most leading bits cancel."""
    for _ in range(count):
        a = make(rng.getrandbits(1), rng.randint(64, 190), random_fraction(rng))
        b = make(rng.getrandbits(1), rng.randint(64, 190), random_fraction(rng))
        product = fp32.fma(a, b, SIGN)
        if fp32.is_inf(product) or fp32.is_zero(product):
            continue
        c = product ^ SIGN
        c = (c + rng.randint(-3, 3)) & MASK
        yield a, b, c
        yield a, b, (product + rng.randint(-2, 2)) & MASK


def fma_ties(rng, count):
    """Exact halfway cases, from the product alone and from a small product."""
    made = 0
    while made < count:
        shift_a = rng.randint(6, 18)
        shift_b = 24 - shift_a + rng.randint(-1, 1)
        mant_a = (rng.getrandbits(24 - shift_a) | (1 << (23 - shift_a))) << shift_a
        mant_b = (rng.getrandbits(max(1, 24 - shift_b)) | (1 << max(0, 23 - shift_b))) << shift_b
        mant_a &= 0xFFFFFF
        mant_b &= 0xFFFFFF
        if mant_a < (1 << 23) or mant_b < (1 << 23):
            continue
        product = mant_a * mant_b
        bits = product.bit_length()
        if bits < 26 or (product & ((1 << (bits - 25)) - 1)) != 0:
            continue
        if (product >> (bits - 25)) & 1 == 0:
            continue
        a = make(rng.getrandbits(1), rng.randint(100, 150), mant_a)
        b = make(rng.getrandbits(1), rng.randint(100, 150), mant_b)
        yield a, b, rng.choice([0, SIGN])
        made += 1
    for _ in range(count):
        # c plus half an ulp of c, or an odd multiple of it
        c = random_normal(rng, 30, 220)
        c_exp = (c >> 23) & 0xFF
        half_ulp_exp = c_exp - 24
        a = make(rng.getrandbits(1), half_ulp_exp, 0)
        b = make(0, 127, rng.choice([0, 0x400000, 0x200000, 0x600000]))
        if half_ulp_exp >= 1:
            yield a, b, c


def fma_far_exponents(rng, count):
    """Addend far above or far below the product, near the alignment limits."""
    for _ in range(count):
        a = random_normal(rng, 60, 190)
        b = random_normal(rng, 60, 190)
        product_exp = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        distance = rng.choice([rng.randint(-120, 120),
                               rng.randint(-30, -22), rng.randint(22, 30),
                               rng.randint(45, 52), rng.randint(70, 78)])
        c_exp = product_exp - distance
        if 1 <= c_exp <= 254:
            yield a, b, make(rng.getrandbits(1), c_exp, random_fraction(rng))


def fma_alignment_limit(rng, count):
    """Addend about 74 places below the product, against a product next to a
    rounding point.

    From 67 places down the addend's top bits still reach the sum field, and
    only they decide whether a product just above a halfway point or an ulp
    rounds up or down.
    """
    made = 0
    while made < count:
        shift = rng.randint(60, 82)
        lead = rng.choice([46, 47])
        low_bits = lead - 23
        point = rng.choice([1 << (low_bits - 1), 0])
        offset = rng.choice([1, 2, 3, -1, -2, rng.randint(1, 200)])
        mant_a = rng.getrandbits(24) | (1 << 23) | 1
        mant_b = ((point + offset) * pow(mant_a, -1, 1 << low_bits)) % (1 << low_bits)
        mant_b |= (rng.getrandbits(24 - low_bits) << low_bits) | (1 << 23)
        mant_b &= 0xFFFFFF
        if (mant_a * mant_b).bit_length() - 1 != lead:
            continue
        exp_a = rng.randint(100, 150)
        exp_b = rng.randint(100, 150)
        exp_c = exp_a + exp_b - 100 - shift
        sign_a = rng.getrandbits(1)
        sign_b = rng.getrandbits(1)
        sign_c = sign_a ^ sign_b ^ rng.choice([1, 1, 1, 0])
        yield (make(sign_a, exp_a, mant_a), make(sign_b, exp_b, mant_b),
               make(sign_c, exp_c, random_fraction(rng)))
        made += 1


def fma_random(rng, count):
    for index in range(count):
        kind = index % 4
        if kind == 0:
            yield rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
        elif kind == 1:
            a = random_normal(rng, 64, 190)
            b = random_normal(rng, 64, 190)
            product_exp = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
            c_exp = max(1, min(254, product_exp + rng.randint(-3, 3)))
            yield a, b, make(rng.getrandbits(1), c_exp, rng.getrandbits(23))
        elif kind == 2:
            a = make(rng.getrandbits(1), rng.randint(100, 154), random_fraction(rng))
            b = make(rng.getrandbits(1), rng.randint(100, 154), random_fraction(rng))
            c = make(rng.getrandbits(1), rng.randint(90, 164), random_fraction(rng))
            yield a, b, c
        else:
            yield random_normal(rng), random_normal(rng), random_normal(rng)


def write_fma(path, rng, random_count):
    groups = [
        ("specials", fma_specials()),
        ("ftz", fma_ftz_boundary(rng, 4000)),
        ("overflow", fma_overflow_boundary(rng, 4000)),
        ("cancellation", fma_cancellation(rng, 4000)),
        ("ties", fma_ties(rng, 3000)),
        ("far", fma_far_exponents(rng, 6000)),
        ("random", fma_random(rng, random_count)),
        ("alignment", fma_alignment_limit(rng, 4000)),
    ]
    total = 0
    with open(path, "w") as out:
        for name, cases in groups:
            count = 0
            for a, b, c in cases:
                a &= MASK
                b &= MASK
                c &= MASK
                out.write(f"{a:08x} {b:08x} {c:08x} {fp32.fma(a, b, c):08x}\n")
                count += 1
            print(f"fma {name}: {count}")
            total += count
    print(f"fma total: {total}")


# ----------------------------------------------------------------------------
# Reciprocal cases
# ----------------------------------------------------------------------------


def recip_cases(rng, sweep_exp, random_count):
    for value in SPECIALS:
        yield value
    for biased_exp in (0, 1, 2, 3, 124, 125, 126, 127, 128, 250, 251, 252, 253, 254, 255):
        for fraction in (0, 1, 2, 0x400000, 0x555555, 0x7FFFFE, 0x7FFFFF):
            for sign in (0, 1):
                yield make(sign, biased_exp, fraction)
    if sweep_exp is not None:
        for fraction in range(1 << 23):
            yield make(fraction & 1, sweep_exp, fraction)
    for _ in range(random_count):
        yield rng.getrandbits(32)


def write_recip(path, rng, sweep_exp, random_count):
    count = 0
    with open(path, "w") as out:
        for x in recip_cases(rng, sweep_exp, random_count):
            out.write(f"{x:08x} {fp32.recip(x):08x}\n")
            count += 1
    print(f"recip total: {count}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="build folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fma-random", type=int, default=200000)
    parser.add_argument("--recip-random", type=int, default=200000)
    parser.add_argument("--recip-sweep-exp", type=int, default=None,
                        help="biased exponent at which every fraction is tried")
    parser.add_argument("--only", choices=["fma", "recip"], default=None)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if args.only in (None, "fma"):
        write_fma(os.path.join(args.out, "fma_vectors.hex"), random.Random(args.seed), args.fma_random)
    if args.only in (None, "recip"):
        write_recip(os.path.join(args.out, "recip_vectors.hex"), random.Random(args.seed + 1),
                    args.recip_sweep_exp, args.recip_random)


if __name__ == "__main__":
    main()
