..
   ----------------------------------------------------------------------------
   specification.rst  Duiker-LU block specification
   ----------------------------------------------------------------------------

=======================
Duiker-LU Specification
=======================

1  Design
=========

Duiker-LU is a batched LU factorization engine in IEEE single precision. It
factors dense matrices of order 4 to 32 by Gaussian elimination with partial
pivoting, giving PA = LU, for the mixed-precision iterative refinement of an
HPC accelerator that carries 96 of these engines. The FP64 residual and the
refinement are computed elsewhere.

Matrices enter on a 128-bit AXI4-Stream ingress at the west edge and are dealt
to three lanes. Each lane holds a pipelined FP32 fused multiply-add (FMA), a
magnitude compare for the pivot search, a row table that holds the
permutation, and two banks of 256 words by 128 bits. One bank of a lane is
factored while the other is drained of its previous result and loaded again.
A bank holds one matrix of order 17 to 32 or up to eight smaller ones, and the
lane interleaves them so that the work of the others covers each pivot step.
One reciprocal unit serves all lanes. Results leave on a 128-bit AXI4-Stream
egress at the east edge in arrival order, each as the factored matrix, its
permutation vector and a status word. Configuration, counters and status sit on
an AXI4-Lite port at the north edge, on a clock of half the core rate.

The block is one flat hard macro in ASAP7, closed at 900 MHz, with one level
named ``duiker_lu``. At three lanes it holds six SRAMs. The four-lane
derivative ``duiker_lu_l4`` of Section 16, a second macro of the same design,
holds eight, the count of the plan's first estimate. Its ports, stream formats and registers are specified in
the Duiker-LU Interface, and its use at the top level in the Duiker-LU
Integration Notes.

1.1  Parameters
---------------

The main parameters are listed below.

=====================  ===========  ==========================================
Parameter              Value        Note
=====================  ===========  ==========================================
LANES                  3 (3 to 5)   set from the first synthesis (run R01)
Banks per lane         2            ``fakeram_256x128``, single port
SRAMs                  6            two per lane, eight in ``duiker_lu_l4``
FMA latency L          4 cycles     fixed, one operation a cycle
Reciprocal pipeline    8 cycles     shared, one request a cycle
Pivot step             16 cycles    without contention (Section 11.3)
Scan chains            8            seven on clk, one on lite_clk
=====================  ===========  ==========================================

LANES is the sizing parameter. The plan started from four lanes and set the
rule that the value within the range whose cell count comes nearest 52,000 is
used, provided that the floorplan of Section 9 holds at that value. The first
synthesis (run R01) gave 121,879 cells at four lanes, about 27,500 a lane and
about 12,000 for the shared units, so three lanes come nearest 52,000 and
LANES is 3. At LANES = 3 the synthesis of run R04 gives 83,366 cells, 18,972
of them registers, and the floorplan holds (Section 9). A lane adds
throughput in proportion, and the lane index fields are 3 bits wide at every
value.

1.2  Units
----------

The block is built from the units below, one module per file. The register
counts are measured, from the register report of the synthesis of run R04 at
LANES = 3. Synthesis flattens the hierarchy, so cells are not counted by
unit, and the cell figures are the plan's estimates.

+-----------+----------------------+------------+-----------+----------------------------------+
| Unit      | Module               | Cells      | Registers | Function                         |
|           |                      | (est.)     | (R04)     |                                  |
+===========+======================+============+===========+==================================+
| Ingress   | ``lu_ingress``       | 2,000      | 985       | three-entry skid buffer at the   |
|           |                      |            |           | west pins, order and length      |
|           |                      |            |           | checks, bank fill and close,     |
|           |                      |            |           | dealing to lanes                 |
+-----------+----------------------+------------+-----------+----------------------------------+
| Lane      | ``lu_lane``          | 3,000 each | 686 each  | bank states, matrix records,     |
|           |                      | for these  |           | ingress tap, bank port           |
|           |                      | four       |           | multiplexers, lane clock gate    |
|           +----------------------+ modules    +-----------+----------------------------------+
|           | ``lu_lane_factor``   |            | 2,433     | word-cadence sequencer, word     |
|           |                      |            | each      | buffers, pivot-row buffer,       |
|           |                      |            |           | reciprocal queue                 |
|           +----------------------+            +-----------+----------------------------------+
|           | ``lu_lane_drain``    |            | 800 each  | result beats of a factored bank  |
|           +----------------------+            +-----------+----------------------------------+
|           | ``lu_lane_tap``      |            | 280, 281  | elastic stage of the egress bus  |
+-----------+----------------------+------------+-----------+----------------------------------+
| FMA       | ``lu_fma``           | 5,500 each | 396 each  | FP32 fused multiply-add, single  |
|           |                      |            |           | rounding                         |
+-----------+----------------------+------------+-----------+----------------------------------+
| Compare   | ``lu_pivot``         | 400 each   | 200 each  | largest magnitude, NaN highest,  |
|           |                      |            |           | ties to the lowest logical row   |
+-----------+----------------------+------------+-----------+----------------------------------+
| Row table | ``lu_row_table``     | 1,200 each | 640 each  | two pages of 64 entries by 5     |
|           |                      |            |           | bits, one per bank               |
+-----------+----------------------+------------+-----------+----------------------------------+
| Bank      | ``lu_bank``          | 100 each   | 0         | SRAM wrapper and bank clock gate |
+-----------+----------------------+------------+-----------+----------------------------------+
| Recip     | ``lu_recip``         | 5,000      | 1,054     | shared, correctly rounded FP32   |
|           |                      |            |           | reciprocal with a round-robin    |
|           |                      |            |           | arbiter                          |
+-----------+----------------------+------------+-----------+----------------------------------+
| Egress    | ``lu_egress``        | 2,500      | 519       | drain order, in-order drain      |
|           |                      |            |           | across lanes, skid buffer at the |
|           |                      |            |           | east pins                        |
+-----------+----------------------+------------+-----------+----------------------------------+
| Registers | ``lu_csr``           | 1,500      | 107       | AXI4-Lite slave on lite_clk      |
+-----------+----------------------+------------+-----------+----------------------------------+
| Usage     | ``lu_usage``         | 700 (ECO)  | 69 (ECO)  | factoring and reciprocal wait    |
|           |                      |            |           | counters, from release 1.2       |
+-----------+----------------------+------------+-----------+----------------------------------+
| Wrappers  | ``lu_sram``,         |            | 0         | the only modules that name the   |
|           | ``lu_clock_gate``    |            |           | SRAM macro and the clock-gating  |
|           |                      |            |           | cell                             |
+-----------+----------------------+------------+-----------+----------------------------------+

The plan's estimates sum to 52,200 cells at four lanes before scan insertion,
while run R04 gives 83,366 cells at three. The kit has no flip-flop with a
load enable, so each register that holds its value costs a multiplexer as
well (run R01), and the register count sets much of the size. The pivot-row
store of a lane is one buffer of eight words, 1,024 of the lane's registers
(Section 6.3). It replaced the two 32-element buffers a lane that run R01
synthesized, 8,192 registers at four lanes. The units at LANES = 3 hold
18,972 registers, against the plan's estimate of about 13,400 at four lanes.

1.3  RTL Freeze
---------------

The RTL is frozen at LANES = 3 from the landing that fixes the outline of
Section 9.1, and the outline joins the sign-off limits with it. After the
freeze an RTL change needs a reason from a report, a review or a failing test,
and it is recorded with that reason. The floorplan, the constraints and the
flow scripts can still change within the frozen outline.

Release 1.0 froze its RTL at commit 60c9582. Release 1.1 changes the RTL once,
to clock the register groups of Section 8.1 through their own gates, with the
same function cycle for cycle. Its RTL is frozen at commit 7f9ff9d, where all
twelve bench runs pass with the figures of release 1.0, the
register-by-register proof against the RTL of release 1.0 (commit ba19ab0)
passes, and the census of Section 8.1 was taken. The outline of Section 9.1
was fixed again from that netlist.

Release 1.2 leaves the RTL of release 1.1 in ``rtl/`` as it is. Its change,
the counters of Section 15, is a patch in ``eco/`` that make applies to a copy,
and it reaches the layout as a functional ECO on the final database of
release 1.1.

2  Data Formats
===============

Elements are IEEE 754 single-precision numbers (FP32). A matrix of order n
arrives as n rows in row-major order, four elements to a 128-bit beat, so a row
takes ceil(n/4) beats and element j of a row lies in beat floor(j/4) at element
position j mod 4. The order travels in TUSER on the first beat of each matrix,
and TLAST marks its last beat. The ingress writes each beat as one bank word in
the same element positions, with subnormal elements flushed to zero of their
sign and the positions beyond n set to +0.

A result leaves in the same row format. Row i of the result is logical row i
after pivoting, with L below the diagonal (its unit diagonal is implied) and U
on and above it. The permutation vector follows as bytes, where byte i is the
original index of logical row i, and one status beat ends the result. Bit
positions, TUSER codes and status fields are given in the Duiker-LU Interface,
Section 3.

3  Arithmetic
=============

Arithmetic is IEEE 754 single precision with round to nearest even. The RTL and
the reference model follow the rules below, and results are compared bit for
bit.

* Subnormal inputs are read as zero of the same sign.
* A result is rounded to 24 significant bits with an unbounded exponent range.
  A rounded magnitude below 2^-126 gives zero with the result's sign, and one of
  2^128 or more gives infinity of that sign.
* A NaN result is the canonical quiet NaN 0x7FC00000. NaN results come from a
  NaN operand, from inf × 0 and from inf − inf.
* The FMA computes RN(a b + c) with one rounding. An exact zero sum is −0 only
  for (−0) + (−0), and +0 in every other case.
* A multiply is done as fma(a, b, −0), with c = 0x80000000, so that a zero
  product keeps its sign.
* The reciprocal is RN(1/x), correctly rounded for every input. 1/±0 gives ±inf
  (a subnormal x counts as zero), 1/±inf gives ±0 and a NaN gives the canonical
  NaN. For a finite x of magnitude above 2^126 the rounded result is below
  2^-126 and flushes to zero of the sign of x, which is the reciprocal
  underflow. A magnitude of exactly 2^126 gives exactly 2^-126.
