# ----------------------------------------------------------------------------
# test_model.py  Checks of the FP32 arithmetic and the LU model
# ----------------------------------------------------------------------------

import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dealing  # noqa: E402
import fp32  # noqa: E402
import lu_model  # noqa: E402

# ----------------------------------------------------------------------------
# Independent reference on exact fractions
# ----------------------------------------------------------------------------

TINY = Fraction(1, 2 ** 126)
HUGE = Fraction(2 ** 128)


def decode(x):
    """None for NaN, +-'inf' strings for infinities, else (sign, Fraction)."""
    e = (x >> 23) & 0xFF
    f = x & 0x7FFFFF
    s = x >> 31
    if e == 0xFF:
        return None if f else ("-inf" if s else "inf")
    if e == 0:
        return (s, Fraction(0))
    return (s, Fraction(f | 0x800000) * Fraction(2) ** (e - 150))


def binade(value):
    """e with 2^e <= value < 2^(e+1), for a positive Fraction."""
    e = value.numerator.bit_length() - value.denominator.bit_length()
    if value < Fraction(2) ** e:
        e -= 1
    return e


def encode(sign, value):
    """Round a positive Fraction to FP32 at its own binade."""
    e = binade(value)
    q = value / Fraction(2) ** (e - 23)
    n, r = divmod(q.numerator, q.denominator)
    r = Fraction(r, q.denominator)
    if r > Fraction(1, 2) or (r == Fraction(1, 2) and n % 2 == 1):
        n += 1
    if n == 1 << 24:
        n >>= 1
        e += 1
    rounded = n * Fraction(2) ** (e - 23)
    if rounded < TINY:
        return sign << 31
    if rounded >= HUGE:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((e + 127) << 23) | (n - (1 << 23))


def signed(v):
    return -v[1] if v[0] else v[1]


def ref_fma(a, b, c):
    da, db, dc = decode(a), decode(b), decode(c)
    if da is None or db is None or dc is None:
        return fp32.QNAN
    ps = (a >> 31) ^ (b >> 31)
    a_inf = isinstance(da, str)
    b_inf = isinstance(db, str)
    c_inf = isinstance(dc, str)
    if (a_inf and not b_inf and db[1] == 0) or (b_inf and not a_inf and da[1] == 0):
        return fp32.QNAN
    if a_inf or b_inf:
        if c_inf and (c >> 31) != ps:
            return fp32.QNAN
        return (ps << 31) | 0x7F800000
    if c_inf:
        return c
    product = signed(da) * signed(db)
    total = product + signed(dc)
    if total == 0:
        product_negative = ps == 1
        return 0x80000000 if (product == 0 and product_negative and (c >> 31) and dc[1] == 0) else 0
    return encode(1 if total < 0 else 0, abs(total))


def ref_recip(x):
    d = decode(x)
    if d is None:
        return fp32.QNAN
    s = x >> 31
    if isinstance(d, str):
        return s << 31
    if d[1] == 0:
        return (s << 31) | 0x7F800000
    return encode(s, 1 / d[1])


# ----------------------------------------------------------------------------
# Operand sets
# ----------------------------------------------------------------------------

F = fp32.from_float
EDGE = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x00800001, 0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF,
    0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFC12345,
    0x7E800000, 0x7E800001, 0x1F800000, 0x1F800001, 0x20000000, 0x33800000,
    0x34000000, 0x4B800000, 0x3F000000, 0x40400000, 0xC0400000, 0x3EAAAAAB,
]


