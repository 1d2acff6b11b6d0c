..
   ----------------------------------------------------------------------------
   interface.rst  Duiker-LU ports, streams and registers
   ----------------------------------------------------------------------------

===================
Duiker-LU Interface
===================

1  Design
=========

Matrices enter Duiker-LU on a 128-bit AXI4-Stream ingress, one matrix to a
packet, and leave factored on a 128-bit AXI4-Stream egress in the order they
arrived. Both streams and the core run on ``clk``. Configuration, counters and
status are reached through an AXI4-Lite slave on ``lite_clk``, which is clk
divided by two with aligned rising edges. The arithmetic and the algorithm that
produce the results are those of the Duiker-LU Specification, Sections 3 and 4.
The streams follow AXI4-Stream and the register port follows AXI4-Lite, and
only what the block adds to those protocols is stated here.

2  Ports
========

The ports of ``duiker_lu`` are listed below. Every port is a scalar or a packed
vector, and no port width depends on LANES.

================  ====  =====  ==========  =================================================
Port              Dir   Width  Clock       Description
================  ====  =====  ==========  =================================================
``clk``           in    1                  core clock, 1.111 ns
``lite_clk``      in    1                  register clock, clk divided by two, rising
                                           edges aligned with clk
``rst_n``         in    1      clk         core reset, active low, synchronous
``lite_rst_n``    in    1      lite_clk    register reset, active low, synchronous
``in_tdata``      in    128    clk         ingress data, four FP32 elements a beat
``in_tuser``      in    8      clk         order and batch end, read on a first beat
``in_tlast``      in    1      clk         last beat of a matrix
``in_tvalid``     in    1      clk         ingress beat valid
``in_tready``     out   1      clk         ingress beat accepted
``out_tdata``     out   128    clk         result data
``out_tuser``     out   8      clk         beat kind and order
``out_tlast``     out   1      clk         status beat, the last of a result
``out_tvalid``    out   1      clk         egress beat valid
``out_tready``    in    1      clk         egress beat taken
``cfg_awaddr``    in    12     lite_clk    write address, in bytes
``cfg_awvalid``   in    1      lite_clk    write address valid
``cfg_awready``   out   1      lite_clk    write address accepted
``cfg_wdata``     in    32     lite_clk    write data
``cfg_wstrb``     in    4      lite_clk    write byte strobes
``cfg_wvalid``    in    1      lite_clk    write data valid
``cfg_wready``    out   1      lite_clk    write data accepted
``cfg_bresp``     out   2      lite_clk    write response, OKAY or SLVERR
``cfg_bvalid``    out   1      lite_clk    write response valid
``cfg_bready``    in    1      lite_clk    write response taken
``cfg_araddr``    in    12     lite_clk    read address, in bytes
``cfg_arvalid``   in    1      lite_clk    read address valid
``cfg_arready``   out   1      lite_clk    read address accepted
``cfg_rdata``     out   32     lite_clk    read data
``cfg_rresp``     out   2      lite_clk    read response, OKAY or SLVERR
``cfg_rvalid``    out   1      lite_clk    read response valid
``cfg_rready``    in    1      lite_clk    read response taken
``scan_en``       in    1      static      shift enable, low in functional use, also the
                                           test enable of every clock gate
``scan_in``       in    8      shift mode  chain inputs, bits 6 to 0 on clk, bit 7 on
                                           lite_clk
``scan_out``      out   8      shift mode  chain outputs, assigned as ``scan_in``, tied
                                           low until the chains are stitched
================  ====  =====  ==========  =================================================

3  Stream Formats
=================

3.1  Ingress
------------

A matrix of order n is sent as n rows in row-major order, ceil(n/4) beats a
row, with ``in_tlast`` on its last beat. Element j of a row is in beat
floor(j/4) of that row, at ``in_tdata[32e+31:32e]`` with e = j mod 4. The
element positions j ≥ n of a row's last beat are ignored and stored as +0.
The first beat of a matrix carries the TUSER fields below, and ``in_tuser`` is
ignored on every other beat.

