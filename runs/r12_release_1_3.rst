..
   ----------------------------------------------------------------------------
   r12_release_1_3.rst  Release run of release 1.3
   ----------------------------------------------------------------------------

==================================================
R12 Release 1.3, release commit a8068a9
==================================================

This is the release run of release 1.3, and the README's figures for the
derivative come from here. In a clean clone of commit a8068a9 with an empty
build folder, ``make -j 2 final l4-final`` built the final databases of
release 1.1 and of the derivative side by side in 10 minutes, and
``make signoff SIGNOFF_FLAGS="-j 4 --release"`` then built the ECO of release
1.2 and the views of all three, and signed off the three configurations
with the release bars in 197 minutes, 3 hours 28 minutes in all. The
derivative's and the block's sign-off runs started together, and the ECO's
when the block's ended.

All three sign-off runs ended in SIGNOFF PASS with the release bars.

- ``duiker_lu``, the block of release 1.1: 29 checks passed, record 17 of 17
  and goals 6 of 6, in 87 minutes.
- ``duiker_lu_eco``, the ECO of release 1.2: 30 checks passed, the frozen
  check among them, record 17 of 17 and goals 11 of 11, in 94 minutes.
- ``duiker_lu_l4``, the derivative: 29 checks passed, record 17 of 17 and
  goals 5 of 5 (the frozen die among them), in 120 minutes.

Every check of the project's own that ``make signoff`` runs after them
passed. For the block: clock report, leakage, scan shift, four-state check,
views read back (0 findings), the proof against release 1.0 (equivalent,
18,978 registers), the 12 port-check runs, the Vt census and the floorplan
check. For the ECO: the clock reports of the placed and routed ECO, hold
buffers by class (2,059), scan shift, four-state check, views read back (0
findings), the port checks and unit benches of the patched copy, the proof
against release 1.1 (equivalent, 41 listed unpaired) and its failing copy
(32 registers differ), the Vt census and the floorplan check. For the
derivative: clock report (crossing balance 16.5 ps at SS and 15.4 ps at FF),
leakage (50.27 uW final), hold buffers by class (2,996), scan shift through
all eight chains, four-state check, views read back under its own names (0
findings), its 12 port-check runs, the reciprocal's paths, its unit benches
at four lanes, the Vt census (2,809 SLVT cells against the bar of 4,257) and
the floorplan check (lane columns 45%, 44%, 45% and 46%).

The console lines stand in ``r12_release_excerpt.txt``.

Builds of the released designs
===============================

The three final DEFs that the release run built are listed below with their
hashes. Those of releases 1.1 and 1.2 are byte for byte run R08's and run
R09's.

===============================  ==========================================
Database                         sha256 of the final DEF
===============================  ==========================================
Release 1.1 (``duiker_lu``)      37b7c1e1afac01c043ce…, as run R08
Release 1.2 (ECO)                1565ef1d89d9d60e0a7f…, as run R09
Derivative (``duiker_lu_l4``)    be836eea742859f69d80…
===============================  ==========================================

The derivative's layout inputs are those of run R11, and every figure that
its sign-off report shares with R11's is equal to it: cells, areas, wire
length (878,476 um), slack at every corner, power, IR drop, coverage and the
mutant draw with its verdicts.

Figures
=======

The derivative's figures are given below beside those of release 1.2 (run
R09).

=====================================  =========================  =========================
Figure                                 Derivative (R12)           Release 1.2 (R09)
=====================================  =========================  =========================
Cells synthesized / routed             83,606 / 93,820            65,238 / 73,169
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

The reciprocal's round trip stays one cycle each way (``make
l4-recip-paths`` on the final database, worst path of each leg at SS), with
the slack of run R11 on lanes 0 and 3.

===========  ===============
Lane, leg    Routed, R12
===========  ===============
0, request   +523.6 ps
0, return    +306.4 ps
1, request   +687.7 ps
1, return    +426.1 ps
2, request   +643.6 ps
2, return    +432.1 ps
3, request   +580.8 ps
3, return    +409.7 ps
===========  ===============

Mutants
=======

The derivative's draw left six survivors in the release run: 9, 19, 23, 28,
99 and 110. After the release commit, commit d9f8918 adds to the four-lane
cases' special run one 4x4 matrix on each lane in turn with two NaNs in
column 0, the later with the larger payload, so that the earlier row must
stay the pivot. A mutant-only run of the sign-off command on that commit
(``--only mutants``, same draw) caught survivor 28 in the special run and
raised the share of all mutants from 86.7% to 90.0%, with the control
mutants at 90.0%. Its special run takes 1,226 clock cycles more (1.8%), and
the bench's figures do not change. The three-lane cases are generated as
before, byte for byte.

The other new survivors were read against the RTL and no output change was
found for them. None of these readings is a proof, so the three stay
survivors.

- 9, the enable of lane 3's bank B clock gate stuck at 1, adds clock edges
  at the SRAM in cycles without access. The SRAM model ignores an edge while
  its access enable is low, so no output changed in the runs. The kit's own
  SRAM model drives its read data unknown after such an edge, and the factor
  stage reads the read data of empty slots without an access. Whether that
  can reach an output under the kit's model was not analysed.
- 19, the compare of lane 3's pending estimate against its busy count held
  true, changes lane 3's rank only when the report exceeds the estimate.
  Within the hold after a close, lane 3 holds only the bank just closed,
  which cannot free in time, and its factor-time entry is at most the
  ingress estimate for every order. A probe in a scratch copy of the RTL
  found 5,216 of 15,489 held lane-cycles with the report above the estimate
  in the 12 runs, none of them with lane 3 eligible.
- 99, the reset term of lane 3's pending gate held inactive, keeps the old
  estimate through a reset. The estimate is read only during the hold that
  follows a close, and each close reloads it first. A unit proof of the
  ingress ended undecided (no answer after 88 s from one engine and 900 s
  from the other).
- 23 and 110 keep the status they have on the block.

CI
==

CI on a clean clone of commit d9f8918, which holds the release commit and
the new NaN cases, passed in 14 minutes 27 seconds beside the release run,
with three targets made at a time. The commits after it change documents
and run records only.

Not run or not met
==================

- The bench's 12 runs took 51 s in the derivative's release run against the
  40 s of its budget, which makes gate-level simulation and mutants slower.
- Lanes 1 and 2 get fewer exact lone-matrix checks in the derivative's bench
  than in release 1.2, and lane 3 is checked alone at 15 of the 29 orders.
- The bench checks which lane gets a bank only from an idle block or with
  one lane enabled, never with a busy lane and an idle lane both enabled.
- The reciprocal sits where the placer put it, 47 um east of the centre
  line, not in a region.
- Survivors 9, 19 and 99 rest on readings, not proofs, and survivors 23 and
  110 and the ported last-row survivor keep their listed status.
- The mutant-only run of commit d9f8918 is not a release run. The release
  run's mutant figures are those of commit a8068a9.