class Fp32Edges(unittest.TestCase):

    def test_fma_edges_exhaustive(self):
        for a in EDGE:
            for b in EDGE:
                for c in EDGE:
                    self.assertEqual(fp32.fma(a, b, c), ref_fma(a, b, c),
                                     "fma %08x %08x %08x" % (a, b, c))

    def test_fma_random(self):
        rng = random.Random(7)
        for _ in range(20000):
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
            c = rng.getrandbits(32)
            if rng.random() < 0.5:
                # near cancellation
                c = fp32.negate(fp32.fma(a, b, fp32.NEG_ZERO)) ^ rng.getrandbits(3)
            self.assertEqual(fp32.fma(a, b, c), ref_fma(a, b, c),
                             "fma %08x %08x %08x" % (a, b, c))

    def test_fma_narrow_exponents(self):
        rng = random.Random(11)
        for _ in range(20000):
            def pick(lo, hi):
                return (rng.getrandbits(1) << 31) | (rng.randint(lo, hi) << 23) | rng.getrandbits(23)
            a = pick(60, 70)
            b = pick(60, 70)
            c = pick(0, 20)
            self.assertEqual(fp32.fma(a, b, c), ref_fma(a, b, c))
            a = pick(180, 200)
            b = pick(180, 200)
            c = pick(230, 254)
            self.assertEqual(fp32.fma(a, b, c), ref_fma(a, b, c))

    def test_zero_signs(self):
        self.assertEqual(fp32.fma(0x80000000, 0x3F800000, 0x80000000), 0x80000000)
        self.assertEqual(fp32.fma(0x00000000, 0xBF800000, 0x80000000), 0x80000000)
        self.assertEqual(fp32.fma(0x80000000, 0x3F800000, 0x00000000), 0x00000000)
        self.assertEqual(fp32.fma(0x00000000, 0x3F800000, 0x80000000), 0x00000000)
        self.assertEqual(fp32.fma(0x3F800000, 0x3F800000, 0xBF800000), 0x00000000)
        self.assertEqual(fp32.fma(0xBF800000, 0x3F800000, 0x3F800000), 0x00000000)
        # subnormal operand counts as zero of its sign
        self.assertEqual(fp32.fma(0x80000001, 0x3F800000, 0x80000000), 0x80000000)
        self.assertEqual(fp32.fma(0x3F800000, 0x3F800000, 0x00000001), 0x3F800000)

    def test_mul_keeps_zero_sign(self):
        self.assertEqual(fp32.mul(0x80000000, 0x40000000), 0x80000000)
        self.assertEqual(fp32.mul(0x00000000, 0xC0000000), 0x80000000)
        self.assertEqual(fp32.mul(0x00000000, 0x40000000), 0x00000000)
        # product below 2^-126 flushes to zero of its sign
        self.assertEqual(fp32.mul(0x00800000, 0xBF000000), 0x80000000)

    def test_ftz_boundary(self):
        # 2^-126 exactly survives, its half flushes
        self.assertEqual(fp32.mul(0x00800000, 0x3F800000), 0x00800000)
        self.assertEqual(fp32.mul(0x00800000, 0x3F7FFFFF), 0x00000000)
        # rounds up to 2^-126 and then survives: (1 - 2^-25) 2^-126
        a = 0x00800000
        b = F(1.0 - 2.0 ** -25)
        self.assertEqual(fp32.mul(a, b), 0x00800000)
        # rounds down below 2^-126 and flushes: (1 - 2^-24) 2^-126
        b = F(1.0 - 2.0 ** -24)
        self.assertEqual(fp32.mul(a, b), 0x00000000)
        # difference below 2^-126 flushes with the sign of the exact result
        self.assertEqual(fp32.fma(0x00800001, 0x3F800000, 0x80800000), 0x00000000)
        self.assertEqual(fp32.fma(0x00800000, 0x3F800000, 0x80800001), 0x80000000)

    def test_overflow(self):
        self.assertEqual(fp32.fma(0x7F7FFFFF, 0x40000000, 0x80000000), 0x7F800000)
        self.assertEqual(fp32.fma(0x7F7FFFFF, 0xC0000000, 0x80000000), 0xFF800000)
        # max finite plus half an ulp rounds to even, which is 2^128
        self.assertEqual(fp32.fma(0x7F7FFFFF, 0x3F800000, 0x73000000), 0x7F800000)
        # plus less than half an ulp stays finite
        self.assertEqual(fp32.fma(0x7F7FFFFF, 0x3F800000, 0x72FFFFFF), 0x7F7FFFFF)

    def test_ties(self):
        # 1 + 2^-24 ties to 1, 1 + 3 2^-24 ties to 1 + 2^-22
        self.assertEqual(fp32.fma(0x3F800000, 0x3F800000, 0x33800000), 0x3F800000)
        self.assertEqual(fp32.fma(0x3F800001, 0x3F800000, 0x33800000), 0x3F800002)
        # (1 + 2^-23)^2 = 1 + 2^-22 + 2^-46, one rounding only
        self.assertEqual(fp32.mul(0x3F800001, 0x3F800001), 0x3F800002)
        # (1 + 2^-12)^2 - 1 - 2^-11 = 2^-24 exactly, no double rounding
        x = F(1.0 + 2.0 ** -12)
        self.assertEqual(fp32.fma(x, x, F(-(1.0 + 2.0 ** -11))), 0x33800000)

    def test_nan_cases(self):
        self.assertEqual(fp32.fma(0x7F800000, 0x00000000, 0x3F800000), fp32.QNAN)
        self.assertEqual(fp32.fma(0x80000001, 0xFF800000, 0x3F800000), fp32.QNAN)
        self.assertEqual(fp32.fma(0x7F800000, 0x3F800000, 0xFF800000), fp32.QNAN)
        self.assertEqual(fp32.fma(0x7F800000, 0x3F800000, 0x7F800000), 0x7F800000)
        self.assertEqual(fp32.fma(0x3F800000, 0x3F800000, 0xFF800000), 0xFF800000)
        self.assertEqual(fp32.fma(0x7F800001, 0x3F800000, 0x3F800000), fp32.QNAN)
        self.assertEqual(fp32.fma(0x3F800000, 0xFFFFFFFF, 0x3F800000), fp32.QNAN)
        self.assertEqual(fp32.fma(0x7F800000, 0x00000000, 0x7FC00001), fp32.QNAN)

    def test_recip_edges(self):
        for x in EDGE:
            self.assertEqual(fp32.recip(x), ref_recip(x), "recip %08x" % x)
            self.assertEqual(fp32.recip(x ^ 0x80000000), ref_recip(x ^ 0x80000000))

    def test_recip_boundaries(self):
        self.assertEqual(fp32.recip(0x7E800000), 0x00800000)
        self.assertEqual(fp32.recip(0xFE800000), 0x80800000)
        self.assertEqual(fp32.recip(0x7E800001), 0x00000000)
        self.assertEqual(fp32.recip(0xFE800001), 0x80000000)
        self.assertEqual(fp32.recip(0x7F7FFFFF), 0x00000000)
        self.assertEqual(fp32.recip(0x00800000), 0x7E800000)
        self.assertEqual(fp32.recip(0x00000001), 0x7F800000)
        self.assertEqual(fp32.recip(0x80000000), 0xFF800000)
        self.assertEqual(fp32.recip(0xFF800000), 0x80000000)
        self.assertEqual(fp32.recip(0x7FC00000), fp32.QNAN)
        self.assertEqual(fp32.recip(0x3F800000), 0x3F800000)
        self.assertEqual(fp32.recip(0x40400000), 0x3EAAAAAB)
        # 2^-127 < 1/x just below 2^-126 for x just below 2^127, the result flushes
        self.assertEqual(fp32.recip(0x7EFFFFFF), 0x00000000)

    def test_recip_random(self):
        rng = random.Random(3)
        for _ in range(20000):
            x = rng.getrandbits(32)
            self.assertEqual(fp32.recip(x), ref_recip(x), "recip %08x" % x)
        for _ in range(5000):
            x = 0x3F800000 | rng.getrandbits(23)
            self.assertEqual(fp32.recip(x), ref_recip(x), "recip %08x" % x)

    def test_against_host_doubles(self):
        # a float32 product is exact in a double, and 1/x in a double rounds
        # back to float32 correctly, so the host gives a second opinion
        rng = random.Random(9)
        for _ in range(20000):
            a = (rng.getrandbits(1) << 31) | (rng.randint(64, 190) << 23) | rng.getrandbits(23)
            b = (rng.getrandbits(1) << 31) | (rng.randint(64, 190) << 23) | rng.getrandbits(23)
            self.assertEqual(fp32.mul(a, b), F(fp32.to_float(a) * fp32.to_float(b)))
            self.assertEqual(fp32.recip(a), F(1.0 / fp32.to_float(a)))

    def test_rank(self):
        self.assertTrue(fp32.rank_greater(0x7FC00000, 0x7F800000))
        self.assertTrue(fp32.rank_greater(0xFF800000, 0x7F7FFFFF))
        self.assertTrue(fp32.rank_greater(0xC0000000, 0x3F800000))
        self.assertFalse(fp32.rank_greater(0x80000000, 0x00000000))
        self.assertFalse(fp32.rank_greater(0x00000001, 0x80000000))
        self.assertFalse(fp32.rank_greater(0x7FC00000, 0xFF800001))
        self.assertFalse(fp32.rank_greater(0x3F800000, 0xBF800000))


