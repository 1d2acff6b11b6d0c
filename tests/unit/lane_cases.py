#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_cases.py  Bank loads and expected drains for the lane testbench
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import fp32  # noqa: E402
import lu_model  # noqa: E402

LANE = 2


# ----------------------------------------------------------------------------
# Matrix sources
# ----------------------------------------------------------------------------


def random_value(rng):
    return fp32.from_float(rng.uniform(-1.0, 1.0) * 2.0 ** rng.randint(-4, 4))


def random_matrix(rng, n):
    return [[random_value(rng) for _ in range(n)] for _ in range(n)]


def integer_matrix(rng, n, choices):
    return [[fp32.from_float(float(rng.choice(choices))) for _ in range(n)] for _ in range(n)]


def last_row_first(rng, n):
    """Step-0 pivot in the last row, the row updated last."""
    a = random_matrix(rng, n)
    a[n - 1][0] = fp32.from_float(64.0)
    return a


def pivot_trace(values, n):
    """Logical pivot row chosen at every step."""
    a = lu_model.store(values, n)
    perm = list(range(n))
    trace = []
    for k in range(n):
        p = k
        best = fp32.rank(a[perm[k]][k])
        for i in range(k + 1, n):
            if fp32.rank(a[perm[i]][k]) > best:
                best = fp32.rank(a[perm[i]][k])
                p = i
        trace.append(p)
        perm[k], perm[p] = perm[p], perm[k]
        if k == n - 1:
            break
        r = fp32.recip(a[perm[k]][k])
        for i in range(k + 1, n):
            row = a[perm[i]]
            m = fp32.fma(row[k], r, fp32.NEG_ZERO)
            row[k] = m
            for j in range(k + 1, n):
                row[j] = fp32.fma(fp32.negate(m), a[perm[k]][j], row[j])
    return trace


def last_row_steps(values, n):
    """Steps whose pivot is the last logical row, for n - 1 > k."""
    return sum(1 for k, p in enumerate(pivot_trace(values, n)) if p == n - 1 and k < n - 1)


