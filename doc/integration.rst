..
   ----------------------------------------------------------------------------
   integration.rst  Duiker-LU notes for the accelerator top level
   ----------------------------------------------------------------------------

===========================
Duiker-LU Integration Notes
===========================

1  Block
========

Duiker-LU is a flat hard macro in ASAP7 that factors batches of small dense
FP32 systems at 900 MHz, and the accelerator carries 96 of them. Each engine
takes matrices from the gather unit at its west edge and passes L, U, the
permutation and a status word to the refinement unit at its east edge. Its
registers sit on an AXI4-Lite port at the north edge. It has three lanes and
six 256x128 SRAMs, which stand in one row along the south edge.

These notes describe release 1.2, which is release 1.1 with two counters
added by a functional ECO on its final database (Duiker-LU Specification,
Section 15). Its figures come from run R09, which signs off both databases,
and those of release 1.1 from run R08 (their records stand in ``runs/``).
The outline was fixed at the RTL freeze of release 1.1 (Duiker-LU
Specification, Section 9.1) and is a fixed setting of the floorplan, so it
does not move with the netlist.

==================  ===================================================
Item                Value
==================  ===================================================
Die                 281.988 x 143.100 um (40,352 um²)
Core                277.668 x 138.780 um, 2.16 um inside the die edge
Utilization         52.93% at the floorplan, 55.8% after routing
Cells               73,169 after the ECO without fill, tap and decap cells
                    (72,661 in release 1.1), and 19,041 registers;
                    65,012 from the synthesis of release 1.1
Clock gates         234: 3 lane gates, 6 SRAM gates and 225 register-group
                    gates
SRAMs               6 ``fakeram_256x128``, 16.72 x 84 um each, with a
                    2.16 um keep-out
==================  ===================================================

1.1  Changes From Release 1.1 to 1.2
------------------------------------

Release 1.2 keeps the LEF of release 1.1: the same size, pins, pin order,
layers and supply straps, so the top level places and routes it as before.
The sign-off command's frozen check holds the ECO's ports, pins, pin order,
outline and every start cell to the final layout of release 1.1. For the top
level the changes are listed below.

- PARAMS reads 0x01020403, with the revision 1 in bits 31 to 24, and two
  read-only counters answer at 0x034 (FACTOR_CYCLES) and 0x038
  (RECIP_WAITS), where release 1.1 answered SLVERR (Duiker-LU Interface,
  Section 5). A driver tells the releases apart by the revision field.
- The views are those of the ECO database. Four clock gates and 69
  flip-flops were added, chain 2 is 69 flip-flops longer (Section 6), and
  the timing, power and leakage figures of Sections 2, 5 and 8 change as
  given there.
- Function, latency and throughput are those of release 1.1. The bench
  figures are equal (Section 10), and every register outside the counters
  and the read register is proved equal to release 1.1's.

1.2  Changes From Release 1.0 to 1.1
------------------------------------

Release 1.1 has the function, ports, pin order, pin edges and layers of
release 1.0, and its RTL is proved register by register equal to release
1.0's. For the top level the changes are listed below.

- The die is 281.988 x 143.100 um, against 293.328 x 148.770 um, so the LEF's
  SIZE, the obstructions and the GDS outline change. The top level's
  placement of the 96 engines must use the new size.
- The pins keep their edges, layers and order. The west and east stream pins
  still start 88.32 um above the die's base, above the SRAM row, and the north
  pins follow the narrower die, so every pin position in the LEF moves. Nets
  to the neighbours must be routed again to the new positions.
- The M9 supply straps follow the smaller die (11 ``VDD`` and 11 ``VSS`` straps, against 11 and 12), and the bump feed
  points of the IR-drop analysis with them (18 ``VDD`` and 15 ``VSS`` bumps at the 50 um pitch, against 18 and 18).
- The clock insertion delay rises, because register groups now sit below
  their own gates. At SS the clk view spans 363 to 453 ps against 303 to
  362 ps, and the ingress registers' mean is 409.6 ps against 342.8 ps. The
  top level must balance its tree to the new latency (Section 2). The port
  timing of the views and the power change as listed in Sections 4 and 5. The 30 ps limit between the two
  clock pins and the port budgets are unchanged.