* The pivot rank puts any NaN above every number and ranks numbers by
  magnitude after flushing, so subnormals rank as zero, +0 equals −0 and
  infinity ranks above every finite value. Equal ranks, NaN against NaN
  included, go to the lowest logical row. The search keeps the first candidate
  in increasing row order and replaces it only with a strictly higher rank.
* Elements that never pass through the FMA leave exactly as stored, with NaN
  payloads kept. These are U row 0 of each matrix and the zero padding.

4  Algorithm
============

Elimination is row-wise and right-looking, with row partial pivoting. The
factorization follows Sparse LU Decomposition using FPGA (Johnson et al.),
Section 3, and the hardware method of its Section 4 built on it. The pivot is
the element of largest magnitude in the current column, and a swap map records
the pivoting so that rows are never moved. The dense matrices of this block
need neither the column map nor the sparse row cache of that design.

For one matrix of order n the lane computes the following.

::

    perm[i] = i                                  for i in 0 .. n-1
    for k in 0 .. n-1
        p = lowest i in k .. n-1 with the highest rank of A[perm[i]][k]
        flag zero      if A[perm[p]][k] is +0 or -0
        flag NaN       if A[perm[p]][k] is a NaN
        flag underflow if k <= n-2 and A[perm[p]][k] is finite, |.| > 2^126
        swap perm[k] and perm[p]
        stop if k = n-1
        r = recip(A[perm[k]][k])
        for i in k+1 .. n-1
            l = fma(A[perm[i]][k], r, -0)
            A[perm[i]][k] = l
            for j in k+1 .. n-1
                A[perm[i]][j] = fma(-l, A[perm[k]][j], A[perm[i]][j])

Here −l is l with its sign bit inverted. Rows stay where the ingress wrote
them, and the physical row of logical row i is perm[i]. Result row i is
physical row perm[i], and permutation byte i is perm[i]. The status flags are
the OR over all steps, and the first flagged step is the first k that raised
any of them, or 63 when none did. The pivot of the last step (k = n − 1) is
checked for zero and NaN as well, but it takes no reciprocal and cannot raise
the underflow flag. A flagged pivot changes nothing in the schedule, and the
arithmetic goes on with the values the rules of Section 3 give.

5  Bank Layout
==============

A row of order n takes ceil(n/4) words. Rows are stored at a stride of w(n)
words, the power of two at or above ceil(n/4), so a row address is a shift. A
bank of 256 words then holds S(n) = min(8, floor(256 / (w(n) n))) matrices,
each in its own slot. The values are listed below.

=========  ==========  ======  ======
Order n    ceil(n/4)   w(n)    S(n)
=========  ==========  ======  ======
4          1           1       8
5 to 8     2           2       8
9          3           4       7
10         3           4       6
11, 12     3           4       5
13 to 16   4           4       4
17 to 32   5 to 8      8       1
=========  ==========  ======  ======

Word b of the row with table entry t in slot s lies at SRAM address
((s n + t) << log2 w(n)) + b, where s n is the slot's base row. The row table
of a bank has 64 entries of 5 bits, indexed by s n plus the logical row, which
is at most 63 for every order. An entry holds the original row within the slot.
The ingress writes entry s n + r with the value r as it loads row r, so a page
is initialized during the load. Each lane holds two pages, one per bank. When
CONTROL.slot_limit is nonzero, a bank holds min(S(n), slot_limit) matrices,
which is its slot capacity.

6  Lane Operation
=================

6.1  Banks and Dealing
----------------------

Each bank passes through the states empty, closed, factoring, done and
draining, and then returns to empty. The ingress fills one bank at a time. At
the first beat of a matrix when no bank is open, it opens a bank in the lane
with the smallest remaining factoring work among the enabled lanes that have
a free bank, with ties going to the lowest lane. Each lane reports the cycles
left in the bank it is factoring plus the full time of each closed bank that
waits, from a table by order, and this figure only balances the load. A lane
factors its closed banks in the order they closed, one at a time, and drains
them in the order they were factored.

A closed bank reaches its lane's report only after the close has crossed the
ingress bus and the report has come back. For 31 cycles after a close the
ingress therefore ranks that lane by the larger of its report and the closed
bank's own estimate. It also opens no new bank until every lane's rank
includes the work just given, which takes five cycles after a close. Without
the wait, a bank opened just after a close would be dealt to the closing lane
as if it were idle, and in the repeating mixed-order stream one lane would
take two of every three 32x32 banks. The wait is seen at the ports as stated
in the Duiker-LU Interface, Section 3.1.

The lane number of each closed bank enters a FIFO of 2 LANES entries in the
egress. The egress grants the drain to the lane at its head, and it pops the
entry and grants the next when the last beat of that bank enters its input
buffer, so results leave in arrival order.

A bank closes when it holds its slot capacity, when the next matrix has a
different order, when ``in_tuser[6]`` marks the matrix just loaded as the last
of a batch, or when the idle count reaches IDLE_TIMEOUT. The idle count runs
only while a bank is open and no matrix is in progress, and not while beats
after a missing ``in_tlast`` are dropped. It restarts at each matrix start, so
a gap inside a matrix cannot close a bank. The ingress reads IDLE_TIMEOUT in
every cycle and closes the bank once the count is at or above it, which makes
a value written while a bank is open act on that bank. The value 0 disables
the timeout. The slot limit and the lane enable are sampled
when a bank opens.

The ingress holds incoming beats in a skid buffer of three entries. A free
entry samples the pins in every cycle, so neither ``in_tvalid`` nor the
sequencer's decisions reach the wide data enables. The third entry covers the
cycles in which a first beat waits for the close of the open bank after an
order change.

6.2  Fixed Schedule
-------------------

A closed bank always runs the full schedule for its order and slot capacity. A
slot without a matrix keeps its place in the schedule but makes no SRAM access
and no table swap and records no flags. Its reciprocal request is still made,
with don't-care data, to keep the timing. The factor time of a bank therefore
depends on its order and slot capacity only, and never on the values. The only
exception is a reciprocal request that meets those of other lanes in one cycle
(Section 11.3). The four-cycle word slot of Section 6.3 starts its phase
afresh with each bank and holds it while the sequencer waits with nothing in
flight, so the factor time does not depend on the work before the bank either.

6.3  Word Cadence
-----------------

The SRAM returns read data one cycle after the address edge and has no write
mask. Each 128-bit word is therefore read once, updated element by element and
written back whole. Every word of a row takes a fixed slot of four cycles, one
FMA issue per cycle for its four element positions.

At step k of a slot the lane visits the logical rows i = k+1 to n−1 in order,
and in each row the words floor(k/4) to ceil(n/4)−1. Positions below k pass
through unchanged. Position k of a row's first word carries the multiplier of
the next row, l(i+1) = fma(a(i+1,k), r, −0), whose first word was read ahead
into a second word buffer. The positions above k carry the updates of row i,
using l(i) from the row before. The first row of a slot-step needs its
multiplier issued alone first (the prologue), unless it was issued in the free
position k of the previous slot-step's last row.

In each four-cycle word slot the bank port makes one read and one write of row
data, which leaves two cycles for reading ahead the next row's first word and
for loading pivot rows. A row's physical row is looked up once, at its first
word, and the physical word address travels with each word from its read to
its write-back.

The pivot compare watches the column k+1 results as they leave the FMA, so the
pivot of step k+1 is known once the last row's column k+1 result is out. The
lane then records the flags, swaps table entries k+1 and p, and requests the
reciprocal.

The pivot-row store of a lane is one buffer of eight words. A row of up to
four words (orders up to 16) takes one half of it, so the two halves are used
in turn and the next slot's pivot row loads while the current slot-step runs.
A row of five to eight words (orders 17 to 32) takes the whole buffer. Such a
bank holds one matrix, and its next pivot row is loaded only after the last
write-back of the step (Section 6.4), which comes after the last use of the
current one.

Matrices that share a bank are interleaved step by step, taking step k of slots
0 to S−1 and then step k+1 of slot 0. A slot-step starts when its pivot row is
loaded and its reciprocal has returned, and stalls otherwise. Step 0 begins
with a search that reads word 0 of every row of every slot through the compare
(S n reads), followed by the reciprocal requests.

6.4  Write-back Hazards
-----------------------

Because rows stay in place, a read can meet a write-back still in flight from
the previous step. Two rules prevent it. The physical address travels with each
word, so a table swap never redirects a pending write. A row is read for step
k+1 of a slot only after every write-back of step k of that slot has
completed. The rule covers the pivot-row load, since the pivot of step k+1 can
be the last row updated in step k, and the read-ahead of the next step's first
row, which can be the last row of step k when k = n − 3. With several slots the other
slots' work hides the wait, and with one slot it is part of the step overhead
below.

6.5  Cycle Budgets
------------------

The budgets count the FMA issue slots of the word cadence and add the overheads
that the cadence cannot hide, with L = 4. The figures in this section are
estimates derived from the schedule, except those marked as measured, which
come from the bench runs of Section 6.6.

**One 32x32 a lane.** The matrix fills its bank (S = 1). Step k has 31 − k rows
of W(k) = 8 − floor(k/4) words, and each word takes four cycles. The word slots
by group of steps are listed below.

=========  ======  ==========  ==========
Steps k    W(k)    Rows        Word slots
=========  ======  ==========  ==========
0 to 3     8       31 to 28    944
4 to 7     7       27 to 24    714
8 to 11    6       23 to 20    516
12 to 15   5       19 to 16    350
16 to 19   4       15 to 12    216
20 to 23   3       11 to 8     114
24 to 27   2       7 to 4      44
28 to 30   1       3 to 1      6
Total                          2,904
=========  ======  ==========  ==========

The cadence takes 4 × 2,904 = 11,616 cycles. Of these, 10,881 issue useful
operations and 735 are idle, namely the positions below k in each row's first
word (704) and the free position k of each step's last row (31). The 31 first
multipliers issue outside the cadence, and with them the total is the 10,912
operations of the sum of m² + m for m = 1 to 31.

With one slot nothing hides the pivot step. Let the last row of step k start at
cycle 0. Its column k+1 element issues at cycle a(k), which is (k+1) mod 4, or 4
when k mod 4 = 3 because column k+1 then opens the next word. That result
leaves the FMA at a(k) + 4, the first multiplier of step k+1 enters the FMA 16
cycles later, and the first update can issue L cycles after that, at
a(k) + 24. The last row's words end at cycle 4 W(k). Separately, the last
write-back of step k lands L + 1 cycles after the cadence ends and the first
pivot-row word is read in the cycle after it, so the first update cannot issue
before 4 W(k) + 6. The overhead of step k is therefore
max(a(k) + 24 − 4 W(k), 6) cycles, which gives the sums below.

