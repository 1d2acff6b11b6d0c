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
registers sit on an AXI4-Lite port at the north edge. The outline is estimated
at 270 by 135 um and is expected to grow to about 287 by 143 um once the second
pivot-row buffer and the scan flip-flops are counted (Duiker-LU Specification,
Section 9.1). The outline is fixed at RTL freeze from the synthesized netlist,
which has not been done yet, so every size in these notes is an estimate until
then.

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
block balances its two trees against each other. The top level must deliver
the two pins with their edges aligned and its own trees balanced as well,
because any offset between the pins is taken from the 33 ps setup and 8 ps hold
uncertainty with which the block is signed off.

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

``make handoff`` builds the views from the final routed database and writes
them to ``build/handoff/``, which lies outside the checkout. None is committed.
The views are listed below.

==============  ===========================================================
View            Content
==============  ===========================================================
GDS             merged layout of the block
LEF             abstract with pins, obstructions and M9 supply pins
Liberty         timing views at the slow and fast corners
Netlist         final netlist, with its Vt census
SPEF            parasitics at maximum and minimum RC
SDC             constraints of the ``func`` and ``shift`` modes
Latency table   latency by matrix order, from the bench
==============  ===========================================================

The latency table gives, for each order from 4 to 32, the cycles from the last
ingress beat of a lone matrix, sent with ``in_tuser[6]`` set to an idle block,
to its status beat. The sustained limits are 13,000 cycles a lane for one
32x32 and 2,000 for eight 8x8.

7  Throughput
=============

Matrices of one order should be sent together. A change of order closes the
open bank, and a bank always runs the schedule of its full slot capacity, so a
lone 16x16 costs its lane about 6,400 cycles, where four of them in a full bank
cost about 1,600 each. Where the order changes often, CONTROL.slot_limit = 1
gives each matrix a schedule of one slot, about 1,780 cycles for a 16x16 and
350 for an 8x8. These are estimates made as in the Duiker-LU Specification,
Section 6.5.

8  Figures and Runs
===================

Every figure handed over comes from a run named in ``runs/``, whose table lists
each run and whose records give its reports. The figures known so far are the
estimates below, and the measured column is filled as the runs are made.

===========================  ===============================  =============
Figure                       Estimate                         Measured
===========================  ===============================  =============
Outline                      270 x 135 um, up to 287 x 143    not yet run
Standard cells               52,200 before scan               not yet run
Lane cycles, one 32x32       11,989 (limit 13,000)            not yet run
Lane cycles, eight 8x8       1,689 to 1,909 (limit 2,000)     not yet run
SLVT share                   20% or less (limit 32%)          not yet run
RVT share                    30% or more                      not yet run
Static drop per rail         within 2%                        not yet run
Leakage at TT, 25 C          none yet                         not yet run
===========================  ===============================  =============