=========  =====================================================
Bits       Field
=========  =====================================================
[5:0]      order n
[6]        last matrix of a batch, which closes its bank
[7]        reserved, ignored
=========  =====================================================

Every matrix gives exactly one result. The inputs below set the malformed flag,
and the matrix is otherwise factored as usual. The expected length is
n ceil(n/4) beats for the order as taken.

+----------------------------+------------------------------------------------------+
| Input                      | Handling                                             |
+============================+======================================================+
| Order 0 to 3               | taken as 4                                           |
+----------------------------+------------------------------------------------------+
| Order 33 to 63             | taken as 32                                          |
+----------------------------+------------------------------------------------------+
| ``in_tlast`` before the    | the rest of the matrix is filled with zeros, with    |
| expected last beat         | ``in_tready`` low while the zeros are written        |
+----------------------------+------------------------------------------------------+
| No ``in_tlast`` on the     | the matrix ends at its expected last beat, and later |
| expected last beat         | beats are accepted and dropped up to and including   |
|                            | the beat with ``in_tlast``                           |
+----------------------------+------------------------------------------------------+

Matrices are numbered in the order of their first beats, from 0 after
``rst_n``, modulo 2^16.

The ingress takes beats into a skid buffer of three entries, and
``in_tready`` follows the rules below. Between matrices means from the cycle
after a matrix's last beat is taken (or after reset) until the next first beat
is taken.

+----------------------------------+----------------------------------------------------------+
| Period                           | ``in_tready``                                            |
+==================================+==========================================================+
| Reset                            | low, as stated in Section 6                              |
+----------------------------------+----------------------------------------------------------+
| Between matrices                 | high only when the ingress can take a first beat at once |
|                                  | and a bank can be had: the skid buffer is empty, no zero |
|                                  | fill or drop is in progress, and either the open bank    |
|                                  | stays open, or an enabled lane has a free bank and every |
|                                  | lane's rank includes the work last given to it           |
+----------------------------------+----------------------------------------------------------+
| Within a matrix                  | high, apart from the two cases below                     |
+----------------------------------+----------------------------------------------------------+
| Zero fill after an early         | low from the cycle after ``in_tlast`` until the fill     |
| ``in_tlast``                     | ends, and then as between matrices                       |
+----------------------------------+----------------------------------------------------------+
| A matrix whose first beat finds  | the first beat and at most two more are taken, not       |
| the open bank of another order,  | always in consecutive cycles, and then ``in_tready`` is  |
| arrives as the open bank closes  | low while the ingress waits for a free bank or for the   |
| on the idle timeout, or whose    | ranks to settle, four cycles when a bank is free         |
| bank opens after a lane_enable   |                                                          |
| write that leaves no enabled     |                                                          |
| lane with a free bank            |                                                          |
+----------------------------------+----------------------------------------------------------+

The consequences between matrices are these. ``in_tready`` is low for at least
the cycle after each matrix's last beat, and longer while the skid buffer
still holds beats of that matrix. After a matrix that closes its bank, because
the bank is full or ``in_tuser[6]`` is set, it is low for at least eight
cycles, while the close goes out and the ranks settle. When the idle timeout
closes the open bank, it is low for the next five cycles. While no enabled
lane has a free bank, it stays low until a bank is freed. Beats after a
missing ``in_tlast`` are taken and dropped at one a cycle. For ``in_tready``,
the period between matrices then starts after the beat with ``in_tlast``, and
``in_tready`` is low for at least the cycle after it. The matrix itself ends
at its expected last beat. Its bank's close, and the eight cycles after a
matrix that closes its bank, count from there, with the dropped beats taken
within them. Its result can leave before the dropped beats end, while the idle
count waits for the drop to end (Section 5).


3.2  Egress
-----------

Each result is one packet of the beats below, in this order, with
``out_tuser[7:2]`` equal to n on every beat and ``out_tlast`` on the status
beat only.

=============  ==============  ==============  ===============================================
Beats          Count           out_tuser[1:0]  Content
=============  ==============  ==============  ===============================================
Data           n ceil(n/4)     0               logical rows 0 to n−1 in the ingress row
                                               format, positions j ≥ n zero