=========  ========  ===================  ======
Steps k    W(k)      Overhead per step    Sum
=========  ========  ===================  ======
0 to 11    8 to 6    6                    72
12 to 15   5         6, 6, 7, 8           27
16 to 19   4         9 to 12              42
20 to 23   3         13 to 16             58
24 to 27   2         17 to 20             74
28, 29     1         21, 22               43
Total                                     316
=========  ========  ===================  ======

Step 30 is followed by no reciprocal, and its last result and write-back end
the bank about 5 cycles after the cadence. Step 0 starts with the search, whose
32 reads put the last compared element at cycle 32, so the cadence starts at
32 + 16 + 4 = 52. The total is 52 + 11,616 + 316 + 5 = 11,989 cycles. When
lanes request the reciprocal in the same cycle, a request can wait up to
LANES − 1 cycles more, and each such wait can cost the bank up to one word slot
of 4 cycles (Section 6.7), at most 31 × 4 = 124 cycles. A bound that takes no
credit for the overlap, and charges 32 cycles to the search and L + 16 + 2 = 22
to each of the 31 steps, gives 11,616 + 32 + 682 = 12,330 cycles. The exact
factor time, 12,116 cycles, is derived in Section 6.7.

**Eight 8x8 a lane.** The matrices fill one bank (S = 8). Step k of a slot has
7 − k rows of 2 − floor(k/4) words, which gives 14, 12, 10, 8, 3, 2 and 1 word
slots for k = 0 to 6, or 50 a slot. The eight slots take 8 × 50 × 4 = 1,600
cycles, of which 8 × 161 = 1,288 issue useful operations. With the 56 first
multipliers this gives the 1,344 operations of eight matrices.

The search reads 64 words, so the first slot-step starts at 64 + 16 + 4 = 84.
Seven slot-steps separate two steps of the same slot and hide its pivot step.
The tightest case is slot 7 between its steps 5 and 6, where the step-6
slot-steps of slots 0 to 6 give 28 cycles against the 18 cycles from the end of
slot 7's step 5 to its first multiplier, which leaves at least 8 cycles for
contention at the reciprocal. Each of the other 55 slot-steps costs a prologue
of L = 4 cycles when its first multiplier is issued alone, 220 cycles in all,
and nothing when that multiplier takes the free position k of the previous
slot-step's last row. The tail is about 5 cycles. The total is
84 + 1,600 + 220 + 5 = 1,909 cycles with every prologue paid, and 1,689 with
the early multiplier.

The load and drain of the other bank fit well inside these times. A lane's
32x32 takes 256 ingress beats and 259 egress beats, and its eight 8x8 take 128
and 144. The derived figures are summed up below, beside the figures measured
by bench run ``+test=workload`` (Section 6.6).

+--------------------------------+---------+-----------+--------------+--------+----------+
| Case                           | Cadence | Overheads | Total (est.) | Limit  | Measured |
+================================+=========+===========+==============+========+==========+
| One 32x32                      | 11,616  | 373       | 11,989       | 13,000 | 12,117   |
+--------------------------------+---------+-----------+--------------+--------+----------+
| Eight 8x8, every prologue paid | 1,600   | 309       | 1,909        | 2,000  |          |
+--------------------------------+---------+-----------+--------------+--------+----------+
| Eight 8x8, early issue         | 1,600   | 89        | 1,689        | 2,000  | 1,689    |
+--------------------------------+---------+-----------+--------------+--------+----------+

The lane issues the first multiplier of a slot-step in the free position k of
the previous slot-step's last row wherever it can, and the measured 8x8 figure
is that of the early-issue case. The 32x32 keeps 883 cycles (6.8%) below its
limit and the 8x8 keeps 311 cycles (16%).

**Mixed orders.** When orders 32, 16, 8 and 4 repeat, each matrix closes its
bank alone, because the next one has a different order, and each bank still
runs the full schedule of its capacity. The four banks of a group then take
about 11,990, 6,400, 1,910 and 340 cycles, about 20,640 lane cycles together
(estimates, with every prologue paid). Balanced over three lanes by the
dealing rule of Section 6.1 this is about 6,880 cycles a group, while a fixed
lane rotation puts every 32x32 on one lane and gives about 12,000.

The bench holds the mixed stream to the larger of two bounds a group. The
first is 1.25 times the balanced share, 1.25 × 20,640 / LANES, which allows
for uneven dealing. The second is 13,000 / ceil(LANES / 2). Results leave in
arrival order and at most 2 LANES banks are open or unfinished, so the 32x32
of group g + ceil(LANES / 2) cannot open before that of group g has left, and
each 32x32 is charged the lane limit of 13,000 cycles. At LANES = 3 the first
bound sets 8,600 cycles a group, and at LANES = 4 the second sets 6,500. Bench
run ``+test=mixed`` measured 7,359 cycles a group (Section 6.6).


6.6  Measurement
----------------

The bench measures throughput at the ports. In a sustained stream of one
order, ``lane_cycles_32`` is the largest number of cycles between the status
beats of result m and result m + LANES for 32x32 matrices, and
``lane_cycles_8x8`` the largest between results m and m + 8 LANES for batches
of eight 8x8 matrices. Bench run ``+test=workload`` prints them as
``FIGURE lane_cycles_32 N`` and ``FIGURE lane_cycles_8x8 N``, and its activity
feeds the power and IR-drop analysis. Bench run ``+test=mixed`` sends the
stream that repeats orders 32, 16, 8 and 4, leaves out the first five groups
while the lanes fill and the dealing settles, and prints the mean of the
next twelve as ``FIGURE mixed_group_cycles N``. Bench run ``+test=orders``
sends each order 4 to 32 alone, twice, and measures the latency from the last
ingress beat to the status beat. Its table is part of the hand-off
(Duiker-LU Integration Notes, Section 9).

The measured figures are listed below. They were measured at commit 6e2244c,
where all twelve bench runs pass. The one RTL change since then (commit
60c9582) keeps the ingress's copies of the configuration through ``rst_n`` and
leaves the schedule alone.

==========================  ========  ===================  ======================
Figure                      Measured  Limit or bound       Bench run
==========================  ========  ===================  ======================
``lane_cycles_32``          12,117    13,000               ``+test=workload``
``lane_cycles_8x8``         1,689     2,000                ``+test=workload``
``mixed_group_cycles``      7,359     8,600 at LANES = 3   ``+test=mixed``
==========================  ========  ===================  ======================

6.7  Exact Factor Time
----------------------

The factor time F(n, S) of a bank is the number of clk cycles that it spends
in the factoring state, from the edge that sets the state to the edge that sets
it done. It depends only on the order n and the slot capacity S (Section 6.2),
and it is what the bank's lane adds to FACTOR_CYCLES. The budgets of Section
6.5 are estimates. The rules of the sequencer below give F exactly, for a bank
whose reciprocal requests meet none from other lanes.

Cycles are counted from the first factoring cycle, cycle 0. A bank of capacity
S has J = S (n − 1) slot-steps, taken in the order of Section 6.3, so that
slot-step j is step k = floor(j / S) of slot s = j mod S. Step k has n − 1 − k
rows of W(k) = ceil(n/4) − floor(k/4) words, which fill m(k) = (n − 1 − k) W(k)
word slots of four cycles each. The sequencer follows these rules.

* **Search.** The sequencer requests one row a cycle from cycle 1, slot by slot.
  The pivot of step 0 of slot s is known in cycle pd = (s + 1) n + 4, after the
  request register, the SRAM read and the compare's input and result
  registers.
* **Reciprocal.** A known pivot is allocated at the end of its cycle, and the
  request register loads one cycle later. Requests leave in slot-step order, one
  a cycle and at most two outstanding, so q(j) = max(pd(j) + 2, q(j − 1) + 1,
  r(j − 2) + 2). The unit answers r(j) = q(j) + 10, after its request queue, its
  issue register, seven recurrence stages and its response register. The
  sequencer can use the answer from u(j) = r(j) + 1.
* **Word slots.** A word is read in one word slot, issued to the FMA in the next
  and written back two slots later. The read-stage descriptor changes only at a
  word-slot boundary, the last cycle of a slot. While nothing is in flight and
  the read stage waits, the sequencer holds the phase, and every cycle is then a
  boundary.
* **First slot-step.** The prologue of slot-step 0 enters the read stage once
  the search has ended and moves to the issue stage one word slot later, when
  its reciprocal is usable. After its own word slot the first row issues at
  R(0) = max(n + 22, S n + 10).
* **Rows.** A slot-step issues its word slots without a gap, from R(j) to
  E(j) = R(j) + 4 m(k). Its last row starts at E(j) − 4 W(k) and issues column
  k + 1 after a(k) = 4 (floor((k + 1)/4) − floor(k/4)) + ((k + 1) mod 4) cycles.
  The compare knows the next pivot of the same slot 7 cycles later, after the
  operand register, the four FMA stages and its own two registers, so
  pd(j + S) = E(j) − 4 W(k) + a(k) + 7.
* **Early multiplier.** With two slots or more, the last row of slot-step j
  enters the read stage at the boundary E(j) − 4 W(k) − 5. If the reciprocal of
  slot-step j + 1 is usable by then, its first multiplier takes the free
  position k of that row, and slot-step j + 1 follows without a gap,
  R(j + 1) = E(j).
* **Prologue.** Otherwise slot-step j + 1 starts with a prologue, which enters
  the read stage as the last word of slot-step j leaves it, at E(j) − 5. With
  one slot it enters at E(j) + 3, because the rows of a slot are not read while
  a row of the same slot is in the read or issue stage. The prologue moves to
  the issue stage at the first boundary that is one word slot or more after its
  entry and at which its reciprocal is usable. Boundaries fall at E(j) − 1 + 4i
  until E(j) + 11, the first boundary with the last write-back of slot-step j
  out of the pipeline, and in every cycle after that. A prologue that leaves at
  boundary b issues in the next word slot, and the first row at
  R(j + 1) = b + 5.