# ----------------------------------------------------------------------------
# LU model
# ----------------------------------------------------------------------------


class LuModel(unittest.TestCase):

    def test_identity(self):
        n = 8
        a = [[0x3F800000 if i == j else 0 for j in range(n)] for i in range(n)]
        result = lu_model.factor(a, n)
        self.assertEqual(result.perm, list(range(n)))
        self.assertEqual(result.flags, 0)
        self.assertEqual(result.first_step, 63)

    def test_reconstructs(self):
        rng = random.Random(5)
        for n in (4, 7, 16, 32):
            a = [[F(rng.uniform(-1, 1)) for _ in range(n)] for _ in range(n)]
            result = lu_model.factor(a, n)
            self.assertEqual(sorted(result.perm), list(range(n)))
            lower = [[fp32.to_float(result.rows[i][j]) if j < i else (1.0 if i == j else 0.0)
                      for j in range(n)] for i in range(n)]
            upper = [[fp32.to_float(result.rows[i][j]) if j >= i else 0.0
                      for j in range(n)] for i in range(n)]
            for i in range(n):
                for j in range(n):
                    value = sum(lower[i][t] * upper[t][j] for t in range(n))
                    self.assertAlmostEqual(value, fp32.to_float(a[result.perm[i]][j]), places=3)
            # partial pivoting bounds every multiplier by one
            for i in range(n):
                for j in range(i):
                    self.assertLessEqual(abs(lower[i][j]), 1.0)

    def test_zero_pivot_flags(self):
        n = 4
        a = [[0] * n for _ in range(n)]
        result = lu_model.factor(a, n)
        # 1/0 = inf makes every multiplier 0 * inf = NaN
        self.assertEqual(result.flags, 3)
        self.assertEqual(result.first_step, 0)

    def test_underflow_flag(self):
        n = 4
        a = [[0x3F800000 if i == j else 0 for j in range(n)] for i in range(n)]
        a[2][2] = 0x7E967699
        result = lu_model.factor(a, n)
        self.assertEqual(result.flags, 4)
        self.assertEqual(result.first_step, 2)
        # not at the last step
        a[2][2] = 0x3F800000
        a[3][3] = 0x7E967699
        result = lu_model.factor(a, n)
        self.assertEqual(result.flags, 0)

    def test_stream_malformed(self):
        beats = lu_model.matrix_beats([[0] * 4 for _ in range(4)], 4)
        beats[0] = (beats[0][0], 3, beats[0][2])
        matrices = lu_model.parse_stream(beats)
        self.assertEqual(len(matrices), 1)
        self.assertTrue(matrices[0].malformed)
        self.assertEqual(matrices[0].order, 4)

    def test_status_word_fields(self):
        word = lu_model.status_word(0x1234, 17, 5, 9, True, 6, lane=3, bank=1)
        self.assertEqual(word & 0xFFFF, 0x1234)
        self.assertEqual((word >> 16) & 0x3F, 17)
        self.assertEqual((word >> 24) & 0xF, 0xD)
        self.assertEqual((word >> 32) & 0x3F, 9)
        self.assertEqual((word >> 40) & 0x7, 3)
        self.assertEqual((word >> 43) & 0x1, 1)
        self.assertEqual((word >> 44) & 0x7, 6)
        self.assertEqual(word >> 47, 0)

    def test_result_beats(self):
        n = 5
        a = [[F(float(i * n + j + 1)) for j in range(n)] for i in range(n)]
        result = lu_model.factor(a, n)
        beats = lu_model.result_stream(result, n, 7, False, 2)
        self.assertEqual(len(beats), n * 2 + 1 + 1)
        self.assertEqual([b[1] & 3 for b in beats], [0] * 10 + [1, 2])
        self.assertTrue(all(b[1] >> 2 == n for b in beats))
        self.assertEqual([b[2] for b in beats], [0] * 11 + [1])
        # positions j >= n of the last word are zero
        self.assertEqual(beats[1][0] >> 32, 0)
        perm = beats[10][0]
        self.assertEqual([(perm >> (8 * i)) & 0xFF for i in range(n)], result.perm)
        self.assertEqual(perm >> (8 * n), 0)

    def test_geometry(self):
        self.assertEqual([lu_model.slots(n) for n in (4, 8, 9, 10, 12, 13, 16, 17, 32)],
                         [8, 8, 7, 6, 5, 4, 4, 1, 1])
        self.assertEqual(lu_model.capacity(8, 3), 3)
        self.assertEqual(lu_model.capacity(16, 15), 4)

    def test_bank_filling(self):
        filler = lu_model.BankFiller()
        m8 = lu_model.Matrix(8, 8, False, False, None)
        m4 = lu_model.Matrix(4, 4, False, False, None)
        slots = [filler.add(m8)[1] for _ in range(10)]
        self.assertEqual(slots, [0, 1, 2, 3, 4, 5, 6, 7, 0, 1])
        self.assertEqual(filler.add(m4)[1:], (0, True))
        filler.gap(63)
        self.assertEqual(filler.add(m4)[1], 1)
        filler.gap(64)
        self.assertEqual(filler.timeout_closes, 1)
        self.assertEqual(filler.add(m4)[1:], (0, True))
        filler.set_timeout(0)
        filler.gap(10000)
        self.assertEqual(filler.add(m4)[1], 1)
        filler.set_timeout(100)
        self.assertEqual(filler.add(m4)[1], 2)
        filler.gap(150)
        filler.set_timeout(100)
        self.assertEqual(filler.timeout_closes, 2)
        batch = lu_model.Matrix(4, 4, True, False, None)
        self.assertEqual(filler.add(batch)[1], 0)
        self.assertEqual(filler.add(m4)[1:], (0, True))

    def test_stream_late_and_early_tlast(self):
        values = [[F(1.0)] * 8 for _ in range(8)]
        beats = lu_model.matrix_beats(values, 8)
        early = beats[:3]
        early[-1] = (early[-1][0], early[-1][1], 1)
        m = lu_model.parse_stream(early)[0]
        self.assertTrue(m.malformed)
        self.assertEqual(m.values[1][4:], [0, 0, 0, 0])
        late = beats[:-1] + [(beats[-1][0], 0, 0), (0xFFFF, 0x3F, 1)]
        m = lu_model.parse_stream(late)[0]
        self.assertTrue(m.malformed)
        self.assertEqual(m.values, values)
        self.assertEqual(lu_model.parse_stream(lu_model.matrix_beats(values, 8, False, 63))[0].order, 32)


