# ----------------------------------------------------------------------------
# lu_model.py  Reference model of the LU engine at its ports
# ----------------------------------------------------------------------------

import fp32

MAX_ORDER = 32
MIN_ORDER = 4
BANK_WORDS = 256
MAX_SLOTS = 8

KIND_DATA = 0
KIND_PERM = 1
KIND_STATUS = 2

FLAG_ZERO = 1
FLAG_NAN = 2
FLAG_UNDERFLOW = 4

# |x| > 2^126 as a magnitude bit pattern
RECIP_UNDERFLOW_ABOVE = 0x7E800000


# ----------------------------------------------------------------------------
# Bank geometry
# ----------------------------------------------------------------------------


def words_per_row(n):
    return (n + 3) // 4


def stride(n):
    w = 1
    while w < words_per_row(n):
        w *= 2
    return w


def slots(n):
    return min(MAX_SLOTS, BANK_WORDS // (stride(n) * n))


def capacity(n, slot_limit):
    s = slots(n)
    if slot_limit:
        return min(s, slot_limit)
    return s


# ----------------------------------------------------------------------------
# Factor time of a bank
# ----------------------------------------------------------------------------

# request register to response, with the reciprocal free
RECIP_RETURN = 10


def factor_schedule(order, slots):
    """First-row issue cycle of every slot-step, and the factor time.

    Cycle 0 is the first factoring cycle. Slot-step j is step j // slots of
    slot j % slots. Each slot-step has the time its pivot is known, its
    reciprocal request and return, the start of its first row in the issue
    stage and the end of its last word slot there.
    """
    words = words_per_row(order)
    count = slots * (order - 1)
    known = [0] * count
    request = [0] * count
    back = [0] * count
    starts = []

    # step 0 of every slot, found by the search
    for slot in range(slots):
        known[slot] = (slot + 1) * order + 4
    request[0] = known[0] + 2
    back[0] = request[0] + RECIP_RETURN
    first = max(order + 22, slots * order + 10)

    for index in range(count):
        step = index // slots
        width = words - step // 4
        end = first + 4 * (order - 1 - step) * width
        starts.append(first)

        # next pivot of this slot, from column step + 1 of the last row
        last_row = end - 4 * width
        if step + 1 <= order - 2:
            column = 4 * ((step + 1) // 4 - step // 4) + (step + 1) % 4
            known[index + slots] = last_row + column + 7
        if index + 1 == count:
            return starts, end + 14

        # one request a cycle, two outstanding
        after = index + 1
        request[after] = max(known[after] + 2, request[index] + 1)
        if index >= 1:
            request[after] = max(request[after], back[index - 1] + 2)
        back[after] = request[after] + RECIP_RETURN
        usable = back[after] + 1

        # early multiplier in the last row, else a prologue
        if slots >= 2 and usable <= last_row - 5:
            first = end
            continue
        leave = max(end - 1 if slots >= 2 else end + 7, usable)
        if leave < end + 11:
            leave += (end - 1 - leave) % 4
        first = leave + 5


def factor_cycles(order, slots):
    """Cycles a bank of this order and slot capacity spends factoring."""
    return factor_schedule(order, slots)[1]


def perm_beats(n):
    return (n + 15) // 16


def result_beats(n):
    return n * words_per_row(n) + perm_beats(n) + 1


# ----------------------------------------------------------------------------
# Factorization of one stored matrix
# ----------------------------------------------------------------------------


class Result:
    def __init__(self, rows, perm, flags, first_step):
        self.rows = rows
        self.perm = perm
        self.flags = flags
        self.first_step = first_step


def store(values, n):
    """Matrix as the ingress stores it: flushed, padded with +0."""
    rows = []
    for r in range(n):
        row = [fp32.flush(values[r][j]) if j < len(values[r]) else 0 for j in range(n)]
        rows.append(row)
    return rows


def factor(values, n):
    """Partial-pivoting LU with physical rows fixed and a row table."""
    a = store(values, n)
    perm = list(range(n))
    flags = 0
    first_step = 63

    for k in range(n):
        p = k
        best = fp32.rank(a[perm[k]][k])
        for i in range(k + 1, n):
            r = fp32.rank(a[perm[i]][k])
            if r > best:
                best = r
                p = i
        pivot = a[perm[p]][k]

        step_flags = 0
        if fp32.is_nan(pivot):
            step_flags |= FLAG_NAN
        elif fp32.is_zero(pivot):
            step_flags |= FLAG_ZERO
        elif k <= n - 2 and (pivot & 0x7FFFFFFF) > RECIP_UNDERFLOW_ABOVE \
                and not fp32.is_inf(pivot):
            step_flags |= FLAG_UNDERFLOW
        if step_flags and first_step == 63:
            first_step = k
        flags |= step_flags

        perm[k], perm[p] = perm[p], perm[k]
        if k == n - 1:
            break

        r = fp32.recip(pivot)
        upper = a[perm[k]]
        for i in range(k + 1, n):
            row = a[perm[i]]
            m = fp32.fma(row[k], r, fp32.NEG_ZERO)
            row[k] = m
            minus = fp32.negate(m)
            for j in range(k + 1, n):
                row[j] = fp32.fma(minus, upper[j], row[j])

    rows = [a[perm[i]] for i in range(n)]
    return Result(rows, perm, flags, first_step)


# ----------------------------------------------------------------------------
# Ingress stream
# ----------------------------------------------------------------------------


class Matrix:
    def __init__(self, order, raw_order, batch_end, malformed, values):
        self.order = order
        self.raw_order = raw_order
        self.batch_end = batch_end
        self.malformed = malformed
        self.values = values


def matrix_beats(values, order, batch_end=False, raw_order=None, tuser_extra=0):
    """Beats (tdata, tuser, tlast) of one well-formed matrix, row-major."""
    if raw_order is None:
        raw_order = order
    beats = []
    wpr = words_per_row(order)
    for r in range(order):
        for b in range(wpr):
            data = 0
            for e in range(4):
                j = 4 * b + e
                if j < len(values[r]):
                    data |= (values[r][j] & 0xFFFFFFFF) << (32 * e)
            beats.append([data, 0, 0])
    beats[0][1] = (raw_order & 0x3F) | (0x40 if batch_end else 0) | (tuser_extra & 0x80)
    beats[-1][2] = 1
    return [tuple(b) for b in beats]


def parse_stream(beats):
    """Matrices as the ingress takes them from a beat stream."""
    matrices = []
    index = 0
    while index < len(beats):
        data, user, last = beats[index]
        raw = user & 0x3F
        n = min(MAX_ORDER, max(MIN_ORDER, raw))
        malformed = raw != n
        batch_end = bool(user & 0x40)
        wpr = words_per_row(n)
        expected = n * wpr
        words = []
        count = 0
        while True:
            data, user, last = beats[index]
            index += 1
            if count < expected:
                words.append(data)
            count += 1
            if last:
                break
            if index >= len(beats):
                raise ValueError("stream ends inside a matrix")
        if count < expected:
            malformed = True
            words += [0] * (expected - count)
        elif count > expected:
            malformed = True
        values = []
        for r in range(n):
            row = []
            for b in range(wpr):
                word = words[r * wpr + b]
                for e in range(4):
                    if 4 * b + e < n:
                        row.append((word >> (32 * e)) & 0xFFFFFFFF)
            values.append(row)
        matrices.append(Matrix(n, raw, batch_end, malformed, values))
    return matrices


# ----------------------------------------------------------------------------
# Egress beats
# ----------------------------------------------------------------------------


def status_word(seq, n, flags, first_step, malformed, slot, lane=0, bank=0):
    word = seq & 0xFFFF
    word |= (n & 0x3F) << 16
    word |= (flags & 7) << 24
    word |= (1 if malformed else 0) << 27
    word |= (first_step & 0x3F) << 32
    word |= (lane & 7) << 40
    word |= (bank & 1) << 43
    word |= (slot & 7) << 44
    return word


def result_stream(result, n, seq, malformed, slot, lane=0, bank=0):
    """Beats (tdata, tuser, tlast) of one result."""
    beats = []
    wpr = words_per_row(n)
    for i in range(n):
        row = result.rows[i]
        for b in range(wpr):
            data = 0
            for e in range(4):
                j = 4 * b + e
                if j < n:
                    data |= row[j] << (32 * e)
            beats.append((data, (n << 2) | KIND_DATA, 0))
    for b in range(perm_beats(n)):
        data = 0
        for t in range(16):
            i = 16 * b + t
            if i < n:
                data |= result.perm[i] << (8 * t)
        beats.append((data, (n << 2) | KIND_PERM, 0))
    status = status_word(seq, n, result.flags, result.first_step, malformed, slot, lane, bank)
    beats.append((status, (n << 2) | KIND_STATUS, 1))
    return beats


# ----------------------------------------------------------------------------
# Bank filling
# ----------------------------------------------------------------------------


class BankFiller:
    """Which matrices share a bank, and why each bank closed.

    The caller reports every event the ingress sees between matrices: a
    matrix, an idle gap of a known length, and the configuration values.
    """

    def __init__(self):
        self.reset()
        self.idle_timeout = 64
        self.slot_limit = 0

    def reset(self):
        self.open = False
        self.order = 0
        self.count = 0
        self.cap = 0
        self.bank = -1
        self.timeout_closes = 0
        self.seq = 0
        self.idle = 0

    def close(self, by_timeout=False):
        if self.open:
            self.open = False
            if by_timeout:
                self.timeout_closes += 1

    def gap(self, cycles):
        """Idle cycles between matrices with no beat offered."""
        if not self.open:
            return
        self.idle += cycles
        if self.idle_timeout and self.idle >= self.idle_timeout:
            self.close(by_timeout=True)

    def set_timeout(self, value):
        self.idle_timeout = value
        if self.open and self.idle_timeout and self.idle >= self.idle_timeout:
            self.close(by_timeout=True)

    def add(self, matrix):
        """Returns (seq, slot, opened a bank)."""
        if self.open and matrix.order != self.order:
            self.close()
        opened = False
        if not self.open:
            self.open = True
            opened = True
            self.order = matrix.order
            self.count = 0
            self.cap = capacity(matrix.order, self.slot_limit)
            self.bank += 1
        slot = self.count
        self.count += 1
        self.idle = 0
        seq = self.seq
        self.seq = (self.seq + 1) & 0xFFFF
        if self.count == self.cap or matrix.batch_end:
            self.close()
        return seq, slot, opened