* **End.** The read stage is empty from E(J − 1) − 4. The sequencer then
  counts 16 cycles, which cover the last write-back and the last pivot compare,
  and the lane sets the bank done at the edge after cycle E(J − 1) + 13.

Written as one recurrence over the slot-steps, the factor time is the
following, where grid(y) is y for y ≥ E(j) + 11 and otherwise the least
E(j) − 1 + 4i at or above y.

::

    R(0)     = max(n + 22, S n + 10)
    E(j)     = R(j) + 4 m(k)
    R(j + 1) = E(j)                              if S ≥ 2 and u(j + 1) ≤ E(j) − 4 W(k) − 5
             = grid(max(e(j), u(j + 1))) + 5     otherwise, e(j) = E(j) − 1 for S ≥ 2
                                                 and E(j) + 7 for S = 1
    F(n, S)  = E(J − 1) + 14

The reference model implements it as ``factor_cycles(order, slots)``.

Three rules of the sequencer never change F for any order and capacity, and the
recurrence leaves them out. A first row waits at a boundary until two words of
its pivot row are loaded, but the load always ends in time, since the
recurrence gives every measured R(j) without that rule. A prologue enters the
read stage only after its pivot is known, but its reciprocal becomes usable 13
cycles after that, which sets the later time. With two slots or more the rule
against reading a slot's rows early delays neither an early multiplier nor a
prologue.

The formula was compared with the release 1.2 RTL for every order and every
capacity from 1 to S(n), 95 pairs, each with one matrix and with every slot
filled (run ``make factor-table``, whose table the reference model's test
reads). The factoring time of every bank and the growth of FACTOR_CYCLES equal
F to the cycle, and RECIP_WAITS stays at 0. The issue stage of the lane gave
the first-row times R(j) of all 2,544 slot-steps of the 95 pairs exactly as
the recurrence does. Note that the lane's own load table (Section 6.1) was measured on the
lane unit testbench, whose reciprocal answers two cycles later than the
block's, and its factoring part differs from F(n, S(n)) by −1 to +26 cycles.
It only balances the load.

The exact figures compare with the estimates of Section 6.5 as below.

+--------------------------+--------------+--------------+--------------+--------------+
| Term                     | One 32x32,   | One 32x32,   | Eight 8x8,   | Eight 8x8,   |
|                          | estimate     | exact        | estimate     | exact        |
+==========================+==============+==============+==============+==============+
| First row issued, R(0)   | 52           | 54           | 84           | 74           |
+--------------------------+--------------+--------------+--------------+--------------+
| Word slots of the rows   | 11,616       | 11,616       | 1,600        | 1,600        |
+--------------------------+--------------+--------------+--------------+--------------+
| Between slot-steps       | 316          | 432          | 0            | 0            |
+--------------------------+--------------+--------------+--------------+--------------+
| End                      | 5            | 14           | 5            | 14           |
+--------------------------+--------------+--------------+--------------+--------------+
| Factor time              | 11,989       | 12,116       | 1,689        | 1,688        |
+--------------------------+--------------+--------------+--------------+--------------+

The 32x32 loses more between steps than the estimate allowed, because its
prologue cannot enter the read stage until the step's last row has left the
issue stage. Each of steps 0 to 18 therefore costs 12 cycles rather than 6.
From step 19 the reciprocal sets the gap, which grows from 16 to 23 cycles.
The eight 8x8 start earlier than estimated, because the first reciprocal
returns during the search of 64 rows, and every later slot-step takes its
multiplier early. Both keep their limits of Section 6.5 with the same margins.

**Sharing the reciprocal.** The unit takes one pending request a cycle in
round-robin order, so a request waits at most LANES − 1 cycles, and only while
another lane's request is taken. RECIP_WAITS counts those lane-cycles. In the
schedule of a bank alone a lane's requests are 4 cycles or more apart, so a
request waits for other lanes only. A late reciprocal costs its slot-step at most one word
slot, either because the early multiplier is missed and a prologue is added, or
because a prologue leaves at a later boundary. A bank that shares the unit
therefore takes between F(n, S) and F(n, S) + 4 w cycles, where w is the count
of its lane's waits while it factors. With two lanes factoring, a lane that
waits is taken in the next cycle and each of its waits is a grant to the other
lane, so the waits of each lane are at most the smaller of the two banks'
request counts, S (n − 1) each. The same run sweeps the send offset of the
second and third bank cycle by cycle, 2,908 runs in all, and every run holds
these bounds. The largest figures are listed below.

==================================  ======  ==============  ================
Banks at once                       Runs    Most waits      Most cycles lost
                                            (RECIP_WAITS)   by one bank
==================================  ======  ==============  ================
Two 32x32                           1,101   2               4
Two 16x16 of one slot               401     1               4
Two 8x8 of one slot                 201     1               1
Two banks of four 16x16             301     4               0
Two banks of eight 8x8              301     7               0
Two banks of eight 4x4              201     6               0
Three 32x32                         201     3               4
Three banks of eight 8x8            201     16              4
==================================  ======  ==============  ================

7  Clocks and Resets
====================

The core runs on ``clk`` at 1.111 ns (900 MHz). The AXI4-Lite port and its
registers run on ``lite_clk`` at 2.222 ns (450 MHz), which is divided by two
outside the block from the same source as clk, with its rising edges on every
other rising edge of clk. The two are timed together as related clocks. No
path between them has a synchronizer, and the block has no asynchronous input.
A path between the domains is a single-cycle path of 1.111 ns, launched on one
clock and captured at the next edge of the other, with hold checked at the
common edges. One tree is built from each clock port, and the two trees are
balanced against each other so that hold is met on every crossing path.

The two clock pins may not be aligned exactly, because lite_clk passes through
its own divider and tree outside the block. The block allows a skew of up to
30 ps between the pins, in either order. Every crossing path is signed off
with that skew added to the uncertainty in both directions, 63 ps for setup
and 38 ps for hold, while paths within one clock keep 33 ps and 8 ps. Paths
inside a hard macro cannot be repaired from the top level, and its Liberty
view does not show them, so the top level must keep the pins within the
30 ps (Duiker-LU Integration, Section 2).

The timing targets are listed below.

========================  ===================================================
Item                      Target
========================  ===================================================
clk                       1.111 ns at SS, 0.63 V, 100 C
lite_clk                  2.222 ns, clk divided by two, same source
Hold                      met at SS and at FF
Uncertainty               33 ps setup, 8 ps hold, on both clocks
Clock pin skew            30 ps at most between clk and lite_clk, in either
                          order, added to the uncertainty of crossing paths
Derates                   5% OCV early and late, 10% on the SRAMs, whose
                          view is typical only
Modes                     ``func``, and ``shift`` with both clocks at 5.0 ns
========================  ===================================================

The ``rst_n`` reset serves the clk domain and ``lite_rst_n`` the lite_clk
domain. Both are active low and synchronous, and each acts alone. Each unit
registers its reset input once, in a flip-flop without reset, and uses the
registered copy as its synchronous reset. The handshake outputs of every port
are gated with that copy, so no port accepts or offers a transfer while the
logic behind it is in reset. SRAM contents are not cleared. The behaviour at
the ports, edge by edge, is given in the Duiker-LU Interface, Section 6.

8  Scan and Clock Gating
========================

Full scan replaces every flip-flop. The eight chains each stay inside one clock
domain, seven on clk (``scan_in[6:0]``) and one on lite_clk (``scan_in[7]``),
and are stitched by location after the first global placement. The ASAP7 scan
flip-flops have only an inverted output, so the data inverts from cell to cell
along a chain, and the shift simulation accounts for it. In run R04 the
18,972 scan flip-flops form seven clk chains of 2,695 and one lite_clk chain of
107, which is the register block. ``scan_out`` is tied low in the RTL, and the
chains are stitched in the layout flow.

Each lane has one clock gate on its lane logic, but not on its two bus taps,
which run in every cycle. The gate is enabled while the lane holds work, has a
message in its ingress tap or has a drain grant pending. It must also be
enabled while the lane's reset is asserted, because a synchronous reset reaches
the flip-flops behind a gate only on a clock edge. Each bank has one gate on
its SRAM clock pin, enabled exactly in the cycles that access the SRAM. The
gates are integrated clock-gating cells (``ICGx1_ASAP7_75t_R`` or a stronger
one) inside ``lu_clock_gate``, and their test enable is tied to ``scan_en`` so
that shift reaches every flip-flop.

8.1  Register-Group Gates
-------------------------

The kit has no flip-flop with a load enable, so in release 1.0 every register
that holds its value recirculates through a multiplexer and is clocked in
every cycle. From release 1.1 a register group is clocked through a gate of
its own instead. A group is the set of register bits of one module that load
under exactly the same condition. The rule is as follows.

- A group of 8 bits or more gets its own ``lu_clock_gate``, written in the
  RTL beside the group, in place of its multiplexers. Narrower groups keep
  their multiplexers.
- The reset term is part of the gate's enable, so that a register with a
  reset value reloads it through its gate (``enable = !reset_q || load``).
- A group whose load condition depends on an input port in the same cycle
  keeps its multiplexers. A gate there would move the port's capture point to
  the gate's earlier clock pin and add its enable setup to the budget of
  Section 11.1 (Duiker-LU Design Review, R11-1).
- The gate's enable is logic of registers only. It is timed as a clock-gating
  check against the gate's own clock pin, at SS and FF in both modes, and no
  such check is excepted.
- The test enable is ``scan_en``, so every gate is open in shift mode. Gates
  of groups inside a lane take the lane's gated clock, so they stand below the
  lane gate, and the lane and bank gates are unchanged.
- Registers that load in every cycle, such as the FMA stages, have no
  multiplexer and are unchanged.

Every register of release 1.1 holds the value that the same register of
release 1.0 holds, in every cycle. This is proved register by register
against the RTL of release 1.0, taken from its commit, by ``make
equiv-release``. The proof reads each gate as the enable of its registers, so
it covers functional mode only. ``make equiv-release-bad`` removes the reset
term from the enable of one gate (the egress low counter) in a copy of the
RTL, and passes only when the proof then fails.

The groups kept on multiplexers because an input port reaches their load
condition are listed below.

