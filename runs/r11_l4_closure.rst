..
   ----------------------------------------------------------------------------
   r11_l4_closure.rst  Closure of the four-lane derivative
   ----------------------------------------------------------------------------

=======================================================
R11 Closure of the four-lane derivative, commit bee96dd
=======================================================

This is the closure run of ``duiker_lu_l4``. Against the first full pass
(run R10) it changes two things in the derivative's clock tree stage and
one in its routed-database stage, each for a miss that R10's reports
showed, and it leaves the RTL, the outline and every other setting as they
were. ``signoff run signoff/duiker_lu_l4.toml -j 4 --record`` on the final
database ended in SIGNOFF PASS, and every check of the project's own passed.
Release 1.3 has no release run yet.

Changes
=======

- Hold ahead of setup repair after the tree (``hold_repair_first``). In R10
  setup repair found no setup miss and padded hold by itself with 3,257
  buffers, stopped at its buffer cap with 1,121 ends still missing, and the
  hold repair after it added 1,041. Repairing hold first took 2,094 buffers
  and then 19. The final layout holds 2,996 hold buffers against 4,971, and
  the routed utilization falls from 56.0% to 55.7%.
- A buffer ahead of the clock pin of a crossing register that the
  placement's estimate puts more than 8 ps ahead of the crossing's mean
  (``crossing_lead``). It took the busy register of lane 2, 11.1 ps ahead by
  the estimate and 20.8 ps once extracted in R10, and the spread of the clk
  crossing registers fell from 30.3 ps to 25.8 ps at SS.
- The routed-database stage aims hold repair at 9 ps, since the incremental
  route took a repair to 8.10 ps down to 7.98 ps, under the stage's 8 ps
  floor (``eco_hold_margin``, ``eco_hold_floor``). It ended at +8.9 ps.

An intermediate database with the first change alone ended at +40.5 ps of
setup and +8.1 ps of hold in the flow. Its sign-off run passed every check
that it reached, bench, coverage, power, IR drop, the RTL proof, timing,
clocks and routing among them, and was stopped during the DRC deck once
this database was ready.

Flow
====

The layout ran every stage in about 15 minutes at eight threads, and a
second build from the same inputs gave a byte-identical final DEF. The
flow's own slacks were +15.5 ps of setup at SS and +4.2 ps of hold at FF
after global routing, and +20.1 ps and +8.9 ps after the routed-database
stage, which added 591 hold buffers and resized 7 cells.

The reciprocal's round trip stays one cycle each way and closes by a wide
margin (``make l4-recip-paths``, worst path of each leg at SS). Placement is
that of run R10, so the placed figures are R10's.

===========  ==============  ===============  ===============
Lane, leg    Placed (ideal)  Routed, R10      Routed, R11
===========  ==============  ===============  ===============
0, request   +561.2 ps       +529.4 ps        +523.6 ps
0, return    +271.3 ps       +310.8 ps        +306.4 ps
3, request   +603.6 ps       +556.7 ps        +580.8 ps
3, return    +359.1 ps       +341.4 ps        +409.7 ps
===========  ==============  ===============  ===============

The reciprocal's registers stand over lanes 1 and 2 in the north strip,
where the timing-driven placer put them (their mean is 47 um east of the
centre line). No region holds them there.

Sign-off
========

``signoff run signoff/duiker_lu_l4.toml -j 4 --record`` ran for 2 hours
7 minutes, most of it beside another sign-off run, and ended in SIGNOFF
PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults and
record not applicable. It wrote the derivative's 15 figures to
``runs/signoff.csv``. The bench passed 16 of 16 items with the figures
12,117, 1,689 and 6,322, coverage reached 99.7% of lines and 99.7% of
branches, gate-level simulation passed 24 of 24 items, and DRC and LVS
passed.

The mutant check passed both bars with a draw of its own: 86.7% of all
mutants and 90.0% of control mutants by the derivative's bench alone. Its
survivors are 23 (``n[5]`` of the drain stuck at 1) and 110 (the start
value of the cadence phase), which the block has as well, and four new
ones: 9 (the enable of lane 3's bank B gate stuck at 1), 19 (a rank compare
of the dealer stuck at 1), 28 (the NaN exponent compare of lane 3's pivot
stuck at 0) and 99 (the reset term of a dealer gate's enable stuck at 0).

The sign-off report's main lines stand in ``r11_signoff_excerpt.txt``.

Figures
=======

The derivative's figures are given below beside those of release 1.2 (run
R09).