def special_matrix(rng, n, kind):
    a = random_matrix(rng, n)
    if kind == "zero":
        for i in range(n):
            a[i][0] = 0x80000000 if i % 2 else 0
    elif kind == "late_zero":
        # two equal rows give a zero pivot at a later step
        a = integer_matrix(rng, n, [-3, -2, -1, 1, 2, 3])
        a[n - 1] = list(a[n - 2])
    elif kind == "nan":
        a[n // 2][0] = 0x7FC01234
    elif kind == "inf":
        a[1][0] = fp32.POS_INF
    elif kind == "huge":
        a[n - 1][0] = fp32.from_float(1.0e38)
    elif kind == "edge126":
        # 2^126 exactly has a normal reciprocal, the next value up does not
        a[0][0] = 0x7E800000
        a[n - 1][1] = 0xFE800001
    elif kind == "subnormal":
        for i in range(n):
            a[i][i] = 0x00000123 | (0x80000000 if i % 2 else 0)
        a[0][0] = fp32.from_float(3.0)
    elif kind == "nan_payload":
        a[0][n - 1] = 0x7F812345
        a[0][0] = fp32.from_float(100.0)
    return a


# ----------------------------------------------------------------------------
# Bank records
# ----------------------------------------------------------------------------


class Writer:
    def __init__(self, path):
        self.out = open(path, "w")
        self.seq = 0
        self.bank = 0
        self.summary = []

    def bank_load(self, n, matrices, capacity=None, malformed=None):
        if capacity is None:
            capacity = lu_model.slots(n)
        assert 1 <= len(matrices) <= capacity <= lu_model.slots(n)
        self.out.write("%d %d %d\n" % (n, capacity, len(matrices)))
        beats = []
        last_row_pivots = 0
        for slot, values in enumerate(matrices):
            last_row_pivots += last_row_steps(values, n)
            bad = bool(malformed and malformed[slot])
            stored = lu_model.store(values, n)
            self.out.write("%x %d\n" % (self.seq & 0xFFFF, 1 if bad else 0))
            for row in stored:
                self.out.write(" ".join("%08x" % v for v in row) + "\n")
            result = lu_model.factor(values, n)
            stream = lu_model.result_stream(result, n, self.seq & 0xFFFF, bad, slot,
                                            lane=LANE, bank=self.bank)
            last_slot = slot == len(matrices) - 1
            for index, (data, user, last) in enumerate(stream):
                bank_last = 1 if (last_slot and index == len(stream) - 1) else 0
                beats.append((data, user, last, bank_last))
            self.seq += 1
        self.out.write("%d\n" % len(beats))
        for data, user, last, bank_last in beats:
            self.out.write("%032x %02x %d %d\n" % (data, user, last, bank_last))
        self.summary.append(("bank", n, capacity, len(matrices), last_row_pivots, self.bank))
        self.bank ^= 1

    def idle(self, cycles):
        """Next bank waits for an idle lane with its clock stopped, then CYCLES more."""
        self.out.write("254 %d 0\n" % cycles)
        self.summary.append(("idle", cycles))

    def reset(self, mode, delay, hold):
        """Pulse rst_n for HOLD cycles, DELAY cycles after the lane reaches MODE."""
        self.out.write("255 %d %d %d\n" % (mode, delay, hold))
        self.summary.append(("reset", mode, delay, hold))
        self.bank = 0

    def close(self):
        self.out.write("0 0 0\n")
        self.out.close()


# ----------------------------------------------------------------------------
# Suites
# ----------------------------------------------------------------------------


def suite_function(writer, rng):
    # pivot in the last row updated, one 32x32 and inside an 8x8 batch
    big = last_row_first(rng, 32)
    writer.bank_load(32, [big])
    batch = [random_matrix(rng, 8) for _ in range(8)]
    batch[3] = last_row_first(rng, 8)
    batch[6] = last_row_first(rng, 8)
    writer.bank_load(8, batch)

    # ties, zero, NaN, infinity, huge and subnormal pivots
    writer.bank_load(8, [integer_matrix(rng, 8, [-2, -1, 1, 2]) for _ in range(8)])
    writer.bank_load(6, [special_matrix(rng, 6, kind) for kind in
                         ("zero", "late_zero", "nan", "inf", "huge", "subnormal",
                          "nan_payload", "zero")])
    writer.bank_load(13, [special_matrix(rng, 13, kind) for kind in
                          ("late_zero", "huge", "nan", "edge126")])
    writer.bank_load(32, [special_matrix(rng, 32, "late_zero")])

    # empty slots and reduced slot limits
    writer.bank_load(8, [random_matrix(rng, 8) for _ in range(3)])
    writer.bank_load(12, [random_matrix(rng, 12) for _ in range(2)])
    writer.bank_load(6, [random_matrix(rng, 6) for _ in range(3)], capacity=3)
    writer.bank_load(4, [random_matrix(rng, 4)], capacity=1)
    writer.bank_load(16, [random_matrix(rng, 16) for _ in range(2)], capacity=2)
    writer.bank_load(5, [random_matrix(rng, 5) for _ in range(2)], capacity=2,
                     malformed=[True, False])

    # every order at full capacity
    for n in range(4, 33):
        writer.bank_load(n, [random_matrix(rng, n) for _ in range(lu_model.slots(n))])


def suite_throughput(writer, rng):
    for _ in range(4):
        writer.bank_load(32, [random_matrix(rng, 32)])
    for _ in range(6):
        writer.bank_load(8, [random_matrix(rng, 8) for _ in range(8)])


def suite_orders(writer, rng):
    for n in range(4, 33):
        for _ in range(3):
            writer.bank_load(n, [random_matrix(rng, n) for _ in range(lu_model.slots(n))])


def lone(writer, rng, n, count=1):
    """COUNT matrices in a bank of full capacity, the other slots empty."""
    writer.bank_load(n, [random_matrix(rng, n) for _ in range(count)])


def suite_schedule(writer, rng):
    # a lone order-4 bank straight after reset, then behind a 32x32
    lone(writer, rng, 4)
    lone(writer, rng, 32)
    lone(writer, rng, 4)

    # orders 4, 8, 16 and 32 in both banks, behind other orders, during drains
    # and loads of the other bank, and after the lane clock has stopped
    lone(writer, rng, 8, 8)
    lone(writer, rng, 4, 8)
    lone(writer, rng, 16)
    lone(writer, rng, 8, 3)
    lone(writer, rng, 32)
    lone(writer, rng, 16, 4)
    writer.idle(0)
    lone(writer, rng, 4)
    lone(writer, rng, 8)
    writer.idle(1)
    lone(writer, rng, 16, 2)
    lone(writer, rng, 32)
    lone(writer, rng, 4, 5)
    writer.idle(2)
    lone(writer, rng, 32)
    lone(writer, rng, 8, 8)
    lone(writer, rng, 16, 3)
    writer.idle(3)
    lone(writer, rng, 8)
    lone(writer, rng, 4)
    lone(writer, rng, 16)
    lone(writer, rng, 32)
    lone(writer, rng, 8, 8)
    lone(writer, rng, 4)
    lone(writer, rng, 16, 4)
    lone(writer, rng, 4, 8)

    # every order in both banks
    seen = set((entry[1], entry[5]) for entry in writer.summary if entry[0] == "bank")
    for n in (4, 8, 16, 32):
        assert (n, 0) in seen and (n, 1) in seen, "order %d not in both banks" % n


def suite_reset(writer, rng):
    # factoring one bank while the other drains
    writer.bank_load(32, [last_row_first(rng, 32)])
    lone(writer, rng, 8, 8)
    lone(writer, rng, 4)
    writer.reset(mode=1, delay=37, hold=3)

    # loading one bank while the other factors, one-cycle reset
    lone(writer, rng, 8, 8)
    lone(writer, rng, 16, 4)
    lone(writer, rng, 32)
    writer.reset(mode=2, delay=5, hold=1)

    # reciprocal requests outstanding during a drain
    lone(writer, rng, 16)
    lone(writer, rng, 4, 8)
    lone(writer, rng, 8, 2)
    writer.reset(mode=3, delay=0, hold=2)

    # idle lane with its clock stopped
    lone(writer, rng, 4)
    lone(writer, rng, 8)
    writer.reset(mode=4, delay=5, hold=2)

    # normal work afterwards
    lone(writer, rng, 4)
    lone(writer, rng, 32)
    lone(writer, rng, 8, 8)
    lone(writer, rng, 16, 4)
    lone(writer, rng, 16)
    batch = [random_matrix(rng, 8) for _ in range(8)]
    batch[5] = last_row_first(rng, 8)
    writer.bank_load(8, batch)
    lone(writer, rng, 32)
    lone(writer, rng, 4, 8)


def suite_smoke(writer, rng):
    writer.bank_load(4, [integer_matrix(rng, 4, [1, 2, 3, 4])])
    writer.bank_load(8, [random_matrix(rng, 8) for _ in range(8)])
    writer.bank_load(32, [last_row_first(rng, 32)])


SUITES = {
    "smoke": suite_smoke,
    "function": suite_function,
    "throughput": suite_throughput,
    "orders": suite_orders,
    "schedule": suite_schedule,
    "reset": suite_reset,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("suite", choices=sorted(SUITES))
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    writer = Writer(args.output)
    SUITES[args.suite](writer, rng)
    writer.close()
    for entry in writer.summary:
        if entry[0] == "bank":
            print("bank %d order %2d capacity %d matrices %d last-row pivots %d"
                  % (entry[5], entry[1], entry[2], entry[3], entry[4]))
        elif entry[0] == "idle":
            print("idle lane, then %d cycles" % entry[1])
        else:
            print("reset mode %d after %d cycles, held %d cycles" % entry[1:])


if __name__ == "__main__":
    main()