=================================  ===========  =======================
Registers                          Unit         Port
=================================  ===========  =======================
``out_data_q``, ``out_user_q``,    egress       ``out_tready``
``out_last_q``, ``out_valid_q``,
``entry_valid_q``
``r_data_q``, ``r_resp_q``,        registers    ``cfg_rready``
``r_valid_q``
``b_valid_q``                      registers    ``cfg_bready``
``aw_word_q``, ``w_data_q``,       registers    ``cfg_awvalid``,
``w_strb_q``, ``ar_word_q``,                    ``cfg_wvalid``,
``aw_full_q``, ``w_full_q``,                    ``cfg_arvalid``
``ar_full_q``
``write_pointer_q``                ingress      ``in_tvalid``
=================================  ===========  =======================

The census before and after the change follows in Section 8.2.

8.2  Census of Enable Groups
----------------------------

``make census`` reads a synthesized netlist and finds every flip-flop whose
D input recirculates its own output through a hold multiplexer, groups those
flip-flops by unit and hold condition, and counts the multiplexer cells and
the clock gates. Run R07 took the census of release 1.0's netlist before any
change, and the same script read the netlist of the frozen RTL of release
1.1. Both are listed below.

=====================================  ===================  ===================
Figure                                 Release 1.0 (R07)    Release 1.1
=====================================  ===================  ===================
Cells without macros                   83,653               65,012
Cell area at SS                        12,254 um²           10,585 um²
Flip-flops                             18,972               18,972
Recirculating through a multiplexer    15,093               3,737
Multiplexer cells, with inverters      23,907               6,236
Groups of 8 bits or more               222 (11,452 bits)    6 (63 bits)
Narrow groups                          2,076 (3,423 bits)   1,661 (3,457 bits)
Groups whose enable reads a port       14 (218 bits)        13 (217 bits)
Clock gates                            9                    230
Flip-flops behind a gate               14,994               17,435
=====================================  ===================  ===================

Release 1.1 adds 221 gates. The census groups follow the hold logic of the
netlist, which does not always match the groups of the RTL: where synthesis
folded part of an enable into the next-state logic, one RTL register falls
into several census groups (the idle timeout of release 1.0 into three, for
example), so the 222 candidate groups and the 221 gates are not paired one
to one. The proof of Section 8.1 pairs the registers themselves. The six groups of 8 bits or more that the census still
finds are fields of each lane's read descriptor that keep their value inside
a descriptor load, as part of the next descriptor's value. They lie behind
the descriptor's gate and have no load enable of their own. The remaining
narrow groups are mostly the row tables, whose 5-bit entries each load under
a condition of their own.

The gates by unit are listed below, with the flip-flops that each unit's gates
clock directly. Lane figures are for the three lanes together, and the lane
row includes the three lane gates.

=================================  =====  ==========
Unit                               Gates  Flip-flops
=================================  =====  ==========
Lane records and ingress tap       63     7,173
Drain                              18     1,758
Egress bus tap                     6      828
Factoring sequencer and buffers    99     5,940
Pivot compare                      9      579
Bank (SRAM clock)                  6      0
Ingress                            15     611
Egress                             6      338
Reciprocal                         6      192
Registers                          2      16
Total                              230    17,435
=================================  =====  ==========

9  Floorplan
============

9.1  Outline
------------

The outline is a rectangle twice as wide as it is tall, fixed at RTL freeze
from the synthesized netlist with scan flip-flops at the starting
utilization of 53%, counted over standard cells and macros, and rounded to
the row and site grid. The frozen core and die are fixed figures of the
floorplan settings, and the sign-off limits hold the die area of release 1.0
(43,639 um²) as a ceiling. The floorplan stage still derives an outline from
each netlist and reports it beside the frozen one, and it stops when the
netlist starts above 53% of the frozen core or when the frozen core is off
the row and site grid. The floorplan check holds the placed and routed core
to the frozen settings.

Release 1.1 fixed the outline again from the netlist of its frozen RTL, which
the floorplan stage of run R08 reads as 11,968 um² of standard cells at scan
size (every ``DFFHQNx1`` of 0.29 um² counted as the ``SDFHx1`` of 0.36 um² that
replaces it before placement) and the six SRAMs of 16.72 by 84 um. The
derivation follows.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
Standard cells with scan            11,968 um²
SRAMs                               6 × 16.72 × 84 = 8,426.9 um²
Total                               20,394.9 um²
Core area at 53%                    20,394.9 / 0.53 = 38,481 um²
Width at 2:1                        W = sqrt(2 × 38,481) = 277.42 um
Height                              H = W / 2 = 138.71 um
Height on the row grid              514 rows of 0.27 um = 138.780 um
Width on the lane-step grid         1,714 steps of 3 sites of 0.054 um
                                    = 277.668 um
Core                                277.668 × 138.780 um = 38,534.8 um²
Die, with a 2.16 um core margin     281.988 × 143.100 um = 40,352 um²
==================================  ==========================================

The flow rounds the height up to whole rows, and then rounds twice the height
up to whole steps of three sites, so that each lane's slice starts on the
site grid. The rounding brings the starting utilization to 20,394.9 /
38,534.8 = 52.9%. The core of release 1.0 was 289.008 × 144.450 um (die
293.328 × 148.770 um, 43,638 um²), so the die of release 1.1 is 7.5% smaller.
Its height falls by 5.67 um, all of it in the north strip, since the SRAM row
keeps its height.

9.2  Macro Row and Lane Columns
-------------------------------

The six SRAMs stand upright in one row along the south edge, which carries no
signal pins. Each lane occupies a slice W / LANES = 277.668 / 3 = 92.556 um
wide. Its bank A is mirrored so that its pins face east, and its bank B is
unmirrored so that its pins face west. The column between them is meant for
the lane's FMA, compare and bank port logic, and bank B of one lane stands
back to back with bank A of the next. The column is
92.556 − 2 × 16.72 = 59.116 um wide and 84 um tall beside the macros, about
4,966 um², and a keep-out of 2.16 um surrounds every SRAM (62.896 um and
5,280 um² in release 1.0).

The SRAM pins lie on M4 along one edge. Address, write enable, chip enable and
clock are at the top (78 to 84 um from the macro's base), write data in the
middle (39 to 76 um) and read data at the bottom (0 to 37 um). The row table
and sequencer therefore belong at the top of the lane column, beside the
address pins and next to the north strip.

The column must stay at 55% density or less in the placed design. A LANES
value for which a column and its share of the strip cannot hold the lane at
55% is not used.

Global placement holds each lane's cells to its own slice, from the south
edge up to a band along the north edge that takes the shared units.
Synthesis keeps the names of registers only, so each unnamed cell joins the
lane that most of its neighbours on nets of up to 24 pins belong to, and
cells that reach no lane stay with the shared units. The band is sized for
the shared units at 50% density, 11.61 um tall in runs R05 and R06 and
11.34 um in run R08. The
regions are removed after global placement, so the clock tree, repair and hold
buffers are placed freely. In run R08 the three columns stand at 42%, 42% and
42% after scan stitching and at 44%, 45% and 46% after routing, in the
narrower columns of release 1.1 (run R06: 43%, 43%, 44% and 45%, 45%, 45%). In run R04,
without regions, the timing-driven placement had put the FMA of lane 0 in
the column of lane 1, which ended at 56%.

9.3  North Strip
----------------

The north strip, H − 84 = 54.78 um tall over the full width (60.45 um in
release 1.0), carries both
128-bit buses from west to east. Each bus is registered at each lane tap. The
egress taps are elastic stages of two entries with a registered ready, so that
backpressure stops the bus without losing a beat and no path, forward or back,
crosses more than half the width. The ingress bus carries no backpressure,
because a bank being loaded accepts a beat in every cycle. The shared units
have no region of their own within the band. In run R05 the ingress lies in
the west half of the band, the egress in its east half and the reciprocal
near its middle, and each lane's taps and row table sit at the top of its
own slice, below the band.

9.4  Pins and Layers
--------------------

The pins are placed on the edges below. The side edges carry their streams
above the macro row and its keep-out, from 88.32 um above the die's base to
the top of the core. In run R08 the ``in_*`` pins span 88.48 to 140.32 um and
the ``out_*`` pins 88.48 to 114.97 um above the die's base. The pin order and
edges are those of release 1.0, and the positions follow the smaller die.

======  ===================================================  =====
Edge    Pins                                                 Count
======  ===================================================  =====
West    ``in_*``, above the macro row                        139
East    ``out_*``, above the macro row                       139
North   ``cfg_*``, ``clk``, ``lite_clk``, ``rst_n``,         127
        ``lite_rst_n``, ``scan_*``
South   none                                                 0
======  ===================================================  =====

Signals route on M1 to M7, and M8 and M9 carry power only.

10  Power Grid and IR Drop
==========================

The grid has M1 and M2 rails along the cell rows, straps on M5 and M6, straps
on M7 and a coarse mesh on M8 and M9. The M5 straps also run over each SRAM and
connect to its supply pins, which are horizontal M4 bars every 0.77 um across
the macro's full width.

The static drop must stay within 2% of the supply on each rail, which is 14 mV
at the typical supply of 0.7 V. It is analysed at the power of the workload
run, with feed points that model the accelerator's bumps. Each rail's bumps lie
50 um apart, and each bump is modelled as a set of points along the M9 straps
under its 16 um pad rather than as one point, because a point feed concentrates
the current and overstates the drop beside it. Over the outline of run R04 the
sign-off configuration placed 18 bumps of each rail, in three rows of six.
Over the outline of release 1.1 it places 18 ``VDD`` bumps in rows of six and
15 ``VSS`` bumps in rows of five, since the last ``VSS`` column of release 1.0
falls beyond the last ground strap of the narrower die.

The SRAMs carry no power data, so each is counted as 3 mW spread over its
footprint, which is 2.1 W/mm² locally and 18 mW for the six. Over the 278 by
84 um macro band that is 0.74 W/mm², and with the flip-flop clock power of the
band (at most the 9 mW that the plan estimated for four lanes) the band carries
about 1.1 W/mm² (estimate). A point-fed grid at 1.6 W/mm² gave 2.7%
(Duiker-LU Design Review, DR-6). The M5 straps over the SRAMs are dense, and
each bump is fed along its pad, to keep the block's share within 2%. The drop
of the accelerator's own grid and package adds to this share (Duiker-LU
Integration Notes, Section 5).