The LEF abstract blocks every routing layer over the whole die, M1 to M7 for
signals and M8 and M9 for the supply, so the top level routes no wire and
places no cell over the block. No keep-out outside the die is needed.

2  Clocks
=========

The block has two clock pins, both on the north edge on M5. The clocks are
listed below.

============  ========  ===============================================
Pin           Period    Source
============  ========  ===============================================
``clk``       1.111 ns  core clock, 900 MHz at SS, 0.63 V, 100 C
``lite_clk``  2.222 ns  clk divided by two, from the same source
============  ========  ===============================================

``lite_clk`` must be divided from the source of ``clk`` with its rising edges
on every other rising edge of clk. The block times the two as related clocks
and has no synchronizer between them, so every path between the domains is a
single-cycle path of 1.111 ns, with hold checked at the common edges. The
block balances its two trees against each other. In run R08 the clk tree
reached the crossing registers 17.4 ps after the lite_clk tree at SS and
12.6 ps after it at FF. The counters of release 1.2 join those registers, and
on the ECO database the figures are 22.1 ps and 15.6 ps, within the 25 ps
bound of the clock report.

The rising edges of ``clk`` and ``lite_clk`` must reach the pins within 30 ps
of each other, in either order, at every corner. The block's crossing paths
are signed off with that skew added to their uncertainty (63 ps setup, 38 ps
hold). These paths lie inside the macro, so the top level can neither see
them in the Liberty view nor repair them, and a larger skew corrupts register
writes and reads. The divider's output and the lite_clk tree must therefore be
balanced against the clk tree to the pins, and the skew between the pins
checked in the top level's own timing.

The insertion delay from each pin to the block's registers is listed below,
as the clock report of run R08 measured it on the extracted layout, at the
mean of the port registers. The Liberty views carry the block's clock tree as
the latency of each clock pin, and the top level balances its own tree with
it. The range in the views runs from the earliest register to the latest,
with the 5% derate of the constraints.

================  ============================  ============================
Clock             Port registers, mean, SS/FF   Liberty view, SS / TT / FF
================  ============================  ============================
``clk``           409.6 / 219.2 ps (ingress)    363 to 453 / 258 to 318 /
                                                198 to 243 ps
``lite_clk``      388.8 / 204.2 ps (AXI4-Lite)  358 to 372 / 251 to 260 /
                                                189 to 196 ps
================  ============================  ============================

3  Resets
=========

``rst_n`` resets the clk domain and ``lite_rst_n`` the lite_clk domain. Both
are active low and synchronous to their own clocks, and must be driven from a
register of that clock. Each acts alone, and one cycle of its clock is enough.
The block's behaviour at and after each reset edge is specified in the
Duiker-LU Interface, Section 6.

At power-up both clocks must run and both resets be held low until each has
been sampled low by at least one edge of its own clock, in either order. The
four-state reset check starts every register and memory unknown, holds both
resets low for eight cycles of lite_clk and finds no control output unknown
after them. The SRAM contents are not cleared by either reset.

A reset drops the transfers in flight on its ports, so the neighbours should be
reset together with the domain they talk to. The gather unit must restart a
matrix that ``rst_n`` cut off, the refinement unit must discard a result that
ends without its status beat, and the AXI4-Lite master gets no response to a
transfer that ``lite_rst_n`` dropped. The configuration survives ``rst_n``, and
the counters survive ``lite_rst_n``.

4  Pins and Neighbours
======================

The pins are placed by edge as below, 405 signal pins in all. The side edges
carry their streams above the macro row, which fills the south part of the
block. The supply pins are the M9 straps of the grid.

======  ====================================================  =====  =====
Edge    Pins                                                  Layer  Count
======  ====================================================  =====  =====
West    ``in_*``, facing the gather unit                      M4     139
East    ``out_*``, facing the refinement unit                 M4     139
North   ``cfg_*``, ``clk``, ``lite_clk``, ``rst_n``,          M5     127
        ``lite_rst_n``, ``scan_*``
South   none                                                  \-     0
Top     ``VDD`` (11 straps) and ``VSS`` (11 straps)           M9     \-
======  ====================================================  =====  =====