Permutation    ceil(n/16)      1               byte i equal to perm[i] for i < n, zero beyond
Status         1               2               status word, with ``out_tlast`` high
=============  ==============  ==============  ===============================================

The value 3 of ``out_tuser[1:0]`` is not used. Row i holds L below the diagonal
(its unit diagonal is implied) and U on and above it. Permutation byte i lies
in beat floor(i/16) at bits [8m+7:8m] with m = i mod 16. The status beat holds
the fields below in ``out_tdata``, and every other bit is zero.

=========  =============================================================
Bits       Field
=========  =============================================================
[15:0]     sequence number
[21:16]    order n as taken
[24]       zero pivot
[25]       NaN pivot
[26]       reciprocal underflow
[27]       malformed
[37:32]    first flagged step, 63 when none of bits 24 to 26 is set
[42:40]    lane that factored the matrix
[43]       bank in that lane
[46:44]    slot in the bank
=========  =============================================================

The pivot flags and the first flagged step are defined with the algorithm in
the Duiker-LU Specification, Section 4, and the malformed flag by Section 3.1.
The banks of a lane are used alternately from bank 0 after ``rst_n``, and the
matrices of a bank take slots 0, 1, 2 and onwards in arrival order.

While ``out_tvalid`` is low, ``out_tuser`` and ``out_tlast`` keep the values of
the last beat shown, and they are 0 from the first cycle after ``rst_n`` ends
until the first beat. ``out_tdata`` is not defined while ``out_tvalid`` is low.

4  Order and Latency
====================

Results leave in arrival order, whatever lanes factor them. The rules below
determine the timing.

* The factor time of a bank depends only on its order and slot capacity, which
  is S(n) of the Duiker-LU Specification, Section 5, or min(S(n), slot_limit)
  when CONTROL.slot_limit is nonzero. The element values, the flags and the
  number of filled slots do not change it.
* A matrix that finds no open bank opens one in the lane that Section 4.1
  gives, and the lane is reported in the status beat.
* A matrix joins the open bank when it has the bank's order and the bank has a
  free slot. A bank closes at the conditions of the Duiker-LU Specification,
  Section 6.1, and at the idle timeout of Section 5 below.
* A result can also wait for a free bank, for the banks queued before it in
  its lane, for the results ahead of it in arrival order and for
  ``out_tready``. A bank loses up to 4 cycles for each cycle that its lane
  waits at the shared reciprocal (Section 5.1).
* For a lone matrix with ``in_tuser[6]`` set, sent to an idle block, the
  latency from its last ingress beat to its status beat depends on n, the
  slot capacity and LANES, as the Duiker-LU Integration Notes, Section 9
  give. The lane changes it by a few cycles at most, because a lane's
  distance along the ingress bus and along the egress bus add up to
  LANES + 1 register stages. Without ``in_tuser[6]`` the bank first waits for
  the idle timeout.

The sustained throughput bounds are those of the Duiker-LU Specification,
Section 6.5. The measured latency by order is part of the hand-off and is
listed in the Duiker-LU Integration Notes, Section 9.

4.1  Lane Choice
----------------

A matrix that arrives with no bank open opens a bank in one of the enabled
lanes that have a free bank. A bank is free from the end of its drain until a
bank opens in it, so a lane can have a free bank while its other bank is
factoring or draining. The drain ends when the bank's last result beat enters
the lane's drain queue. With ``out_tready`` low, the beats of lane l fill that
queue (four beats), the egress taps of lane l and of each lane after it (two
each) and the egress (three), 2 (LANES − l) + 7 beats in all and 9 on the
last lane, so a bank whose results have no more beats is freed without
waiting for the sink. A bank opens at the edge at which the ingress takes the
matrix's first beat from its skid buffer, the event that MATRICES_IN counts.

A lane holds work while a bank in it is closed and waiting to be factored or
is being factored. Banks that are done or draining are not work, so a lane
whose only results wait for the egress, or for ``out_tready``, holds none and
is treated as idle although its STATUS busy bit is set. The lane that takes
the bank is given below for each mix of the lanes that can take it.

