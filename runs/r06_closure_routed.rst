..
   ----------------------------------------------------------------------------
   r06_closure_routed.rst  Frozen outline, post-route ECO and hold repair
   ----------------------------------------------------------------------------

=============================================================
R06 Frozen outline, ECO stage and hold repair, commit 70e1897
=============================================================

This is the run that release 1.0 and the README's figures come from. Against
R05 it changes the flow, not the RTL or the constraints. The floorplan takes
the outline frozen at RTL freeze as fixed settings, a new ECO stage repairs
the routed database on its extracted parasitics, and hold repair works by
cause. ``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ran from a clean clone
of commit 70e1897 with an empty build folder, as one command, in 88
minutes.

Outline
=======

The floorplan stage had derived core and die from each netlist, so a repair
or a new synthesis version would have moved the die of a frozen macro. The
core of 289.008 x 144.450 um and the 2.16 um margin are now fixed settings.
The stage still derives an outline from the netlist, here the same
289.008 x 144.450 um, and reports it with the starting utilization in the
frozen core, 52.85% against a limit of 53%. A copy of the settings with a
core 140.4 um tall stopped the stage with "the netlist no longer fits the
frozen outline, it starts at 54.38% of the core against 53%", and wrote no
database. The floorplan check now compares the placed core with the
settings, and the goals check holds the die area to the locked 43,639 um².

Hold buffers by class
=====================

``make hold-buffers`` follows each hold buffer's chain of buffers to the pins
it ends on and counts it by path class and by region. R05's 4,178 hold
buffers split as below, and R06's with them. A buffer ends on a clock
crossing when its chain runs between a clk and a lite_clk register.

.. list-table:: Hold buffers by path class
   :header-rows: 1

   * - Path class
     - R05, global route
     - R05, routed
     - R06, global route
     - R06, routed
   * - SRAM input pins
     - 1,448
     - 1,448
     - 805
     - 819
   * - Scan Q to SI
     - 1,240
     - 1,240
     - 215
     - 286
   * - Other registers and gates
     - 1,139
     - 1,139
     - 255
     - 271
   * - Behind input ports
     - 331
     - 331
     - 80
     - 82
   * - Clock crossings
     - 1
     - 1
     - 0
     - 1
   * - Several classes
     - 19
     - 19
     - 0
     - 0
   * - Total
     - 4,178
     - 4,178
     - 1,355
     - 1,459