Every output comes from a register at the block edge, and every input but a
ready goes straight into one. The external delays that the block is signed off
with are listed below, with the driver and load it assumes, and the top level
must stay within them.

================  ========  ============  ============  =====================  ======
Ports             Clock     Input delay   Output delay  Driver                 Load
================  ========  ============  ============  =====================  ======
``in_*``          clk       0 to 500 ps   0 to 445 ps   ``BUFx4_ASAP7_75t_R``  5 fF
``out_*``         clk       0 to 500 ps   0 to 445 ps   ``BUFx4_ASAP7_75t_R``  5 fF
``cfg_*``         lite_clk  0 to 1.22 ns  0 to 1.22 ns  ``BUFx4_ASAP7_75t_R``  10 fF
================  ========  ============  ============  =====================  ======

``out_tready``, ``cfg_rready`` and ``cfg_bready`` are not registered inside the
block, because they load the output stage directly, and their 500 ps and
1.22 ns input delays are part of that path. The reset and scan pins have no
budget in the block's targets, and the top level should agree their timing with
the block's SDC.

An input may change at the clock pin's edge, since the minimum input delay is
0 ps. Read back from the views (``make read-views``), the smallest hold margin
left at a port at that delay is 11.9 ps at FF (``scan_out[3]``, 30.5 ps at
``out_tready`` at SS), and the smallest setup margin against the budgets above
is 116.5 ps at SS (``in_tvalid``).

5  Power
========

M8 and M9 carry only power inside the block, and the block's supply pins are
its M9 straps. The top level connects its bumps to them and must keep signals
off M8 and M9 over the block.

The power of the bench's workload run is 44.9 mW at TT on the ECO database
(run R09, against 44.8 mW in release 1.1 and 56.3 mW in release 1.0), with the
activity of that run's gate-level simulation without cell delays, so glitch
power is left out. Each SRAM is counted at 3 mW spread over its footprint,
since the macros carry no power data, so the power figures rest on that model.

The block's static drop is held within 2% of the supply on each rail, 14 mV at
0.7 V, counted from feed points on its M9 straps to every cell. The feed points
model the accelerator's bumps at a pitch of 50 um on each rail, each bump as
points along the M9 straps under its 16 um pad, in three rows of six ``VDD``
bumps and three rows of five ``VSS`` bumps. In run R09, as in run R08, the
worst drop is 0.91% on VDD (6.39 mV) and 1.51% on VSS (10.6 mV). The drop in the accelerator's bumps, redistribution and package
adds to the block's share, so the top level budgets its own share on top of
it, and the block's figure holds only where the bumps lie over the block at
that pitch.

6  Scan
=======

Every flip-flop is a scan flip-flop on one of eight chains, stitched by
location after placement. ``scan_en`` high selects shift. In shift mode both
clocks run at 5.0 ns (200 MHz) from the tester, and ``scan_en`` must be held
low in functional use. It is also the test enable of every clock gate, so the
gated clocks run during shift. The chains are listed below, with the number of
inverting stages each holds, since the kit's scan flip-flop has an inverted
output (Duiker-LU Interface, Section 2).

=====  ================  ==========  ======  ==========  ================
Chain  Ports             Clock       Length  Inversions  scan_out in shift
=====  ================  ==========  ======  ==========  ================
0      ``scan_in[0]``,   clk         2,695   2,699       inverted
       ``scan_out[0]``
1      bit 1             clk         2,695   2,699       inverted
2      bit 2             clk         2,764   2,770       inverted
3      bit 3             clk         2,695   2,705       inverted
4      bit 4             clk         2,695   2,699       inverted
5      bit 5             clk         2,695   2,705       inverted
6      bit 6             clk         2,695   2,705       inverted
7      bit 7             lite_clk    107     111         inverted
=====  ================  ==========  ======  ==========  ================

Chain 2 holds the 69 flip-flops that the ECO of release 1.2 added, in a run
after ``g_lane[1].u_lane.record_malformed[9]``. The scan shift simulation of
run R09 shifted a known pattern through every chain of the routed netlist of
the ECO and read it back. With ``scan_en`` high every clock gate passes the
clock, and 875 of the 881 gate cells (the 234 gates and the copies that the
clock tree made of them) lie on the clock paths of the chains. The other six are the SRAM gates, which clock no flip-flop. It uses cell models without
delays, so it shows connection and polarity only. The shift timing is that of
the sign-off command's ``shift`` mode. No ATPG patterns are delivered.