===================================  ===============================================
Enabled lanes with a free bank       Lane that takes the bank
===================================  ===============================================
None holds work                      the lowest-numbered of them
Some hold work, some hold none       the lowest-numbered of those that hold none,
                                     whatever the numbers of the working lanes
All hold work                        free, one of them
===================================  ===============================================

A lane holds work from the close of a bank in it, because no bank opens until
every lane's rank includes the close (Section 3.1). When that bank's
factoring ends and the lane has no other work, the lane still counts as
working for a bank that opens at or before the fifth clk edge after the edge
at which it marks the bank done (Section 5), and as idle for a bank that
opens at the sixth edge or later.

The block ranks each lane by its own estimate of the factoring cycles left,
which counts F(n, S(n)) and a few cycles more for each bank whatever its slot
capacity, and takes the lowest rank with ties to the lowest lane. The
estimate does not follow the exact factor time, so the choice among working
lanes is free as seen at the ports. The estimate also runs out early when a
lane waits at the shared reciprocal. For a bank whose lane waited w cycles
there, the choice between that lane and the lanes that hold no work is free
in the last 4w cycles before the bank is done.

5  Registers
============

The registers are 32 bits wide at byte offsets on the AXI4-Lite port, in the
lite_clk domain. Their reset values are given at LANES = 3, the block's lane
count. The four-lane derivative ``duiker_lu_l4`` has the same registers, with
PARAMS 0x01020404 and CONTROL 0x00000F00 after reset.

=======  ==============  ======  ==========  ==================================================
Offset   Name            Access  Reset       Fields
=======  ==============  ======  ==========  ==================================================
0x000    ID              RO      0x444C5531  block identifier
0x004    PARAMS          RO      0x01020403  [7:0] LANES, [15:8] FMA latency (4),
                                             [23:16] banks per lane (2), [31:24] revision (1)
0x008    CONTROL         RW      0x00000700  [3:0] slot_limit, [12:8] lane_enable
0x00C    IDLE_TIMEOUT    RW      0x00000040  [15:0] idle cycles of clk, 0 disables
0x010    STATUS          RO      0x00000000  [4:0] lane busy, [8] ingress busy,
                                             [9] egress busy
0x020    MATRICES_IN     RO      0x00000000  matrices accepted since ``rst_n``
0x024    RESULTS_OUT     RO      0x00000000  results whose status beat has left
0x028    MALFORMED       RO      0x00000000  matrices with the malformed flag
0x02C    FLAGGED         RO      0x00000000  results with bit 24, 25 or 26 of the
                                             status beat set
0x030    TIMEOUT_CLOSES  RO      0x00000000  banks closed by the idle timeout
0x034    FACTOR_CYCLES   RO      0x00000000  lane-cycles with a bank in the factoring state
0x038    RECIP_WAITS     RO      0x00000000  lane-cycles of waiting at the shared reciprocal
=======  ==============  ======  ==========  ==================================================

The fields act as follows.

* slot_limit 0 lets a bank hold S(n) matrices, and a value L from 1 to 15
  limits it to min(S(n), L).
* Bit 8 + l of lane_enable enables lane l, and an all-zero mask enables every
  lane. Its reset value has ones for the lanes that exist, 0x7 at three
  lanes and 0xF at four. A lane that is disabled while it holds work finishes and drains it,
  and only new banks avoid it. slot_limit and lane_enable are sampled when a
  bank opens.
* IDLE_TIMEOUT is compared with an idle count of clk cycles that runs while
  a bank is open and no matrix is in progress. The count does not run while
  beats after a missing ``in_tlast`` are dropped. It is cleared at each
  matrix start, and it runs from the clk edge after a matrix's load ends (the
  edge at which the ingress takes its last or expected last beat from the
  skid buffer) or after its zero fill ends, or, after dropped beats, from the
  edge at which the beat with ``in_tlast`` is dropped. The bank closes once
  the count is at or above the register: with IDLE_TIMEOUT = T, at the
  (T + 2)th clk edge after the count starts to run, which is the (T + 4)th
  after the handshake of a matrix's last beat when no earlier beat waits in
  the skid buffer. The
  register is read in every cycle, so a new value acts on the open bank at
  once.