Two causes showed. First, the repair padded every end below a margin of
10 ps over the 8 ps uncertainty, and the router's hold repair by default also
pads ends that already meet the margin, to keep slack in hand. At global
route in R05 it found 65 ends under the margin and inserted 1,020 buffers.
Sign-off needs no margin beyond the uncertainty, and the new ECO stage
repairs what extraction finds after routing, so repair before routing now
keeps 4 ps and pads only the ends that miss it. Second, the dont-use patterns
of the flow barred the kit's delay cells (``HB1xp67`` to ``HB4xp67``), so
padding was built from ``BUFx2`` and ``BUFx4``. The delay cells are now freed
for hold repair alone. The same placement repaired with the first fix alone
(4 ps, the tool's default padding, delay cells free) gave 2,753 buffers at
global route, and with both 1,355. Scan paths gained most, since their
slack lies just under any margin.

The lane columns beside the SRAMs hold 69% of R06's hold buffers, against
64% in R05, since the SRAM inputs now take the largest share. The stitching order against the clock tree's leaf skew
was not changed. The crossing paths, with their 38 ps of hold uncertainty,
take one buffer in both runs, so the balance of the two trees needs no
change.

ECO on the routed database
==========================

The new stage between detailed routing and finish extracts the routed
database, repairs setup at SS, hold at FF and the electrical limits with the
constraints' uncertainties, legalizes new and resized cells with every other
cell locked, routes the changed nets again and writes what it changed to
``reports/eco_changes.rpt``. With no miss against its margins it changes
nothing and says so, as it did on R05's routed database. In R06 it started
from 2.0 ps of hold at FF in the flow's own extraction. A first margin of
2 ps left sign-off 1.7 ps, 1.3 ps below the flow, so the stage keeps 8 ps,
which leaves the top level a few ps for the difference between its clock
edge at the pins and the constraints'. The report follows.

.. code-block:: text

   ECO on the routed database       before      after
   setup slack at SS, ps              32.2       32.2
   hold slack at FF, ps                2.0        8.2
   slew misses                           0          0
   capacitance misses                    0          0
   fanout misses                         0          0
   cells added                         104
   cells removed                         0
   cells resized                        29
   cells moved                           0

The incremental detailed routing ended with no violation, and the wiring and
antenna checks passed.

Figures against R05
===================

.. list-table:: Figures of R06 against R05
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - Setup slack, every mode and corner (sign-off)
     - +39.7 ps
     - +46.4 ps
   * - Hold slack, every mode and corner (sign-off)
     - +9.4 ps
     - +6.6 ps
   * - Static IR drop, VDD and VSS
     - 0.94%, 1.06%
     - 0.93%, 1.06%
   * - Power of the workload run
     - 56.4 mW
     - 56.3 mW
   * - Vt shares, RVT, LVT and SLVT (routed)
     - 90.4%, 6.2%, 3.4%
     - 89.8%, 6.5%, 3.7%
   * - Leakage at TT, 25 C, clock tree and routed
     - 50.4 uW, 48.3 uW
     - 50.1 uW, 50.6 uW
   * - Hold buffers
     - 4,178
     - 1,459
   * - Cells after routing, without fill, tap and decap
     - 93,904
     - 91,165
   * - Synthesized cells (sign-off size)
     - 83,653
     - 83,653
   * - Utilization after routing
     - 55.7%
     - 55.1%
   * - Wire length
     - 702,831 um
     - 700,482 um
   * - Die area
     - 43,638 um²
     - 43,638 um²

Setup improved by 6.7 ps. Repair took different choices in many places,
so no single cause is claimed. Leakage rose by 2.3 uW routed because repair chose
196 more SLVT cells. No target bounds it.

Sign-off
========

The sign-off command ended in SIGNOFF PASS, 28 checks passed and six not
applicable, with the goals check at 3 of 3, the frozen die area among them.
Coverage stands at 99.7% of lines and 99.5% of branches, and the mutant check
at 96.7% over all modules and 90.0% in control logic. Its figures stand in
``signoff.csv`` and its result lines in ``r06_signoff_excerpt.txt``. The
project's own checks, which ``make signoff`` runs after it, all pass: the
clock report (every port group within 8.6 ps at SS, the two clocks 15.9 ps
apart at the crossing registers), the leakage report, the scan shift
simulation of all eight chains, the four-state reset check, the reading of
the hand-off views (0 findings in six sessions), the Vt census and the
floorplan check (8 of 8). The routed DEF of the clean clone is
byte-identical to that of the working build. Hold at FF is 6.6 ps at
sign-off against 8.2 ps in the flow's own extraction.

Surviving mutants
=================

The mutant check passes both bars with three survivors, each named below
and kept as a patch of the RTL in ``tests/mutants``. Each was read in the
check's mutated netlist, every bench run passes on each patched copy, and
monitors in a scratch copy counted how often each takes effect. None can
change a port, by the reasoning in the table, but that is not shown: ``make
mutant-proofs`` compares each patched copy, synthesized, with the RTL from
both resets, and the equivalence check ended undecided on all three within
its 1,500 s budget. The same target gave NOT-EQUIVALENT on a copy with one
ID bit flipped and EQUIVALENT on a copy with no change of function. The three
stay survivors, and the target fails.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Why no port shows it
     - Proof
   * - 17 (all modules)
     - ``lu_lane_drain.sv`` line 259, lane 2
     - ``n[5]`` stuck at 1 in the element-0 compare of a permutation beat
     - element 0 is row 0 or row 16, and row 16 is sent only for orders
       above 16, so the compare is always true where it counts (30 second
       beats seen, none with n of 16 or less)
     - undecided after 1,151 s
   * - 109 (control)
     - ``lu_lane_factor.sv`` line 558, lane 2
     - ``rd_desc.last_row`` read inverted, hold path included
     - the bit flips each idle cycle and is read only at slot boundaries,
       where a descriptor never waits (936 idle waits seen, none at a
       boundary)
     - undecided after 1,236 s
   * - 110 (control)
     - ``lu_lane_factor.sv`` line 782, lane 1
     - the bank read enable forced for empty slots
     - an empty slot's reads feed only its dummy schedule, whose
       write-backs, swaps and flags are gated by the filled bits (32,613
       such reads seen, none at a port)
     - undecided at 1,500 s

Not run or weak
===============

- The recorded run is on commit 70e1897. The survivor patches and their
  proof target (commit 9a5d25c) and a bench fix (commit 98e66ce) came after
  it. The bench fix accepts a second low stretch of ``in_tready`` before the
  third beat at an order change, which the Interface allows and the bench
  had refused. Random runs with seeds 4, 6 and 24 had failed on it with the
  unchanged RTL. The regression holds seeds 1 and 2 only, since the bench
  may have at most 12 runs; seeds 1 to 24 were run once with the fix and
  pass. The release run on the release commit covers all of these.
- The scan shift simulation uses zero-delay cell models.
- The classification of hold buffers reads chains of buffers and inverters
  only, so a buffer behind other logic counts by the first non-buffer cell
  it reaches.

Release run
===========

Release 1.0 is commit ba19ab0. It was built and signed off from a clean
clone with an empty build folder by one command, ``make signoff
SIGNOFF_FLAGS="-j 4 --release"``, in 122 minutes. Between the recorded
commit and the release commit only the bench's ``in_tready`` rule, the
survivor patches with their proof target, the run record and the documents
changed, so the release run also covers the bench fix. Its routed DEF is
byte-identical to the recorded run's, and it ended in SIGNOFF
PASS with 29 checks passed, the record check among them (17 of 17 figures
equal to ``signoff.csv``), and the release bars met. The project's own checks
all passed. Its result lines stand
in ``r06_release_excerpt.txt``. The latency and throughput tables, measured
again by ``make tables`` on the release commit, equal those of the
integration notes.