The sign-off command measures the static drop with the workload's activity
and these bumps as sources. In run R08 the worst drop is 0.91% on VDD
(6.39 mV) and 1.51% on VSS (10.6 mV), at 44.8 mW (0.93% and 1.06% at 56.3 mW
in run R06). The ground drop rose because the narrower die has three fewer
ground bumps. An earlier vectorless
estimate in the layout flow, on the routed database before run R04, had given
12% at the worst cell, at about three times the power.

11  Timing Budgets
==================

11.1  Ports
-----------

Port budgets count from the mean clock arrival at the port registers. Every
output comes from a register at its edge, and every input except a ready goes
straight into one. The external delays and the time left inside the block,
after 33 ps of uncertainty, are listed below.

+--------------------------------+----------+-------------+--------+----------------------------+
| Ports                          | Clock    | External    | Inside | Path inside                |
+================================+==========+=============+========+============================+
| ``in_tdata``, ``in_tuser``,    | clk      | 500 ps in   | 578 ps | pin to input register      |
| ``in_tlast``, ``in_tvalid``    |          |             |        |                            |
+--------------------------------+----------+-------------+--------+----------------------------+
| ``in_tready``                  | clk      | 445 ps out  | 633 ps | register and reset gate to |
|                                |          |             |        | pin                        |
+--------------------------------+----------+-------------+--------+----------------------------+
| ``out_*`` outputs              | clk      | 445 ps out  | 633 ps | register to pin            |
+--------------------------------+----------+-------------+--------+----------------------------+
| ``out_tready``                 | clk      | 500 ps in   | 578 ps | pin to the output stage's  |
|                                |          |             |        | load enable                |
+--------------------------------+----------+-------------+--------+----------------------------+
| ``cfg_*`` inputs, but readies  | lite_clk | 1.22 ns in  | 969 ps | pin to input register      |
+--------------------------------+----------+-------------+--------+----------------------------+
| ``cfg_rready``, ``cfg_bready`` | lite_clk | 1.22 ns in  | 969 ps | pin to the response        |
|                                |          |             |        | registers' load enable     |
+--------------------------------+----------+-------------+--------+----------------------------+
| ``cfg_*`` outputs              | lite_clk | 1.22 ns out | 969 ps | register to pin            |
+--------------------------------+----------+-------------+--------+----------------------------+

A ready input drives the load enable of its output stage directly, because a
registered ready drops a beat when it falls and repeats one when it rises
(Duiker-LU Design Review, DR-2). After the setup time of the capturing
flip-flop (about 30 ps at SS) and the 5% derate on the path, about 520 ps
remain for ``out_tready`` and about 890 ps for ``cfg_rready`` and
``cfg_bready`` (estimates). ``out_tready`` fans out to the two entries of the
egress skid buffer, about 280 flip-flops, through a buffer tree. The minimum
external delay is 0 on every port, and the port registers are clocked close to
the mean arrival.

11.2  Row Address
-----------------

The row-address path runs from the row-table read through the base add to the
address pins of both banks of the lane, and it is fixed at one cycle. After
33 ps of uncertainty and the SRAM's 50 ps address setup with its 10% derate,
1,023 ps remain for the clock-to-output delay, a 64-to-1 selection of 5 bits,
an 8-bit add, a shift by log2 w(n), the word offset and the wires to both
macros. The word offset is an OR, because the shifted base is a multiple of
w(n). At the top of its lane column the row table would lie within about
31 um of both banks' address pins, half the column's width. The lane regions
keep it in its own slice but not beside the pins, and in run R05 the tables
lie at the top of their slices, about 35 um above the address pins, where the
row-address paths meet timing (Section 9.2).

11.3  Pivot Step
----------------

The pivot step runs from the last compared element of a column through the
shared reciprocal to the first multiplier entering the FMA. It is bounded at 16
cycles without contention, made up as below.

===================================  ======
Stage                                Cycles
===================================  ======
Compare and register                 1
Request to the reciprocal            1
Queue and round-robin arbitration    4
Reciprocal pipeline                  8
Return to the lane                   1
Multiplier issue                     1
Total                                16
===================================  ======

The reciprocal unit takes at most 12 cycles from request to response without
contention, covering arbitration and pipeline. It keeps a queue of two entries
per lane and returns each lane's responses in the order of its requests. A lane
keeps at most two requests outstanding, so the unit needs no ready. Requests
from several lanes in one cycle are served one a cycle in round-robin order,
and a request can then wait up to LANES − 1 cycles more. The request and the
return each have a register, because the unit sits at the centre of the north
strip, up to half the width from a lane.

11.4  FMA Stages
----------------

The FMA has four register stages, without enable or reset, and operands
presented in cycle t give their result in cycle t + 4. A stage has about
1,111 − 33 − 30 = 1,048 ps before derate. The planned split is listed below.

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      unpack, flush of subnormals, exponent difference, Booth recoding
       and the first compressor levels
2      rest of the partial-product tree and the alignment shift of the
       addend
3      carry-propagate add of the product and the aligned addend, and
       leading-zero anticipation
4      normalization, rounding, flush to zero, overflow, canonical NaN
       and packing
=====  ==================================================================

The split is the plan's, and the stage delays above are not measured one by
one. In run R08 sign-off timing meets setup at the slow corner with +39.0 ps
to spare and 3.3% of the cells in SLVT (Section 12), against +46.4 ps and
3.7% in run R06.

12  Threshold-Voltage Mix
=========================

At most 32% of the standard cells may be SLVT and at least 30% must be RVT,
counted over all standard cells except fill, tap and decap cells, with timing
met at both corners. The accelerator's leakage budget across its 96 engines
sets this mix. The FMAs are about 40% of the cells, and building them wholly in
SLVT would put about 43% of the block in SLVT (Duiker-LU Design Review, DR-13).
They are therefore built in LVT and RVT, and SLVT is used only on paths that
still fail, aiming at 20% of the block or less. The Vt census is taken at every
placed and routed database, and the standard-cell leakage at TT, 25 C, is
reported for the first timing-clean database and for the final one.

Release 1.1 may not spend the area that the gates recover on SLVT repair, so
its routed database may hold no more SLVT cells than the 3,378 of release
1.0 (run R06). The census of the routed database of run R08 is listed below,
beside that of run R06.

=========  ===============  ===============  ========================
Flavour    R08 cells        R06 cells        Limit
=========  ===============  ===============  ========================
RVT        63,721 (87.7%)   81,856 (89.8%)   at least 30%
LVT        6,508 (9.0%)     5,931 (6.5%)
SLVT       2,432 (3.3%)     3,378 (3.7%)     at most 32%, and 3,378
Total      72,661           91,165
=========  ===============  ===============  ========================

13  Hand-off Views
==================

The views below are built from the final routed database and handed to the
accelerator's top-level team. Where make writes them is given in the Duiker-LU
Integration Notes, Section 7.

==============  ===========================================================
View            Content
==============  ===========================================================
GDS             merged layout of the block
LEF             abstract with pins, obstructions and supply pins
Liberty         timing views at the SS, TT and FF corners
Netlist         final netlist, with its Vt census
SPEF            parasitics of the final extraction, one set of RC rules
                for every corner
SDC             constraints of the ``func`` and ``shift`` modes as the
                final database gives them
Leakage         standard-cell leakage at TT, 25 C, of the first
                timing-clean database and of the final one
Latency table   latency by matrix order, from bench run ``+test=orders``
                (``make tables``)
==============  ===========================================================

14  Checks Beyond Sign-off
==========================

The project's own scripts measure utilization, pin sides, keep-outs, macro
orientation, routing layers, the scan chains (by a shift simulation through
each chain), the Vt census, leakage at TT, port-register skew and insertion
delay, and the latency table by order. A short four-state simulation checks
that no control output is unknown after reset. The proof against release
1.0 and the port checks of Section 8.1 stand beside them. The state of each
check on the routed database of run R08 is listed below.

==============================  ============================================
Check                           State
==============================  ============================================
Floorplan and scan targets      8 of 8 pass after scan stitching and after
                                routing, lane columns at 44%, 45% and 46%,
                                the core equal to the frozen outline
Vt census                       within limits, 2,432 SLVT cells against the
                                3,378 of release 1.0 (Section 12)
Leakage at TT, 25 C             43.8 uW after the clock tree (first
                                timing-clean database) and 40.2 uW after
                                routing, of which SLVT cells give 22.2 uW
Port-register skew and          every group within 23.5 ps at SS, and the
insertion delay                 two clocks 17.4 ps apart at the crossing
                                registers at SS, within bounds
Clock gates                     230 gates in 877 cells with the tree's
                                copies, skew below a gate at most 25.9 ps
                                at SS, worst enable setup +98.8 ps at SS and
                                hold +62.6 ps at FF, in both modes, and no
                                enable reached from an input port
Hand-off views read back        every pin, clock and port arc of the views
                                within the port budgets (``make
                                read-views``), 0 findings
Latency table by order          bench run ``+test=orders``, every order
                                identical on repeat and to release 1.0
Scan shift simulation           all eight chains shift, 7 x 2,695 on clk
                                and 107 on lite_clk, through every gate
                                (zero-delay cell models, so connection and
                                polarity only)
Four-state simulation           pass, no control output unknown after
                                reset
Proof against release 1.0       equivalent, 18,978 registers and macros
                                paired and proved (``make equiv-release``),
                                and not equivalent on a copy without one
                                gate's reset term
Port checks                     all twelve runs pass (``make port-checks``)
ECO of release 1.2 (run R09)    clock report of the placed and of the routed
                                ECO within bounds, no slew, capacitance or
                                fanout miss before routing, all eight chains
                                shift (chain 2 at 2,764), Vt census, floorplan
                                check 8 of 8, four-state check and port
                                checks on the patched copy, all pass
Proof against release 1.1       equivalent, 18,978 registers and macros
                                paired and proved, 41 listed unpaired
                                (``make equiv-eco``), and not equivalent on a
                                copy with one more change
Factor time                     F(n, S) equal to the measured time for all 95
                                pairs of order and slot capacity (``make
                                factor-table``)
Four-lane derivative (run R11)  clock report within bounds (crossing
                                spread 25.8 ps, balance 16.5 ps at SS),
                                floorplan check 8 of 8 (lane columns 45%,
                                44%, 45%, 46%), Vt census with 2,809 SLVT
                                cells against its bar of 4,257, all eight
                                chains shift, views read back with 0
                                findings, four-state check, port checks,
                                unit benches at four lanes and their
                                failing copies, all pass