* Each busy bit is high while its unit holds work. A lane is busy while any of
  its banks is not empty. A bank being loaded counts as empty until it
  closes, and the ingress bit covers it. The ingress is busy while a matrix
  is arriving, a bank is open or an operation is on its way to a lane. The
  egress is busy while a bank waits in its drain order or a beat is in its
  output path. The bits are registered one clk cycle behind their units, and
  all read 0 when the block is idle.
* The counters are 32 bits and wrap. They count in the core and are cleared
  by ``rst_n`` only. Each is held as two 16-bit halves, and the upper half
  steps at the same edge as the lower half wraps, so a read never sees a torn
  value. A counter reads its event two clk cycles late: an event in the cycle
  before clk edge E is counted at edge E + 1, and a read whose data load at
  or before that edge returns the count before the event. The events are
  listed below, and the counters are exact whenever the block has been idle
  for two cycles.

The counter events are the following, with their edge E.

==================  ==============================================================
Counter             Event
==================  ==============================================================
MATRICES_IN         the ingress takes a matrix's first beat from its skid buffer,
                    which joins or opens its bank: E is the clk edge after the
                    beat's handshake at the pins, or later where the ingress
                    waits for a bank (Section 3.1)
RESULTS_OUT         the handshake of a status beat at the east pins
MALFORMED           the ingress finishes loading a matrix with the malformed
                    flag: E is the clk edge after its load or zero fill ends
                    (IDLE_TIMEOUT above), whatever beats are dropped after it.
                    After a load, that is the second edge after the handshake
                    of its last or expected last beat when no earlier beat
                    waits in the skid buffer
FLAGGED             the handshake of a status beat with bit 24, 25 or 26 set
TIMEOUT_CLOSES      the idle timeout closes a bank
FACTOR_CYCLES       a clk cycle, which adds the number of lanes that have a bank in
                    the factoring state in that cycle
RECIP_WAITS         a clk cycle, which adds the number of lanes whose reciprocal
                    request is pending and not taken in that cycle
==================  ==============================================================

The revision field of PARAMS is 1 from release 1.2, which adds FACTOR_CYCLES
and RECIP_WAITS, and was 0 before. From release 1.4 the derivative's field is
programmable in metal. Each of its eight bits comes from one cell of a pair of
tie cells, one high and one low, that stand beside the register read
multiplexer (``u_csr.u_revision.g_bit[B].u_high`` and ``.u_low`` for bit B).
The field still reads 1, and a metal-only change that sets another value
moves each changed bit's wire to the other cell of its pair, so that PARAMS
names the metal revision of the die. A bank is in the factoring state from the
edge at which its lane starts to factor it, the cycle before its first search
read request, until the edge at which the lane marks it done. That edge comes 14
cycles after the bank's last word slot at the FMA ends, when its last write-back
is complete. Each lane factors one bank at a time, so FACTOR_CYCLES adds 0 to
LANES in a cycle. The number of cycles that one bank
spends in the factoring state is its factor time, which Section 5.1 gives as a
function of the order and the slot capacity.

The shared reciprocal takes one pending request in every cycle in which any is
pending, in round-robin order from the lane after the last one taken. A request
therefore waits only while another lane's request is taken, and RECIP_WAITS
adds 0 to LANES − 1 in a cycle. A lane that factors alone never waits.

The access rules are these. The register is selected by address bits 11 to 2,
and bits 1 and 0 are ignored. Reserved bits, and lane_enable bits of lanes that
do not exist, read 0 and ignore writes. A write changes only the bytes whose
``cfg_wstrb`` bit is set. The responses are listed below.

==================================  ========  ===============================
Access                              Response  Effect
==================================  ========  ===============================
Read of a register                  OKAY      register value
Read of an unmapped address         SLVERR    data 0
Write to an RW register             OKAY      strobed bytes written
Write to an RO register             SLVERR    none
Write to an unmapped address        SLVERR    none
==================================  ========  ===============================