7  Hand-off Views
=================

``make eco-views`` builds the views of release 1.2 from the ECO's final
database and writes them to ``build/eco/views/``, and ``make views`` those
of release 1.1 to ``build/views/``. Both lie outside the checkout, and none is
committed. The files are listed below.

=============================  ====================================================
File                           Content
=============================  ====================================================
``duiker_lu.gds``              merged layout of the block
``duiker_lu.lef``              abstract with pins, obstructions and M9 supply pins
``duiker_lu_SS.lib``           timing view at the slow corner
``duiker_lu_TT.lib``           timing view at the typical corner
``duiker_lu_FF.lib``           timing view at the fast corner
``duiker_lu.v``                final netlist, without fill, decap and tap cells
``duiker_lu.spef``             parasitics of the final extraction, one set of RC
                               rules for every corner
``duiker_lu.sdc``              constraints of the ``func`` mode as the final stage
                               writes them
``duiker_lu_shift.sdc``        constraints of the ``shift`` mode, read into the
                               final database in the same way
``duiker_lu_vt_census.txt``    Vt census of the netlist, with the rule it counts by
``duiker_lu_leakage.txt``      standard-cell leakage at TT, 25 C, after the clock
                               tree (the first timing-clean database) and of the
                               final database, and in the ECO's views of the final
                               databases of release 1.1 and of the ECO
=============================  ====================================================

Both SDC files count the port budgets from reference registers inside the
block (``-reference_pin``), and their driving cells name the kit's SS library.
A top level that reads them with the block as a Liberty cell applies the port
delays at the clock pin instead, and takes the driving cell from the library of
its own corner. The Liberty views carry the block's insertion delay as the clock
tree paths of ``clk`` and ``lite_clk``, from the earliest register to the
latest.

``make read-views`` reads the views in this way, in one timing session for each
corner and mode. It lists every pin with its layer and edge, the clock pins,
and the setup, hold and output delays of each port against the budgets of
Section 4 of these notes, with the insertion delay taken at whichever end of
its range is less favourable. Its report is written to ``build/read_views/read_views.rpt``. It
fails on a pin or arc that is missing, a pin on the wrong edge or layer, a
clock pin not marked as a clock in the LEF, an SDC command that cannot be
read, or a budget that the view leaves no room for. On the views of run R08
it found nothing. It does not read the LEF's obstructions, antenna data, pin
spacing or pin capacitance, nor the GDS, the netlist or the SPEF, and it
checks no power or area figure.

8  Vt Census and Leakage
========================

The census of the final netlist counts every standard cell but fill, tap and
decap cells, by the threshold of its master. The leakage is that of the
standard cells at TT, 25 C, without the SRAMs. Both are written beside the
netlist by ``make views`` and ``make eco-views``, and the figures of runs R08
and R09 are listed below.

=================================  =======  =====  =====  =================
Database                           RVT      LVT    SLVT   Leakage at TT
=================================  =======  =====  =====  =================
First timing-clean, clock tree     86.3%    10.0%  3.7%   43.8 uW
Final, routed, release 1.1         87.7%    9.0%   3.3%   40.16 uW
Final, ECO of release 1.2          87.7%    9.0%   3.3%   40.30 uW
=================================  =======  =====  =====  =================

The limits are SLVT at most 32% and RVT at least 30% (Duiker-LU Specification,
Section 12), and release 1.1 holds no more than the 3,378 SLVT cells of
release 1.0 (2,432 routed, and 2,436 after the ECO, whose repair added four).
SLVT cells give 55% of the leakage. Release 1.0
had 50.6 uW routed, and the fall is mostly repair's Vt choices, not the
multiplexers that the gates removed (Duiker-LU Design Review, R11-3).

9  Latency
==========