Spare base scan_out (run R14)   every ``scan_out`` port timed from its
                                chain's last spare flip-flop in both modes
                                at SS, TT and FF, with no unconstrained
                                endpoint (``make l4-scan-out``): worst setup
                                +239.2 ps in func and +4,128.2 ps in shift
                                at SS, worst hold +66.8 ps at FF; the report
                                fails on both its bad inputs (``make
                                l4-scan-out-bad``)
==============================  ============================================

The spare report (``scripts/spare_report``, run by ``make l4-spares``) reads
the derivative's final DEF, or a placed one, against the record of spare
modules that the flow writes when it inserts them (``spares.txt`` beside the
DEF). The record lists what must exist and the DEF what does. Every recorded
cell must be present with its recorded master and placed, and it must still
be unused by the rule of its type given below. Nets are followed through
buffers, inverters and hold cells, and they are identified by what they
connect, never by name, because later stages rename them.

==========================  ===============================================
Spare                       Unused when
==========================  ===============================================
Tie                         every load is an input of its own module
Logic gate                  every input is on its module's tie and its
                            output has no load
Flip-flop                   D is on the tie, SE on the ``scan_en`` tree,
                            CLK below its module's clock gate, SI on a
                            chain, and QN reaches exactly one scan input or
                            ``scan_out`` port and nothing else
Clock gate                  ENA is on the tie, SE on the ``scan_en`` tree,
                            CLK on the tree of the module's own clock, and
                            GCLK reaches only its own module's flip-flops
==========================  ===============================================

The scan pins of the spare flip-flops are checked only in a DEF whose chains
are stitched, and the report says so when they are not. Each revision bit
must have both its ties placed and exactly one of them loaded. The value
that the loaded ties give must equal the expected revision, which is 1 on
the base and is set by ``L4_REVISION`` for a metal-only change. The report
also gives, for each spare type, the largest distance from the centre of
any site of any row to the centre of the nearest spare cell of that type,
measured in x plus y and computed exactly over every site. It fails when
one is above ``L4_SPARE_BOUND``, 33 um by default (Section 17.2). The module table, the
cell count and area by type, the share of the cells without fill, tap and
decap, and the tie pairs with the distance between the two ties of each are
printed, and a JSON summary is written to ``reports/spares.json``. ``make
l4-spare-picture`` draws the spare modules by cell role and the revision
ties over the final placement in ``doc/l4_spares.png``.

``make l4-spares-bad`` edits six copies of the final DEF and passes only
when the report fails each with the line that names its edit. One copy has
a spare inverter taken out of COMPONENTS and NETS. Four put one spare pin
on the net of the ``rst_n`` port: a NAND input, an inverter output, a
flip-flop's D and a clock gate's enable. The last moves the load of
revision bit 1 from its low tie to its high tie, which gives the value 3.
A copy that the edit leaves unchanged fails the target.

15  Release 1.2 Functional ECO
==============================

15.1  Change
------------

Release 1.2 adds two read-only counters, FACTOR_CYCLES and RECIP_WAITS, and
the revision field of PARAMS (Duiker-LU Interface, Section 5). A new unit,
``lu_usage``, registers in each cycle the number of lanes with a bank in the
factoring state and the number of lanes whose reciprocal request waits, and
adds each to its counter one cycle later. Each lane gives a ``factoring``
output, high while either bank is in the factoring state, and the reciprocal
gives ``waiting``, its pending requests that the arbiter did not take in that
cycle. Each counter is two 16-bit halves behind gates of their own, as the
existing counters are (Section 8.1). The low half's gate opens for a nonzero
step and the high half's for a carry out of the low half, and both open
during reset. The read multiplexer of ``lu_csr`` gains the two entries, which
answer OKAY. The change adds 73 registers and clock gates (64 counter bits, 4
step bits, a reset register and 4 gates) and rebuilds the cones of the 34 read
data and response registers.

The factor time of a bank, F(n, S), is exact and given in Section 6.7, so that
FACTOR_CYCLES can be checked to the cycle.

15.2  Method
------------

The change is made on the routed, signed-off database of release 1.1, which
make rebuilds from the unchanged files of that release, byte for byte equal to
run R08's. The patched RTL is synthesized alone with the constraints of
release 1.1. Resynthesis keeps register names but not gate or net names, and
it moves the structure of cones whose function did not change, so the cones
to take are named: every register of the new netlist that release 1.1 lacks,
and the read data and response registers of ``lu_csr``. The proof of Section
15.4 shows that no other register changes. Each cone is traced from the
register input back to register outputs and ports, and all of its cells are
copied, so that no start cell gains a load from the new logic. The steps are
listed below, each a script of plain layout commands in ``eco/``.

======================  ========================================================
Step                    Action
======================  ========================================================
Netlist edit            618 copied logic cells, 69 scan flip-flops (the swap of
                        Section 8 applied to the new registers) and 4 ICGx4
                        gates created, the 34 read registers rewired, and the
                        204 cells that drove only the old read multiplexer
                        removed
Placement               each new cell moved to the mean of the pins it joins,
                        each gate and its 16 flip-flops set together, then
                        legalized with every start cell fixed
Clock                   each gate hung at the input of the nearest leaf buffer
                        of the ungated clk tree, one level up, as the bank
                        gates are; the step and reset registers hung on the
                        nearest leaf net
Scan                    the 69 flip-flops, in a snake by rows, inserted into
                        chain 2 after its nearest member
Repair                  setup, hold and electrical repair with every start
                        cell fixed in size and place, on the parasitics of
                        release 1.1 for start nets and estimates for new ones
Fill and routing        the fill of release 1.1 put back where no new cell
                        stands, the gaps filled, and the 1,115 touched nets
                        routed again, fill before routing
Final                   the block's own routed-database ECO and final stages
======================  ========================================================

The gate size follows from a trial. An ICGx1 driving its 16 flip-flops, as
synthesized, gave a clock slew of 161 ps at SS at the flip-flops, which
arrived 57 ps after the existing counters' (release 1.1 gives each of its
counter gates a copy and ICGx2 for eight flip-flops). ICGx4 with its
flip-flops placed around it gives 46 ps and 16 ps.

15.3  Figures
-------------

The figures of the ECO's final database against release 1.1 are given below,
from the database that make builds (run R09).

=====================================  =================  =================
Figure                                 Release 1.1 (R08)  Release 1.2 (R09)
=====================================  =================  =================
Cells added, removed, resized, moved   \-                 712, 204, 0, 0
Nets rerouted                          \-                 1,401
Cells, routed (no fill, tap, decap)    72,661             73,169
Hold buffers                           2,039              2,059
Crossing registers on clk, SS          188, spread 21.8   252, spread 27.9
Crossing balance, clk minus lite_clk   17.4 ps            22.1 ps
Clock gates                            230 (877 cells)    234 (881 cells)
Scan chains                            7 x 2,695, 107     chain 2 at 2,764
SLVT cells                             2,432              2,436
Leakage at TT, routed                  40.16 uW           40.30 uW
=====================================  =================  =================

15.4  Proof Against Release 1.1
-------------------------------

The read registers change by design and the counters have no partner, so the
patched RTL cannot be proved equal to release 1.1 as it stands. A copy of it
whose read entries for PARAMS, FACTOR_CYCLES and RECIP_WAITS are those of
release 1.1 is proved against the RTL of release 1.1 (commit c2858f6) register
by register, without renaming either side, and only the registers of
``tests/equiv/eco_unpaired.txt`` may go without a partner (``make
equiv-eco``). The read registers themselves are covered by the testbench's
register run at every offset.


16  Release 1.3 Four-Lane Derivative
====================================

16.1  Design
------------

``duiker_lu_l4`` is the design of release 1.2 at LANES = 4 with eight SRAMs,
the lane count that the plan first chose (Section 1.1), signed off as a
second hard macro beside the three-lane block. Its function, ports and
register map are those of release 1.2, and no port width depends on LANES.
PARAMS reads 0x01020404 and CONTROL resets to 0x00000F00 (Duiker-LU
Interface, Section 5). The three-lane block stays as released, and make keeps
rebuilding the databases of releases 1.1 and 1.2 byte for byte.

The derivative's sources are written by make under ``build/l4/src`` from the
patched copy of release 1.2: ``l4/derive.py`` copies the RTL and benches,
renames the top ``duiker_lu_l4`` in ``rtl/duiker_lu_l4.sv`` with LANES = 4 as
its default, applies the derivative's bench patch ``l4/bench.patch`` and
writes its ``design.json``. Every copied file opens with lines that name its
origin and the patches applied. The layout runs the block's rules and flow
scripts in a make of its own on ``build/l4``, and the flow reads
``l4/settings.tcl`` after its own settings. The derivative's RTL was frozen
at its first full pass (run R10).

16.2  Testbench
---------------

The bench is that of release 1.2 with its instance of the top at four lanes
and the same 12 runs. It reads the four-lane cases from ``tests/cases_l4``,
which the case generator writes with ``--lanes 4 --out tests/cases_l4``, and
requires PARAMS 0x01020404 and CONTROL 0x00000F00 after reset. The orders
run adds one matrix of each slot capacity alone on lane 3 (orders 4, 9, 10,
12, 16 and 21), and the config run takes its lane sweeps across lanes 1 to
3, moves the pair of 8x8 banks that factor at once along the lanes and adds
an 8x8 on all four lanes at once. The special run sends one 4x4 to each
lane in turn, steered by lane_enable, with two NaNs in column 0 of which the
later has the larger payload, so the earlier row must stay the pivot. The
reciprocal, egress and dealer unit benches run at four lanes on the
derivative's copy (``make l4-unit``), and ``make l4-unit-bad`` holds four
copies that leave lane 3 out to failing runs.

The config run also checks the lane choice of the Duiker-LU Interface,
Section 4.1. A 4x4 is sent while one lane factors an 8x8 in a bank of one
slot and an idle lane is enabled beside it. With lane 0 working and every
lane enabled it must go to lane 1, with lane 3 working and lane 2 enabled to
lane 2, and with lane 1 working and lane 3 enabled to lane 3. It is sent once
more while lane 0 only holds an 8x8 result behind a low ``out_tready`` and
lane 2 is enabled and idle, and must then go to lane 0. The STATUS busy bits
show the lane that took it, and its status beat names it. ``make
l4-deal-bad`` runs the config run on three copies of the dealer, one that
ignores the ranks, one that prefers the lane with the most work and one that
takes only lanes with both banks free, and passes only when each copy fails a
lane choice check. The reset run checks the counters across ``lite_rst_n``
while a 12x12 factors, where the bench of release 1.2 takes a 32x32.