``cfg_awready`` is high while the address holding register is empty, and
``cfg_wready`` while the data holding register is empty, so AW and W are
accepted in either order or together. A write commits at the first lite_clk
edge at which both are held and no write response is pending. ``cfg_bvalid``
rises after that edge and stays high until ``cfg_bready`` takes the response. A
second write can be accepted on AW and W meanwhile, and it commits only after
the first response has been taken. ``cfg_arready`` is low from an AR handshake
until its read response has been taken, so one read is handled at a time.
``cfg_rdata`` and ``cfg_rvalid`` are registered one lite_clk cycle after the AR
handshake and hold until ``cfg_rready`` takes them. ``cfg_bready`` and
``cfg_rready`` drive the load enables of the response registers directly.
While ``cfg_bvalid`` is low, ``cfg_bresp`` keeps the last write response, and
while ``cfg_rvalid`` is low, ``cfg_rdata`` and ``cfg_rresp`` keep the last read
response. All three are 0 from the first cycle after ``lite_rst_n`` ends until
their channel's first response.

A read returns the value held just before the edge that loads ``cfg_rdata``.
A written value leaves the register block at its commit edge and passes one
register at the ingress. A bank that opens from the second clk edge after the
commit edge takes the new slot_limit, and one that opens from the third takes
the new lane_enable, because the lane choice passes one more register. The
idle count is compared with a new IDLE_TIMEOUT from the second clk edge after
the commit edge, and a close that this causes happens at the third, or at the
edge that the IDLE_TIMEOUT rule above gives for the new value if that is
later.

FACTOR_CYCLES and RECIP_WAITS are read as the other counters are. Two reads in
a row return counts taken at their own data load edges, so while lanes factor
the second read is larger by the lane-cycles between those edges. A read in
the first lite_clk cycle after ``lite_rst_n`` ends returns the counts as they
stand, since the counters belong to the core. After ``rst_n`` both read 0 until
a lane factors again, as Section 6 gives for every counter.

5.1  Factor Time
----------------

A bank runs the full schedule of its order n and slot capacity S whatever it
holds (Duiker-LU Specification, Section 6.2), so its factor time F(n, S) is
fixed. A lone matrix of order n sent with ``in_tuser[6]`` set to an idle block
adds exactly F(n, S) to FACTOR_CYCLES and 0 to RECIP_WAITS, where S is S(n)
when slot_limit is 0 and min(S(n), slot_limit) otherwise.

F(n, S) follows from the sequencer's schedule, which the Duiker-LU
Specification, Section 6.7 derives. Cycle 0 is the first factoring cycle, and
slot-step j = 0 to S (n − 1) − 1 is step k = floor(j / S) of slot j mod S, with
W(k) = ceil(n/4) − floor(k/4) words in each of its n − 1 − k rows. The pivot of
step 0 of slot s is known at pd(s) = (s + 1) n + 4, and that of step k + 1 at
pd(j + S) = E(j) − 4 W(k) + a(k) + 7, with a(k) = 4 (floor((k + 1)/4) −
floor(k/4)) + ((k + 1) mod 4). Its reciprocal is requested at
q(j) = max(pd(j) + 2, q(j − 1) + 1, r(j − 2) + 2), returns at r(j) = q(j) + 10
and is usable from u(j) = r(j) + 1. The first row of slot-step j issues at R(j)
and its last word slot ends at E(j), as below.

::

    R(0)     = max(n + 22, S n + 10)
    E(j)     = R(j) + 4 (n − 1 − k) W(k)
    R(j + 1) = E(j)                              if S ≥ 2 and u(j + 1) ≤ E(j) − 4 W(k) − 5
             = grid(max(e(j), u(j + 1))) + 5     otherwise, e(j) = E(j) − 1 for S ≥ 2
                                                 and E(j) + 7 for S = 1
    F(n, S)  = E(S (n − 1) − 1) + 14

