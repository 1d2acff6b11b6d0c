..
   ----------------------------------------------------------------------------
   r10_l4_first_pass.rst  First full pass of the four-lane derivative
   ----------------------------------------------------------------------------

===================================================================
R10 First full pass of the four-lane derivative, commit 3eff788
===================================================================

This is the first full pass of ``duiker_lu_l4``, release 1.2's design at
LANES = 4 with eight SRAMs (Duiker-LU Specification, Section 16). It ran the
block's flow with the derivative's settings from synthesis to GDS and views,
and the sign-off command on the result in both modes. The derivative's RTL
freeze is declared here (below).

Synthesis
=========

The derivative synthesizes to 83,614 instances, 83,606 cells and the eight
SRAMs, with 24,630 registers, against the specification's estimate of 52,000 cells at four lanes and the 65,238 cells
of release 1.2 at three. The cell area is 24,737 um² with the eight SRAMs.
Synthesis reads the slowest path at -139.9 ps with ideal clocks and wires by
fan-out (release 1.2: -271.8 ps).

Outline
=======

The floorplan stage reads 15,525 um² of standard cells at scan size and
11,236 um² of SRAMs, and derives a core of 589 rows by 1,473 lane steps of
four sites: 318.168 x 159.030 um, die 322.488 x 163.350 um (52,678 um²),
against the plan's estimate of 323 x 164 um and the locked ceiling of
56,000 um². The starting utilization is 52.89%. Each lane column is
41.782 um wide between the SRAM keep-outs.

Placement and the reciprocal
============================

Global placement holds the four lanes to their slices (18,332, 18,726,
18,595 and 18,936 cells) under a north band of 10.80 um for 9,017 shared
cells. Scan stitching makes seven chains of 3,498 to 3,504 flip-flops on clk
and one of 108 on lite_clk. After detailed placement and repair the worst
setup slack is +65.1 ps with ideal clocks, scan flip-flops, clock gates,
OCV and uncertainty, and the utilization 54%. The placer puts the
reciprocal's registers over lanes 1 and 2 of the north strip, and both legs
of the round trip to lanes 0 and 3 close by a wide margin (``make
l4-recip-paths``, worst path of each leg at SS).

===========  ==============  ===============  ===============
Lane, leg    Placed (ideal)  Routed, R10      Routed, R11
===========  ==============  ===============  ===============
0, request   +561.2 ps       +529.4 ps        +523.6 ps
0, return    +271.3 ps       +310.8 ps        +306.4 ps
3, request   +603.6 ps       +556.7 ps        +580.8 ps
3, return    +359.1 ps       +341.4 ps        +409.7 ps
===========  ==============  ===============  ===============

The request leg's worst path runs from the lane's ``rcp_req_valid`` to the
reciprocal's queue count, and the return leg's from ``response_value`` to the
lane's FIFO of answers. Neither leg needs a register stage.

Clock tree and routing
======================

The tree builder made 721 copies of the 304 gates, with at most 15.7 ps of
skew below a register-group gate. Setup repair after the tree found no setup
miss, padded hold by itself with 364 and then 2,893 buffers, stopped at its
buffer cap with 1,121 ends still missing hold, and the hold repair after it
added 1,041 more. Global routing then read +5.7 ps of setup at SS and +4.2 ps
of hold at FF, and the routed-database stage ended at +19.9 ps and +8.0 ps
with 378 more hold buffers.

Sign-off
========

``signoff run signoff/duiker_lu_l4.toml -j 4`` ran on this database while
the derivative's bench patch was still being written, so the bench did not
build and every check that needs it stopped: bench, coverage, gate-level
simulation, power, IR drop and mutants. The design check failed on the
missing four-lane cases folder. Timing passed in both modes at every corner,
with flat extraction: setup +35.9 ps at SS and hold +4.0 ps at FF in func
mode, setup +3.92 ns in shift mode. Lock, size, placement, structure, grid,
equivalence, crossings, macros, LVS, the RTL proof, electrical, parasitics,
slack, corners and routing passed. The run was stopped during the DRC deck
to free memory for the next database, so drc and the checks after it did
not run on this one.

The project's own checks found two misses on the final layout.

- Floorplan check: 56.0% utilization after routing, over the 53% target and
  its 3 points of growth. The layout held 4,971 hold buffers, against 2,059
  on the three-lane block, 2,302 of them on paths through gates ahead of
  SRAM pins and registers.
- Clock report: the clk registers of the clock crossing spread over 30.2 ps
  at SS against the tree's 30 ps. The busy register of lane 2 was clocked
  20.8 ps ahead of their mean, alone on a leaf that its bank gate had left.

The other figures of this database are given below.

=====================================  ==========================================
Figure                                 R10
=====================================  ==========================================
Cells routed, without fill and taps    95,673
Hold buffers                           4,971
Lane column density, routed            45%, 45%, 45%, 47%
Vt shares                              RVT 86.4%, LVT 9.1%, SLVT 4.4% (4,257)
Leakage at TT, 25 C                    66.81 uW after the tree, 64.61 uW final
Crossing balance, clk minus lite_clk   17.6 ps at SS
=====================================  ==========================================

The layout's timing is clean at sign-off, and the database is the
derivative's first timing-clean one. Its 4,257 SLVT cells set the project's
SLVT bar for the derivative (Duiker-LU Design Review, R13-3).

RTL freeze
==========

The derivative's RTL is frozen from this run: the RTL of release 1.2 with
the top renamed and LANES = 4, as ``l4/derive.py`` writes it. Its outline,
derived above from the first synthesis, is the frozen die, and the
derivative's configuration holds it as its own goal (``die_area_um2`` at most
52,679). A later change to the derivative's RTL needs a reason from a
report, a review or a failing test.

Not run or not met
==================

- The bench-dependent checks and the design check did not run on this
  database, and DRC was stopped. Run R11 runs them on the closure database.
- Utilization and the crossing spread missed the project's own bounds, and
  run R11 mends both at their cause.