class Dealing(unittest.TestCase):
    def test_lower_bounds_hold(self):
        work = sum(dealing.ESTIMATES.values())
        stay = 256 + dealing.ESTIMATES[32] + 259
        for lanes in (3, 4, 5):
            cycles = dealing.group_cycles(lanes, dealing.ESTIMATES)
            self.assertGreaterEqual(cycles, work / lanes)
            self.assertGreaterEqual(cycles, stay / ((lanes + 1) // 2))

    def test_single_lane_is_serial(self):
        cycles = dealing.group_cycles(1, dealing.ESTIMATES)
        self.assertGreaterEqual(cycles, sum(dealing.ESTIMATES.values()))

    def test_arrival_order(self):
        ends = dealing.mixed_stream(3, dealing.ESTIMATES, 20)
        self.assertEqual(ends, sorted(ends))


class FactorTime(unittest.TestCase):
    """The factor time formula against the table measured on the RTL."""

    TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "factor_table.txt")

    @classmethod
    def setUpClass(cls):
        cls.alone = []
        cls.steps = {}
        cls.shared = []
        with open(cls.TABLE) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                values = [int(field) for field in fields[1:]]
                if fields[0] == "factor":
                    cls.alone.append(values)
                elif fields[0] == "step":
                    n, s, _, step, slot, start = values
                    cls.steps.setdefault((n, s), {})[(step, slot)] = start
                elif fields[0] == "shared":
                    cls.shared.append(values)
                else:
                    raise ValueError("factor_table.txt: cannot read " + line)

    def test_every_pair_measured_both_ways(self):
        pairs = [(n, s) for n in range(4, 33) for s in range(1, lu_model.slots(n) + 1)]
        expected = sorted([(n, s, 1) for n, s in pairs] + [(n, s, s) for n, s in pairs])
        measured = sorted((n, s, count) for n, s, _, count, _, _, _, _ in self.alone)
        self.assertEqual(measured, expected)

    def test_formula_matches_every_bank(self):
        for n, s, limit, count, lane, cycles, factor, waits in self.alone:
            expected = lu_model.factor_cycles(n, s)
            self.assertEqual(cycles, expected, "order %d slots %d matrices %d" % (n, s, count))
            self.assertEqual(factor, expected)
            self.assertEqual(waits, 0)
            self.assertEqual(lu_model.capacity(n, limit), s)

    def test_schedule_matches_every_slot_step(self):
        pairs = [(n, s) for n in range(4, 33) for s in range(1, lu_model.slots(n) + 1)]
        self.assertEqual(sorted(self.steps), pairs)
        for (n, s), measured in self.steps.items():
            starts, _ = lu_model.factor_schedule(n, s)
            expected = {(index // s, index % s): start for index, start in enumerate(starts)}
            self.assertEqual(measured, expected, "order %d slots %d" % (n, s))

    def test_known_figures(self):
        self.assertEqual(lu_model.factor_cycles(32, 1), 12116)
        self.assertEqual(lu_model.factor_cycles(8, 8), 1688)
        self.assertEqual(lu_model.factor_cycles(4, 1), 109)

    def test_sharing_within_bounds(self):
        self.assertTrue(self.shared)
        for entry in self.shared:
            n, limit, count, lanes = entry[:4]
            cycles = entry[6:6 + lanes]
            waits = entry[9:9 + lanes]
            factor, total_waits = entry[12:14]
            alone = lu_model.factor_cycles(n, lu_model.capacity(n, limit))
            requests = lu_model.capacity(n, limit) * (n - 1)
            self.assertEqual(factor, sum(cycles))
            self.assertEqual(total_waits, sum(waits))
            for lane in range(lanes):
                self.assertGreaterEqual(cycles[lane], alone, entry)
                self.assertLessEqual(cycles[lane], alone + 4 * waits[lane], entry)
                self.assertLessEqual(waits[lane], (lanes - 1) * requests, entry)
            self.assertGreaterEqual(factor, lanes * alone, entry)
            self.assertLessEqual(factor, lanes * alone + 4 * total_waits, entry)


if __name__ == "__main__":
    unittest.main()