Here grid(y) is y for y ≥ E(j) + 11, and otherwise the least E(j) − 1 + 4i at or
above y. The factor time of a full bank (slot_limit 0) is listed below by order.

=====  =====  ==========  =====  =====  ==========  =====  =====  ==========
Order  S(n)   F(n, S(n))  Order  S(n)   F(n, S(n))  Order  S(n)   F(n, S(n))
=====  =====  ==========  =====  =====  ==========  =====  =====  ==========
4      8      248         14     4      4,940       24     1      5,380
5      8      704         15     4      5,556       25     1      6,899
6      8      1,000       16     4      6,184       26     1      7,357
7      8      1,328       17     1      2,499       27     1      7,820
8      8      1,688       18     1      2,749       28     1      8,288
9      7      2,831       19     1      3,004       29     1      10,343
10     6      2,944       20     1      3,264       30     1      10,929
11     5      2,911       21     1      4,327       31     1      11,520
12     5      3,376       22     1      4,673       32     1      12,116
13     4      4,336       23     1      5,024
=====  =====  ==========  =====  =====  ==========  =====  =====  ==========

When banks on several lanes factor at once, their reciprocal requests can meet.
The Duiker-LU Specification, Section 6.7 derives the bounds below, and a
testbench can check them at the counters.

* A bank of order n and capacity S makes R = S (n − 1) reciprocal requests, one
  for each slot-step, including those of empty slots.
* Each bank factors in at least F(n, S) and at most F(n, S) + 4 w cycles, where
  w is the number of cycles its lane waited at the reciprocal while the bank
  factored. FACTOR_CYCLES grows by the sum of the banks' factor times.
* With banks A and B factoring on two lanes at once, each lane waits at most
  min(R_A, R_B) cycles, so RECIP_WAITS grows by at most 2 min(R_A, R_B).
  FACTOR_CYCLES grows by at least F_A + F_B and at most F_A + F_B + 4 times the
  growth of RECIP_WAITS.
* With k lanes factoring at once, each lane waits at most (k − 1) R cycles
  for its own bank's R requests, and at most the other banks' requests
  together: 2 R at three lanes, and 3 R on the four lanes of
  ``duiker_lu_l4``.

For two 32x32 banks on lanes 0 and 1, RECIP_WAITS therefore grows by at most
62, and FACTOR_CYCLES by 24,232 to 24,232 + 4 times the growth of RECIP_WAITS,
which is at most 24,480.

6  Resets
=========

Each reset is sampled by its own clock, and each acts alone. Let E0 be the first
edge of that clock that samples the reset low, and E1 the first edge that
samples it high again. One cycle of reset is enough. The ports of the domain
behave as below.

=================================  ============================================================
Time                               Behaviour at the ports of the domain
=================================  ============================================================
Transfer completing at E0          accepted as normal, then dropped with everything in flight
After E0 until E1                  every ready and valid output is low
Cycle after E1                     ready outputs are high wherever the port can accept, so a
                                   transfer completes at the edge after E1
=================================  ============================================================

The first cycle after a reset ends is the cycle between E1 and the next edge,
and every port of the domain accepts a transfer in it.

``rst_n`` returns the ingress, lanes, reciprocal, egress and counters to idle,
and drops every matrix and result in flight. A result partly sent on the
egress stops without its status beat. Banks return to empty, SRAM contents are
not cleared, sequence numbers restart at 0 and the banks of each lane are used
from bank 0 again. The first beat accepted after the reset is taken as the
first beat of a new matrix, so a sender cut off within a matrix must start it
again. The AXI4-Lite port keeps answering throughout, and the configuration
keeps its values, so a bank opened in the first cycle after the reset uses the
configuration as written. The counters are cleared at the clk edge after E0,
so a read whose data is loaded at or before that edge returns the old count
and a later one returns 0 until counting resumes. STATUS reads idle from that
edge until new work arrives.