The stimulus changes at the falling edge of clk, where the clock gates'
latches already take a time step of the simulator, so a cycle takes two time
steps instead of the three of a quarter-period skew. With the shorter
``lite_rst_n`` check, the 12 runs execute 21% fewer instructions than the
bench of release 1.3 (104.5 against 132.4 billion), and every run gives the
same results and figures apart from the added lane choice checks. In three
sign-off bench checks on a loaded machine, each run beside one of the bench
of release 1.3, the processor time of the 12 runs fell from between 55 and
58 s to between 44 and 49 s, so it still exceeds the bench's budget of 40 s
there. Most of the
remaining cycles are lone banks factoring for the exact checks of latency
and FACTOR_CYCLES, which cannot overlap without changing those checks.

The three figures of the bench and their bounds are given below.

======================  ==========  ===========
Figure                  Bound       Derivative
======================  ==========  ===========
``lane_cycles_32``      13,000      12,117
``lane_cycles_8x8``     2,000       1,689
``mixed_group_cycles``  6,500       6,322
======================  ==========  ===========

16.3  Outline
-------------

The outline follows Section 9.1 from the derivative's first synthesized
netlist (83,606 cells and the eight SRAMs, against the plan's estimate of
52,000 cells at four lanes),
with the lane step of four sites.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
Standard cells with scan            15,525 um²
SRAMs                               8 × 16.72 × 84 = 11,235.8 um²
Total                               26,760.8 um²
Core area at 53%                    26,760.8 / 0.53 = 50,492 um²
Width at 2:1                        W = sqrt(2 × 50,492) = 317.78 um
Height                              H = W / 2 = 158.89 um
Height on the row grid              589 rows of 0.27 um = 159.030 um
Width on the lane-step grid         1,473 steps of 4 sites of 0.054 um
                                    = 318.168 um
Core                                318.168 × 159.030 um = 50,598.3 um²
Die, with a 2.16 um core margin     322.488 × 163.350 um = 52,678 um²
==================================  ==========================================

The starting utilization is 26,760.8 / 50,598.3 = 52.9%. Each lane takes a
slice of W / 4 = 79.542 um, and its column between the two SRAM keep-outs is
41.782 um wide. The eight SRAMs stand in the south row as in Section 9.2,
and the pins keep the edges, order and names of release 1.1 over the new
outline. The power grid and the bump feed points follow Section 10 over the
new outline.

16.4  Reciprocal Round Trip
---------------------------

The pivot step uses its 16 cycles in full (Sections 6.5 and 11.3), so both
legs of the reciprocal's round trip stay single-cycle paths at four lanes,
and no register stage may be added on either. The legs of lanes 0 and 3 are
the longest. The placer puts the reciprocal's registers in the north strip
over lanes 1 and 2, and ``make l4-recip-paths`` reports the worst path of
each leg by lane at a placed or routed stage. On the routed database of run
R11 the request legs of lanes 0 and 3 close by +523.6 and +580.8 ps at SS,
and the return legs by +306.4 and +409.7 ps.

16.5  Flow Settings
-------------------

The derivative's settings differ from the block's in three places. The lane
count and the outline are those of Section 16.3. Hold is repaired once ahead
of setup repair after the clock tree, since setup repair, finding no setup
miss on the first pass, padded hold by itself up to its buffer cap and left
1,121 ends missing, which doubled the hold buffers (4,971 against 2,770).
Each clk register of the crossing that arrives more than 8 ps ahead of the
crossing registers' mean after the tree gets a buffer ahead of its clock
pin, since a bank gate that moves up its branch can leave a register alone
on a light leaf.

17  Release 1.4 Spare-Cell Base
===============================

17.1  Design
------------

Release 1.4 lays out ``duiker_lu_l4`` again as a base for metal-only changes.
It adds spare modules, placed over the whole core, and a revision field that
metal can set. Function, ports and register map are those of release 1.3,
and the die, core, pin shapes and pin order are those of release 1.3's final
layout, so a chip that has placed the macro sees no change. The sign-off
configuration holds the outline and pins with its frozen check against
release 1.3's final DEF, which make rebuilds from release 1.3's commit and
compares with the hash of run R12. The three-lane block and its ECO keep
their bases and hashes.

The only RTL change is the source of PARAMS[31:24], made in the derivative's
own files (``l4/lu_revision.sv`` and ``l4/rtl.patch``, applied by
``l4/derive.py``). It comes after the derivative's RTL freeze of run R10
because a metal-only change can alter the revision only where each bit
already comes from a cell. Each bit has a high and a low tie cell, both
kept by synthesis and layout, and is wired to the one that gives its value,
which is 1. The pairs are placed at the register read multiplexer cells that
they feed.

17.2  Spare Modules
-------------------

A metal-only fix is most often a changed reset value, a few gates of
next-state or read logic, or one more register bit. The ECO of release 1.2
added, besides fill and hold buffers, mainly inverters, scan flip-flops and
AND-OR and OR-AND gates of two and three inputs, with NAND2, AND2, OR2 and
NOR2. The module below covers these classes in the smallest sizes that the
flow allows. The kit has no multiplexer, so AO22 with an inverter stands in
for one, as synthesis builds a load-enable multiplexer.

===========  ========================  =====  =========================
Kind         Cell                      Count  Use
===========  ========================  =====  =========================
inv          INVx1_ASAP7_75t_R         4      inversion, multiplexer
                                              select, delay
buf          BUFx2_ASAP7_75t_R         2      buffering, delay
nand2        NAND2x1_ASAP7_75t_R       2      next-state and read logic
nor2         NOR2x1_ASAP7_75t_R        2      next-state and read logic
and2         AND2x2_ASAP7_75t_R        1      enables, reset terms
or2          OR2x2_ASAP7_75t_R         1      enables, reset terms
aoi21        AOI21x1_ASAP7_75t_R       2      reset and set terms
oai21        OAI21x1_ASAP7_75t_R       2      reset and set terms
ao21         AO21x1_ASAP7_75t_R        1      reset and set terms
oa211        OA211x2_ASAP7_75t_R       1      gated terms
ao22         AO22x1_ASAP7_75t_R        2      multiplexer with an inverter
xor2         XOR2x1_ASAP7_75t_R        1      parity, compare
flop         SDFHx1_ASAP7_75t_R        2      one more register bit
icg          ICGx1_ASAP7_75t_R         1      clock of the two flip-flops
tie          TIELOx1_ASAP7_75t_R       1      the module's inputs
===========  ========================  =====  =========================

The 25 cells take 2.99 um². Every input is on the module's own tie cell
and every output is open. Logic gates and the tie are kept (dont_touch). The
flip-flops and the clock gate are left free, since the tree builder
reconnects their clock pins and stops at a kept instance. The clock gate's
enable is tied low and its test enable is on ``scan_en``, and it clocks the
module's two flip-flops, which are scan flip-flops on the chains of their
clock. They draw no clock power in functional mode and shift in scan mode.
The two modules nearest the AXI4-Lite registers take lite_clk and the others
clk.

The modules are placed after global placement on a regular grid, so that
every placement site lies within 30 um of a module, measured in x plus y
like a route. The north strip, 318.168 by 72.9 um above the SRAM keep-outs,
takes nine columns by three rows at a pitch of 35.35 by 24.3 um, which puts
a site at most 17.7 + 12.2 = 29.8 um from a module. Each lane column, 41.782
by 85.9 um between two keep-outs, takes one column of five modules at a pitch
of 17.2 um, at most 20.9 + 8.6 = 29.5 um from a site. A module's cells spread
over about 5 by 1 um around its place, so a spare of each type lies within
33 um of every site, which is the spare report's bound (Section 14). The 47
modules hold 1,175 cells and 140.5 um², 0.28 points of the core.

17.3  Scan Chains and Pins
--------------------------

The spare flip-flops of a column are stitched one after another, so that
each of their links joins two spare flip-flops behind like gates. Once the
clock tree is built, each chain is regrouped by clock leaf
(``flow/scan_order.tcl``), and its spare flip-flops close it, so that none
drives the scan input of a functional register. With the spares at the
head of the chains, the equivalence proof of the final netlist left the
eight spares that drove a functional register's scan input undecided. A chain keeps its flip-flops, so the lengths stay
balanced, and the flip-flops of one leaf follow each other in their location
order, the leaves in the order of their mean place along the location chain.
Ordered by location only, over half of the links joined two leaves of the
tree, and scan links took half of the hold buffers, since two leaves differ
by up to the tree's skew in shift mode. On the base, regrouping takes the
links that join two leaves from 14,325 to 1,765 of 24,716, and the hold
buffers of the tree stage fell from 2,293, in a pass with spares and
chains in location order, to 1,134.

The last spare flip-flop of each chain drives its ``scan_out`` port, and
its clock gate passes the clock whenever ``scan_en`` is high, so the port
is timed from it in both modes: shift mode holds ``scan_en`` high, and the
functional mode's constraints leave it free. The sign-off command's timer
reads that gate's output as a constant 0 from its tied enable and leaves
its test enable out, so its constraint check lists the eight ports as
unconstrained in both modes. Those two items stand open as a fault of the
tool, and ``make l4-scan-out`` times the ports in their stead (Section 14).

The pin placer moved 287 of the 405 pins with the new netlist, so the
derivative's floorplan places every pin where release 1.3's final DEF has
it, from ``l4/pins.tcl``, which ``l4/pins.py`` writes from that DEF.

17.4  Metal-Only Changes
------------------------

A metal-only change on this base keeps every cell of the base layers in its
place, fill and taps included, and changes only connections and wires. It
clears dont_touch on each spare before it connects it. A spare flip-flop is
started by wiring its clock gate's enable to the fix's load enable, or by
moving the flip-flop's clock pin to the gate's input net. The enable is
never tied high, since a clock gate whose enable is held at 1 passes no
rising edge in the flow's timing, which would leave the new register
untimed until sign-off. The stage and its trial are described in the
Duiker-LU Integration Notes.