The latency table below gives, for each order from 4 to 32, the cycles of clk
from the last ingress beat of a lone matrix, sent with ``in_tuser[6]`` set to
an idle block, to its status beat, with the slot capacity S(n) of its bank.
Bench run ``+test=orders`` measured it at LANES = 3 at commit 418cdfb, whose
RTL is the frozen RTL of release 1.1 (``make tables``), sending each order
twice, and the second latency equalled the first for every order. Every
figure equals that of release 1.0 (commit ba19ab0).

=======  ==========  ================
Order n  Slots S(n)  Latency (cycles)
=======  ==========  ================
4        8           270
5        8           732
6        8           1,030
7        8           1,360
8        8           1,722
9        7           2,876
10       6           2,992
11       5           2,962
12       5           3,430
13       4           4,406
14       4           5,014
15       4           5,634
16       4           6,266
17       1           2,603
18       1           2,858
19       1           3,118
20       1           3,383
21       1           4,472
22       1           4,824
23       1           5,181
24       1           5,543
25       1           7,093
26       1           7,558
27       1           8,028
28       1           8,503
29       1           10,594
30       1           11,188
31       1           11,787
32       1           12,391
=======  ==========  ================

Every figure equals F(n, S(n)) + n ceil(n/4) + ceil(n/16) + 17: the factor
time of the Duiker-LU Interface, Section 5.1, the result beats and 16 cycles.
At slot capacity S and LANES lanes the latency is
F(n, S) + n ceil(n/4) + ceil(n/16) + 17 + (LANES − 3) cycles, so every figure
of ``duiker_lu_l4`` is one cycle more (bench run ``+test=orders`` of
``make l4-port-checks`` at commit d34bc49).

A bank runs the full schedule of its capacity however many matrices it holds,
so a lone matrix of an order with several slots takes as long as a full bank.
The sustained limits are 13,000 cycles a lane for one 32x32 and 2,000 for
eight 8x8.

10  Throughput
==============

The sustained throughput of the three lanes, measured by bench run
``+test=workload`` at commit 418cdfb (``make tables``), is listed below. The
figures equal those of release 1.0. Each
figure is the largest spacing the bench saw in a stream of one order, so the mean is no
slower.

==========================  ======================  ==========================
Stream                      Measured                Per matrix
==========================  ======================  ==========================
32x32 matrices              3 in 12,117 cycles      4,039 cycles, 4.49 us
8x8 matrices, full batches  24 in 1,689 cycles      70 cycles, 0.08 us
==========================  ======================  ==========================

Matrices of one order should be sent together. A change of order closes the
open bank, and a bank always runs the schedule of its full slot capacity, so a
lone 16x16 takes 6,266 cycles from its last beat to its status beat (bench run
``+test=orders``), where four of them in a full bank take the same time
together. Where the order changes often, CONTROL.slot_limit = 1 gives each
matrix a schedule of one slot: a factor time F(16, 1) of 1,812 cycles for a
16x16 and F(8, 1) of 367 for an 8x8 (``make factor-table`` at commit
9331fbc), and by the rule of Section 9 a latency of 1,894 and 401 cycles at
three lanes. A stream that repeats orders 32, 16, 8 and 4 takes 7,359 cycles
a group (bench run ``+test=mixed``).


11  Known Limits
================

The limits of releases 1.2 and 1.3 are listed below. None is a sign-off item.

- The SRAM has a typical timing view only. Paths through it are timed at
  every corner with that view and twice the derate of the cells (10%), so
  their slack is an estimate, and its power is the 3 mW model of Section 5.
- The scan shift simulation uses cell models without delays and shows the
  chains' connection and polarity only.
- At the ports the testbench can check only an upper bound on RECIP_WAITS,
  and 0 for a lone matrix, so a count that is too low fails only the
  reciprocal's unit bench. The bound of four lost cycles for each wait rests
  on the sweeps of ``make factor-table``, not on a proof.
- Four mutants of the RTL survive the sign-off mutant check of both
  configurations, whose bars pass (93.3% and 90.0%). The unit benches show
  two of them (``make mutant-checks``), and a proof on the drain alone shows
  that the third changes no output (``make mutant-proofs``). The start value
  of the cadence phase has no check, and its proof ends undecided.