``lite_rst_n`` returns the AXI4-Lite port and the configuration registers to
their reset values, and drops a read or write in progress together with its
response. The core keeps running. The reset values leave the register block at
the lite_clk edge after E0 and then act as a written value does (Section 5).
IDLE_TIMEOUT returns to 64 on the open bank, and slot_limit and lane_enable
return to their reset values for the banks that open after that. The counters
and STATUS belong to the core and are not cleared.

7  Meeting Requests
===================

Where requests meet on one address or resource, the outcome is as below, or the
order is free as stated.

+--------------------------------+----------------------------------------------------------+
| Case                           | Outcome                                                  |
+================================+==========================================================+
| A register written and read at | the read whose data loads at the write's commit edge     |
| one edge                       | returns the old value, and a read loaded later the new   |
|                                | one                                                      |
+--------------------------------+----------------------------------------------------------+
| AW and W in either order       | each is held until the other arrives, and the write      |
|                                | commits when both are held                               |
+--------------------------------+----------------------------------------------------------+
| Two writes back to back        | the second commits after the first response is taken     |
+--------------------------------+----------------------------------------------------------+
| A counter event and a read     | the read returns the count before the event when its     |
| within two clk cycles          | data load at or before the edge that counts the event    |
|                                | (Section 5), and the new count after it                  |
+--------------------------------+----------------------------------------------------------+
| A configuration write and a    | a bank that opens at the commit edge or the clk edge     |
| bank opening close to its      | after it keeps the old slot_limit and lane_enable, one   |
| commit edge                    | that opens at the second clk edge takes the new          |
|                                | slot_limit with the old lane_enable, and one that opens  |
|                                | later takes both new values (Section 5)                  |
+--------------------------------+----------------------------------------------------------+
| IDLE_TIMEOUT written while a   | the value acts on that bank as Section 5 states, a count |
| bank is open                   | already at or above it closes the bank at once, and 0    |
|                                | keeps the bank open until another close condition        |
+--------------------------------+----------------------------------------------------------+
| The idle count reaching the    | the order is free, and the matrix joins the bank or      |
| timeout at a matrix's first    | opens a new one, with TIMEOUT_CLOSES counting one close  |
| beat                           | or none                                                  |
+--------------------------------+----------------------------------------------------------+
| A bank being drained and       | cannot happen, because a bank is freed to the ingress    |
| loaded                         | only after its drain ends, and the ingress loads another |
|                                | bank or waits with ``in_tready`` low                     |
+--------------------------------+----------------------------------------------------------+
| A first beat with no free bank | the matrix waits in the ingress with ``in_tready`` low   |
|                                | (Section 3.1) until a bank is freed                      |
+--------------------------------+----------------------------------------------------------+
| A first beat as a bank closes  | no bank opens until every lane's rank includes the       |
|                                | closed bank, and the matrix then goes to the lane chosen |
|                                | by the rule of Section 4.1                               |
+--------------------------------+----------------------------------------------------------+
| A first beat with several      | the lane given by Section 4.1, which is free only among  |
| enabled lanes that have a free | lanes that all hold work, or against a lane that has     |
| bank                           | waited at the reciprocal, near the end of its bank       |
+--------------------------------+----------------------------------------------------------+
| The reciprocal requested by    | served one a cycle in round-robin order, each lane       |
| several lanes at once          | receiving its responses in its own request order, so the |
|                                | values and the result order do not change and only the   |
|                                | timing can move, within the bounds of Section 5.1        |
+--------------------------------+----------------------------------------------------------+
| Egress backpressure during a   | no beat is lost or repeated, and the lanes hold their    |
| drain                          | beats                                                    |
+--------------------------------+----------------------------------------------------------+
| The bank at the head of the    | the lane holds the grant until the bank is done, and     |
| drain order still factoring    | later banks wait behind it                               |
+--------------------------------+----------------------------------------------------------+
| ``rst_n`` during an AXI4-Lite  | the transfer completes, and counters read as in Section  |
| transfer                       | 6                                                        |
+--------------------------------+----------------------------------------------------------+
| ``lite_rst_n`` during a stream | the stream is not affected, and the configuration        |
| transfer                       | returns to reset as in Section 6                         |
+--------------------------------+----------------------------------------------------------+
