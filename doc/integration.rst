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

The outline was fixed at RTL freeze from the synthesized netlist (Duiker-LU
Specification, Section 9.1). Run R05 gives the figures below.

==================  ===================================================
Item                Value
==================  ===================================================
Die                 293.328 x 148.770 um
Core                289.008 x 144.450 um, 2.16 um inside the die edge
Utilization         52.8% at the floorplan, 55.7% after routing
Cells               83,659 from synthesis, 18,972 of them registers, and
                    93,904 after routing without fill, tap and decap cells
SRAMs               6 ``fakeram_256x128``, 16.72 x 84 um each
==================  ===================================================

2  Clocks
=========

The block has two clock pins, both on the north edge. The clocks are listed
below.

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
block balances its two trees against each other.

The rising edges of ``clk`` and ``lite_clk`` must reach the pins within 30 ps
of each other, in either order, at every corner. The block's crossing paths
are signed off with that skew added to their uncertainty (63 ps setup, 38 ps
hold). These paths lie inside the macro, so the top level can neither see
them in the Liberty view nor repair them, and a larger skew corrupts register
writes and reads. The divider's output and the lite_clk tree must therefore be
balanced against the clk tree to the pins, and the skew between the pins
checked in the top level's own timing.

The port budgets count from the mean clock arrival at the block's port
registers, and the Liberty view carries that arrival as the clock latency of
each pin. In shift mode both clocks run at 5.0 ns (200 MHz) from the tester,
and ``scan_en`` must be held low in functional use. The eight scan chains are
listed in the Duiker-LU Interface, Section 2.

3  Resets
=========

``rst_n`` resets the clk domain and ``lite_rst_n`` the lite_clk domain. Both
are active low and synchronous to their own clocks, and must be driven from a
register of that clock. Each acts alone. The block's behaviour at and after
each reset edge is specified in the Duiker-LU Interface, Section 6.

A reset drops the transfers in flight on its ports, so the neighbours should be
reset together with the domain they talk to. The gather unit must restart a
matrix that ``rst_n`` cut off, the refinement unit must discard a result that
ends without its status beat, and the AXI4-Lite master gets no response to a
transfer that ``lite_rst_n`` dropped. The configuration survives ``rst_n``, and
the counters survive ``lite_rst_n``.

4  Pins and Neighbours
======================

The pins are placed by edge as below. The side edges carry their streams above
the macro row, which fills the south part of the block.

======  ====================================================  =====
Edge    Pins                                                  Count
======  ====================================================  =====
West    ``in_*``, facing the gather unit                      139
East    ``out_*``, facing the refinement unit                 139
North   ``cfg_*``, ``clk``, ``lite_clk``, ``rst_n``,          127
        ``lite_rst_n``, ``scan_*``
South   none                                                  0
======  ====================================================  =====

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
the block's SDC. Signals route on M1 to M7 over the block, so the top level
cannot route across it.

5  Power
========

M8 and M9 carry only power inside the block, and the block's supply pins are
its M9 straps. The top level connects its bumps to them and must keep signals
off M8 and M9 over the block.

The block's static drop is held within 2% of the supply on each rail, 14 mV at
0.7 V, counted from feed points on its M9 straps to every cell. The feed points
model the accelerator's bumps at 50 um on each rail, each bump as points along
the M9 straps under its 16 um pad. The drop in the accelerator's bumps,
redistribution and package adds to the block's 2%, so the top level budgets
its own share on top of it, and the block's figure holds only where the bumps
lie over the block at that pitch. Each SRAM is counted at 3 mW spread over its
footprint, since the macros carry no power data, so the power figures rest on
that model.

6  Hand-off Views
=================

``make views`` builds the views from the final routed database and writes
them to ``build/views/``, which lies outside the checkout. None is committed.
The files are listed below.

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
                               final database
=============================  ====================================================

The limits of the Vt mix are given in the Duiker-LU Specification, Section 12.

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
Section 4, with the insertion delay taken at whichever end of its range is less
favourable. Its report is written to ``build/read_views/read_views.rpt``. It
fails on a pin or arc that is missing, a pin on the wrong edge or layer, an SDC
command that cannot be read, or a budget that the view leaves no room for.

The latency table below gives, for each order from 4 to 32, the cycles of clk
from the last ingress beat of a lone matrix, sent with ``in_tuser[6]`` set to
an idle block, to its status beat, with the slot capacity S(n) of its bank.
Bench run ``+test=orders`` measured it at LANES = 3 at commit 6e2244c, sending
each order twice, and the second latency equalled the first for every order.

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

A bank runs the full schedule of its capacity however many matrices it holds,
so a lone matrix of an order with several slots takes as long as a full bank.
The sustained limits are 13,000 cycles a lane for one 32x32 and 2,000 for
eight 8x8.

7  Throughput
=============

The sustained throughput of the three lanes, measured by bench run
``+test=workload`` at commit 6e2244c, is listed below. Each figure is the
largest spacing the bench saw in a stream of one order, so the mean is no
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
matrix a schedule of one slot, about 1,780 cycles for a 16x16 and 350 for an
8x8. These two figures are estimates made as in the Duiker-LU Specification,
Section 6.5. A stream that repeats orders 32, 16, 8 and 4 takes 7,359 cycles a
group (bench run ``+test=mixed``).


8  Figures and Runs
===================

Every figure handed over comes from a run named in ``runs/``, whose table lists
each run and whose records give its reports, or from a named bench run
(Duiker-LU Specification, Section 6.6). The figures known so far are listed
below.

=========================  ==========================  =======================  ==========================
Figure                     Target                      Measured                 Run
=========================  ==========================  =======================  ==========================
Die                        2:1 at 53%                  293.3 x 148.8 um         R05
Cells                      about 52,000 (estimate)     83,659                   R05 synthesis
Lane cycles, one 32x32     13,000                      12,117                   ``+test=workload``
Lane cycles, eight 8x8     2,000                       1,689                    ``+test=workload``
Mixed orders, a group      8,600 at three lanes        7,359                    ``+test=mixed``
SLVT share                 at most 32%                 3.4%                     R05, routed
RVT share                  at least 30%                90.4%                    R05, routed
Static drop per rail       within 2%                   VDD 0.94%, VSS 1.06%     R05, sign-off
Setup and hold slack       met                         +39.7 ps, +9.4 ps        R05, sign-off
Leakage at TT, 25 C        reported                    48.3 uW                  R05, routed
=========================  ==========================  =======================  ==========================

Run R05 ended in SIGNOFF PASS, and the project's own checks pass on it
(its record stands in ``runs/``).