- The proofs against releases 1.0 and 1.1 hold ``scan_en`` at 0 and read
  each gate as an enable, so they cover functional mode. The proof against
  release 1.1 leaves out the counters and the read register, which rest on
  the testbench.
- The routed-database stage of the ECO added five hold buffers outside the
  new cones, on four SRAM write-data paths and one scan path whose hold its
  extraction read below the 8 ps margin.
- Both SDC files count the port budgets from reference registers inside the
  block and name the kit's SS library for their driving cells. A top level
  that reads them with the block as a Liberty cell applies the port delays at
  the clock pins and takes the driving cell from its own corner's library,
  as ``make read-views`` does.
- The Liberty views carry no derate. The top level applies its own.
- The unit benches read some internal signal names. They run at three lanes
  on the block and at four on the derivative.
- The derivative's bench takes about 51 s for its 12 runs against the 40 s
  of its budget, which makes gate-level simulation and mutants slower. Its
  lanes 1 and 2 get fewer exact lone-matrix checks than in release 1.2, and
  lane 3 is checked alone at 15 of the 29 orders. No bench checks which lane
  gets a bank while a busy lane and an idle lane are both enabled.
- The derivative's mutant check passes both bars (86.7% and 90.0% in the
  release run). Of its survivors, the NaN compare of lane 3's pivot is
  caught by a check added after the release commit. The enable of lane 3's
  bank B clock gate held on, a rank compare of the dealer held true and the
  reset term of a dealer gate's enable held off changed no output that the
  RTL was read for, but none of them is proved, so they stay survivors. The
  first adds SRAM clock edges without access, and with the kit's own SRAM
  model, which drives its read data unknown after such an edge, it was not
  analysed.
- The derivative's reciprocal sits where the placer put it, over lanes 1 and
  2 in the north strip, and no region holds it at the centre line.

12  Figures and Runs
====================

Every figure handed over comes from a run named in ``runs/``, whose table lists
each run and whose records give its reports, or from a named bench run
(Duiker-LU Specification, Section 6.6). The main figures are listed below.

=========================  ==========================  ===========================  ==========================
Figure                     Target                      Measured                     Run
=========================  ==========================  ===========================  ==========================
Die                        2:1 at 53%, frozen          282.0 x 143.1 um             R08, R09
Cells                      about 52,000 (estimate)     65,238, 73,169 routed        R09
Lane cycles, one 32x32     13,000                      12,117                       ``+test=workload``
Lane cycles, eight 8x8     2,000                       1,689                        ``+test=workload``
Mixed orders, a group      8,600 at three lanes        7,359                        ``+test=mixed``
SLVT share                 at most 32%, 3,378 cells    3.3%, 2,436 cells            R09, routed
RVT share                  at least 30%                87.7%                        R09, routed
Static drop per rail       within 2%                   VDD 0.91%, VSS 1.51%         R09, sign-off
Setup and hold slack       met                         +39.0 ps, +4.1 ps            R09, sign-off
Workload power             reported                    44.9 mW                      R09, sign-off
Leakage at TT, 25 C        reported                    40.30 uW                     R09, routed
Hold buffers               reported                    2,059                        R09, routed
Clock gates                groups of 8 bits or more    234                          R09
=========================  ==========================  ===========================  ==========================

Run R09 signs off the block of release 1.1 and the ECO of release 1.2, and
the project's own checks of both run with it (its record stands in
``runs/``).

13  Four-Lane Derivative
========================

``duiker_lu_l4`` is the design of release 1.2 at four lanes with eight
SRAMs, in an outline of its own (Duiker-LU Specification, Section 16). Its
function, ports, pin names, pin order and edges, clocks, resets, port
budgets and register map are those of the block, so the top level connects
it as it does ``duiker_lu``, and both can sit in one chip under their own
names. A driver tells them apart by PARAMS (0x01020404 against 0x01020403)
and by CONTROL after reset (0x00000F00 against 0x00000700). The figures
below are those of release 1.3's release run R12, which rebuilt the closure
database of run R11 with equal figures.

The derivative against the block is listed below.

================================  =========================  =========================
Item                              ``duiker_lu_l4`` (R12)     ``duiker_lu`` 1.2 (R09)
================================  =========================  =========================
Die                               322.488 x 163.350 um       281.988 x 143.100 um
                                  (52,678 um²)               (40,352 um²)