=====================================  =========================  =========================
Figure                                 Derivative (R11)           Release 1.2 (R09)
=====================================  =========================  =========================
Cells synthesized / routed             83,614 / 93,820            65,238 / 73,169
Standard-cell area, routed             16,770 um²                 13,001 um²
Die / core                             322.488 x 163.350 /        281.988 x 143.100 /
                                       318.168 x 159.030 um       277.668 x 138.780 um
Utilization, floorplan / routed        52.89% / 55.7%             52.93% / 55.9%
Lane column density, routed            45%, 44%, 45%, 46%         44%, 45%, 46%
Setup at SS, func / shift              +38.8 ps / +3.28 ns        +39.0 ps / +3.04 ns
Hold at FF, both modes                 +5.2 ps                    +4.1 ps
Crossing balance, SS / FF              16.5 / 15.4 ps             22.1 / 15.6 ps
Crossing spread of clk, SS             25.8 ps                    27.9 ps
Static drop, VDD / VSS                 1.09% / 1.16%              0.91% / 1.51%
Workload power                         56.75 mW                   44.89 mW
Vt shares; SLVT cells                  RVT 89.9%, LVT 7.1%,       RVT 87.7%, LVT 9.0%,
                                       SLVT 3.0%; 2,809           SLVT 3.3%; 2,436
SLVT bar                               4,257 (R10)                3,378 (R06)
Leakage at TT, 25 C                    64.61 uW first timing-     40.30 uW
                                       clean (R10), 58.39 after
                                       the tree, 50.27 final
Hold buffers                           2,996                      2,059
Scan chains                            7 x 3,498 to 3,504, 108    chain 2 at 2,764
Bench figures                          12,117 / 1,689 / 6,322     12,117 / 1,689 / 7,359
Mutants, both bars                     86.7% / 90.0%              93.3% / 90.0%
=====================================  =========================  =========================

The hold buffers by class are 1,490 on scan paths, 894 at SRAM inputs, 449
between other registers and gates, 160 behind input ports, 2 of several
classes and 1 at the clock crossing. The views read back under the
derivative's names (LEF macro, Liberty cell, netlist module and GDS top cell
``duiker_lu_l4``) with no finding, the smallest port margins being 103.2 ps
of setup at SS (``out_tready``) and 17.8 ps of hold at FF
(``cfg_araddr[11]``). The scan shift simulation shifted a pattern through
all eight chains of the routed netlist, and the four-state check found no
control output unknown after reset.

Builds of the released designs
==============================

The flow changes of this run are settings that the block leaves at values
that keep its commands as they were. A clean clone of commit bee96dd, which
holds them all, rebuilt run R08's final DEF (sha256 37b7c1e1…) and run
R09's (1565ef1d…) byte for byte with ``make final eco-final``.

CI
==

CI on a clean clone of commit 2d0a36d, which holds every script and bench of
this run, passed in 10 minutes 28 seconds with the derivative's lock,
design and bench groups, port checks, four-state check and unit benches
added and three targets made at a time, beside this run's sign-off. The
commit before them took 19.3 minutes one target at a time (run R09).

Not run or not met
==================

- Release 1.3 has no release run: the three configurations have not been
  signed off in one ``make signoff`` with the release bars from a clean
  clone, so R13-1 and R13-5 are open for their release parts.
- The intermediate database's sign-off run was stopped during its DRC deck,
  and R10's as well. R11's ran in full.
- The bench's 12 runs take about 57 s in Verilator against the 40 s that
  the bench's time budget names, which makes gate-level simulation and
  mutants slower. The release 1.2 bench alone takes about as long at four
  lanes.
- Lanes 1 to 3 share release 1.2's sweep matrices in the derivative's
  bench, so lanes 1 and 2 get fewer exact lone-matrix checks than in
  release 1.2, and lane 3 is checked alone at 15 of the 29 orders.
- The reciprocal sits where the placer put it, not in a region at the centre
  line.
- The derivative's four new mutant survivors (9, 19, 28 and 99) have no
  better test yet, and survivors 23 and 110 keep the block's status.