Core                              318.168 x 159.030 um       277.668 x 138.780 um
Utilization, floorplan / routed   52.89% / 55.7%             52.93% / 55.9%
Cells, synthesized / routed       83,606 / 93,820            65,238 / 73,169
Registers (scan flip-flops)       24,630                     19,041
SRAMs                             8 ``fakeram_256x128``      6
Lanes                             4                          3
Signal pins                       405 (139 west, 139 east,   405, same edges
                                  127 north)
Scan chains                       7 x 3,498 to 3,504 on      7 x 2,695 (one 2,764)
                                  clk, 108 on lite_clk       and 107
Workload power                    56.75 mW                   44.9 mW
Static drop, VDD / VSS            1.09% / 1.16%              0.91% / 1.51%
Leakage at TT, 25 C, routed       50.27 uW                   40.30 uW
Setup at SS, hold at FF           +38.8 ps, +5.2 ps          +39.0 ps, +4.1 ps
================================  =========================  =========================

Throughput grows with the lane count while the factor time of a matrix, in
lane cycles, stays the same, as the bench figures below show. Its latency is
one cycle longer (Section 9).

========================  ==========  ==========  ==========
Figure                    Bound       Derivative  Block
========================  ==========  ==========  ==========
One 32x32 on a lane       13,000      12,117      12,117
Eight 8x8 on a lane       2,000       1,689       1,689
A mixed group of 32, 16,  6,500 at 4  6,322       7,359
8 and 4                   lanes
========================  ==========  ==========  ==========

The mixed group of the derivative takes 14% fewer cycles, and the sustained
rate of each matrix size grows by 4/3, for 31% more die area.

The clock insertion delay read back from the views is 365.6 to 457.1 ps for
``clk`` and 367.4 to 380.2 ps for ``lite_clk`` at SS (200.3 to 247.1 ps and
192.3 to 198.9 ps at FF). At the crossing registers the clk tree arrives
16.5 ps after the lite_clk tree at SS and 15.4 ps at FF. The smallest margins
against the port budgets in the views are 103.2 ps of setup at SS
(``out_tready``) and 17.8 ps of hold at FF (``cfg_araddr[11]``). The LEF
carries 13 ``VDD`` and 13 ``VSS`` straps on M9, and the grid and bump feed
points follow Section 5 over the new outline.

The spare-cell base of release 1.4, which is not released yet (run R13),
keeps this die, core and pins, and carries 47 spare modules
for metal-only changes, 27 over the north strip and five in each lane column,
each of 24 cells and a tie (1,175 cells, 140.5 um²). Two modules near the
AXI4-Lite registers take ``lite_clk`` and the rest ``clk``, and their
flip-flops sit on the scan chains of their clock. PARAMS[31:24] comes from
eight pairs of tie cells beside the register read multiplexer, one tie of
each pair connected. The spare report (``make l4-spares``, Duiker-LU
Specification, Section 14) lists the modules with their cells and places,
checks that every spare is still unused and that the ties give the expected
revision, and gives the largest distance from any site to a spare of each
type. A metal-only change runs it with ``L4_REVISION`` set to its new value.

14  Metal-Only Changes
======================

The layout of ``duiker_lu_l4`` from release 1.4 on carries 47 spare modules,
27 in the north strip and five in each lane column, and a revision field of
eight tie pairs, so that a fix found after tape-out can be made in the metal
layers alone. Each module ``spare_NN`` holds a tie cell ``spare_NN_tie`` on
net ``spare_NN_low``, logic gates ``spare_NN_KIND_K``, two scan flip-flops
``spare_NN_flop_0`` and ``spare_NN_flop_1`` and one clock gate
``spare_NN_icg_0``. Every spare input is on the module's tie, the gate's test
enable is ``scan_en``, and both flip-flops are clocked by the module's gate
and stay on their scan chains. Two modules beside the AXI4-Lite registers
are clocked by ``lite_clk`` and the others by ``clk``. The record
``build/l4/layout/spares.txt`` lists every module with its region, clock,
place and cells.

A metal-only change is made by the stage ``flow/metal_eco.tcl`` on the final
database of the base, with the edits in a change file of its own. The stage
changes connections and wires only. The objects of the base are held as
listed below.

=============================  ===============================================
Object                         In a metal-only change
=============================  ===============================================
Cells, fill, decap and taps    kept: same master, place and orientation
Pins and outline               kept
Pin connections                moved between nets, new nets made as needed
Wires and vias, M2 to M7       touched nets routed again by the router
``dont_touch`` flags           cleared on each cell and net that an edit
                               touches, and set back after the edits
=============================  ===============================================

14.1  Steps
-----------

The stage runs the steps below in this order, and stops at the first that
fails.

1. The base's final database is read with its extracted parasitics, and the
   worst setup and hold slack of each mode and corner are recorded.
2. Incremental global routing is opened, and the change file makes its
   edits. Each edit clears ``dont_touch`` on the cell whose pin it moves and
   on the nets that the pin leaves and joins, because the database refuses
   to reconnect a kept object (Duiker-LU Design Review, R14-3).
3. The flags are set back, and every touched net must have one driver where
   it has loads, with no input of a touched cell left open.
4. Every touched net loses its wires, incremental global routing is closed,
   and the router routes M2 to M7.
5. The router's report, the wiring check and the antenna check must be
   clean, and every instance must stand as in the base. A metal-only change
   can add no antenna diode, so an antenna fault must be met by another
   route or another spare.
6. The database, DEF, netlist and SDC are written as the final stage writes
   them and the parasitics are extracted. Setup at SS must be met and hold
   at FF must keep 8 ps, in both modes.

The change file calls the edit steps below, with the base's instance and pin
names.

================================  =======================================================
Step                              Effect
================================  =======================================================
``attach_pin INSTANCE PIN NET``   moves the pin onto the net, which is made if it does
                                  not exist
``detach_pin INSTANCE PIN``       takes the pin off its net
``move_loads FROM PIN TO PIN``    moves every load of the first pin's net to the net of
                                  the second pin
``net_of INSTANCE PIN``           gives the name of the net on the pin
================================  =======================================================

A revision bit is changed by ``move_loads`` from the tie that gives its
value to the other tie of its pair, for example from
``u_csr.u_revision.g_bit[0].u_high`` pin ``H`` to ``.u_low`` pin ``L``. A
spare gate goes into a net by moving its inputs off the tie, giving its
output a new net and moving the cut loads onto that net.

14.2  Starting a Spare Flip-Flop
--------------------------------

A spare flip-flop is started in one of two ways. Its module's clock gate
takes the fix's load enable on ``ENA``, or the flip-flop's clock pin moves
to the net on the gate's ``CLK`` input, so that it is clocked in every
cycle. Its ``D`` takes the fix's data, and its scan input and output stay
on the chain.

The enable is never tied high. A clock gate whose enable is held at 1
passes no rising edge in the flow's timing, so the new register would stay
untimed until sign-off, when no hold buffer can be added any more
(Duiker-LU Design Review, R14-1). A started flip-flop must meet hold at FF
in the stage's own report before sign-off is run. The spare gates hang on
the ungated tree, so a spare flip-flop is clocked later than a register on
the same ungated leaf, by the delay of its gate, and hold of data from such
a register is the case to watch. Where hold falls short, the other way of
starting it, or a spare buffer or inverter pair of the module as delay,
must be used.

14.3  Make Targets
------------------

The targets below run the stage on the derivative's final layout, in a
build folder of their own. ``METAL_CHANGES`` names the change file
(``l4/metal_trial.tcl`` by default) and ``METAL_DIR`` the folder
(``build/l4_metal``). A base built elsewhere is named by ``METAL_BASE`` and
read as it stands.

===========================  =======================================================
Target                       Result
===========================  =======================================================
``make l4-metal``            final database, DEF, netlist, SDC and SPEF of the change,
                             with ``reports/metal_changes.rpt`` and
                             ``reports/metal_paths.rpt``
``make l4-metal-views``      GDS, LEF, Liberty views and SDC files in ``views/``
``make l4-metal-signoff``    sign-off of the checks that a metal-only change can
                             move, with ``signoff/duiker_lu_l4_metal.toml``
===========================  =======================================================
