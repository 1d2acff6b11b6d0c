..
   ----------------------------------------------------------------------------
   release_notes.rst  Contents and limits of Duiker-LU releases
   ----------------------------------------------------------------------------

============================
Duiker-LU Release Notes, 1.3
============================

1  Release
==========

Release 1.3 of Duiker-LU adds ``duiker_lu_l4``, the design of release 1.2 at
four lanes with eight 256x128 SRAMs, in an outline of its own, as a second
hard macro beside the three-lane block (Duiker-LU Specification, Section
16). Its function, ports, pin names and edges, clocks, port budgets and
register map are those of release 1.2, so a top level connects it as it
does ``duiker_lu``. The three-lane block stays as released: its RTL, scripts
and settings build the databases of releases 1.1 and 1.2 byte for byte.
Release 1.3 is built by ``make signoff`` from a clean checkout of its
release commit, which run record R12 names, and that run signs off all
three configurations with the release bars: the block of release 1.1, the
ECO of release 1.2 and the derivative.

2  Changes From Release 1.2
===========================

- ``make l4-source`` writes the derivative's RTL and benches to
  ``build/l4/src`` from the patched copy of release 1.2, with LANES = 4 and
  the top renamed ``duiker_lu_l4``. PARAMS reads 0x01020404 and CONTROL
  resets to 0x00000F00 (Duiker-LU Interface, Section 5). Every generated
  file names its origin in its first lines.
- The case generator writes to a chosen folder, and the four-lane cases
  stand in ``tests/cases_l4``. The derivative's bench copy, made by
  ``l4/bench.patch``, reads them and takes the lone-matrix FACTOR_CYCLES
  checks and the lane checks to lane 3. The locked bench, the three-lane
  cases and ``eco/bench.patch`` are unchanged.
- The derivative has its own outline, 322.488 x 163.350 um, sized at 53%
  from its first synthesized netlist, with the eight SRAMs in the south row,
  four lane slices and the shared units in the north strip (Duiker-LU
  Specification, Section 16.3). Its layout runs the block's flow with the
  settings of ``l4/settings.tcl``, which repair hold ahead of setup after
  the clock tree and delay the clock of crossing registers that arrive
  early.
- The derivative has its own sign-off configuration,
  ``signoff/duiker_lu_l4.toml``, with its locked limits and its frozen die
  as a goal, and its own checks (``make l4-checks``): clock report, hold
  buffers, leakage, scan shift, four-state check, views read back, port
  checks, Vt census with an SLVT bar of 4,257 cells from its first
  timing-clean database, and the floorplan check.
- ``make l4-recip-paths`` reports the reciprocal's request and return paths
  by lane. Both legs stay single-cycle at four lanes.
- ``make l4-unit`` runs the reciprocal, egress and dealer unit benches at
  four lanes, and ``make l4-unit-bad`` shows them failing on copies that
  leave lane 3 out.
- The mutant patch ``factor_last_row_inverted`` is ported to the current
  RTL, and its unit proof runs (``make mutant-proofs``).
- ``make signoff`` builds and signs off the three configurations, two
  sign-off runs at a time, and CI adds the derivative's lock, design and
  bench checks, port checks, four-state check and unit benches.

3  Contents
===========

Every item below is built from the checkout by the command given. None of
the built files is committed, and ``make`` writes them to ``build/``.

=================================  ==================================  ===========================================
Item                               Command                             File
=================================  ==================================  ===========================================
Layout of the derivative           ``make l4-views``                   ``build/l4/views/duiker_lu_l4.gds``
LEF abstract                       ``make l4-views``                   ``build/l4/views/duiker_lu_l4.lef``
Timing views at SS, TT and FF      ``make l4-views``                   ``build/l4/views/duiker_lu_l4_{SS,TT,FF}.lib``
Final netlist                      ``make l4-views``                   ``build/l4/views/duiker_lu_l4.v``
Vt census of the netlist           ``make l4-views``                   ``build/l4/views/duiker_lu_l4_vt_census.txt``
Parasitics                         ``make l4-views``                   ``build/l4/views/duiker_lu_l4.spef``
Constraints, func and shift        ``make l4-views``                   ``build/l4/views/duiker_lu_l4.sdc``,
                                                                       ``build/l4/views/duiker_lu_l4_shift.sdc``
Leakage at TT, 25 C                ``make l4-views``                   ``build/l4/views/duiker_lu_l4_leakage.txt``
Reading of the views               ``make l4-read-views``              ``build/l4/read_views/read_views.rpt``
Derivative's RTL and benches       ``make l4-source``                  ``build/l4/src/``
Reciprocal paths by lane           ``make l4-recip-paths``             ``build/l4/layout/reports/recip_paths_finish.rpt``
Pictures of the derivative         ``make l4-picture``                 ``doc/l4_placement.png``, ``doc/l4_layout.png``
Views of release 1.2               ``make eco-views``                  ``build/eco/views/``
Views of release 1.1               ``make views``                      ``build/views/``
Sign-off reports                   ``make signoff``                    ``build/signoff/duiker_lu/report.json``,
                                                                       ``build/signoff/duiker_lu_eco/report.json``,
                                                                       ``build/signoff/duiker_lu_l4/report.json``
=================================  ==================================  ===========================================

The documents that go with the views are the Duiker-LU Specification, whose
Section 16 describes the derivative, the Duiker-LU Interface, whose Section 5
gives PARAMS and CONTROL at four lanes, and the Duiker-LU Integration Notes,
whose Section 13 compares the derivative with the block.

4  Build, Sign-off and Figures
==============================

The three configurations are built and signed off by one command, from a
clean checkout with an empty build folder.

.. code-block:: text

   make signoff SIGNOFF_FLAGS="-j 4 --release"

It synthesizes the RTL of release 1.1, runs its layout flow to the final
database and writes its views, runs the ECO of release 1.2 on that database
and writes its views, and builds the derivative from its own synthesis to
its views. It then runs the sign-off command on the three configurations
with the release bars, under which nothing may stand open, two at a time
(the derivative's and the block's first, the ECO's when one of them ends),
and the project's own checks of each.

The figures of the derivative (run R12) and of release 1.2 (run R09) are
listed below.

===============================  =========================  ==========================
Figure                           Derivative, run R12        Release 1.2, run R09
===============================  =========================  ==========================
Sign-off                         SIGNOFF PASS, 29 checks    SIGNOFF PASS, 30 checks
Cells, synthesized               83,606                     65,238 (patched RTL)
Cells, routed, no fill or tap    93,820                     73,169
Cell area, routed                16,770 um²                 13,001 um²
Die                              322.488 x 163.350 um,      281.988 x 143.100 um,
                                 52,678 um²                 40,352 um²
Core                             318.168 x 159.030 um       277.668 x 138.780 um
Utilization, floorplan, routed   52.89%, 55.7%              52.93%, 55.9%
Lane column density, routed      45%, 44%, 45%, 46%         44%, 45%, 46%
Workload power                   56.7 mW                    44.9 mW
Leakage, first timing-clean      64.61 uW (R10)             \-
Leakage at TT, routed            50.27 uW                   40.30 uW
Setup slack at SS, func          +38.8 ps                   +39.0 ps
Setup slack at SS, shift         +3.28 ns                   +3.04 ns
Hold slack at FF, both modes     +5.2 ps                    +4.1 ps
Static IR drop                   VDD 1.09%, VSS 1.16%       VDD 0.91%, VSS 1.51%
Vt shares, routed                RVT 89.9%, LVT 7.1%,       RVT 87.7%, LVT 9.0%,
                                 SLVT 3.0%                  SLVT 3.3%
SLVT cells, routed               2,809 (bar 4,257)          2,436
Hold buffers                     2,996                      2,059
Crossing balance at SS           16.5 ps                    22.1 ps
Scan chains                      7 x 3,498 to 3,504, 108    chain 2 at 2,764,
                                                            others as in 1.1
Wire length                      878,476 um                 664,240 um
Lane cycles                      12,117 and 1,689           12,117 and 1,689
Mixed group cycles               6,322 at four lanes        7,359 at three lanes
Mutants caught, both draws       86.7%, 90.0%               93.3%, 90.0%
===============================  =========================  ==========================

5  Building Earlier Releases
============================

Release 1.2 stays buildable from its commit 0b87194, release 1.1 from
c2858f6 and release 1.0 from ba19ab0. In a clean clone, ``git checkout`` of
one of them and its release notes' command rebuild it, and its release
notes, README and run records stand in that commit. The databases of
releases 1.1 and 1.2 are also rebuilt by every build of release 1.3, byte
for byte.

6  Release 1.2
==============

Release 1.2 of Duiker-LU is release 1.1 with two read-only counters that tell
how busy the engine is and what the shared reciprocal costs when lanes meet
at it: FACTOR_CYCLES, the lane-cycles of factoring, and RECIP_WAITS, the
lane-cycles of waiting at the reciprocal, with a revision field in PARAMS.
The change is a functional ECO on the routed database of release 1.1, which
keeps its placement, clock tree, pins and outline. The RTL, constraints and
scripts of release 1.1 stand unchanged in the checkout, make rebuilds its
database byte for byte, and the change to the RTL and benches is a patch in
``eco/`` that make applies to a copy. Release 1.2 is built by ``make
signoff`` from a clean checkout of its release commit, which run record R09
names, and that run signs off both configurations, the block of release 1.1
and the ECO, with the release bars. Its release run R09 ended in SIGNOFF PASS for both configurations.

6.1  Changes From Release 1.1
-----------------------------

- PARAMS reads 0x01020403, with revision 1 in bits 31 to 24. FACTOR_CYCLES
  (0x034) and RECIP_WAITS (0x038) are 32-bit counters in the clk domain,
  cleared by ``rst_n`` and read like the other counters, and reads of both
  answer OKAY where release 1.1 answered SLVERR (Duiker-LU Interface,
  Section 5).
- The factor time of a bank is given exactly, F(n, S) of order and slot
  capacity, derived from the schedule (Duiker-LU Specification, Section 6.7)
  and listed by order in the Interface, Section 5.1. A lone matrix on an idle
  block adds exactly F(n, S) to FACTOR_CYCLES and nothing to RECIP_WAITS.
- The ECO takes the cones of the 73 new registers and gates and of the 34
  read registers from the netlist of the patched RTL into the final database
  of release 1.1, removes the 204 cells of the old read multiplexer, places
  the new cells with every start cell fixed, hangs the four counter gates at
  the inputs of leaf buffers of the clk tree, stitches the 69 new flip-flops
  into chain 2, repairs only the new paths, fills and routes (Duiker-LU
  Specification, Section 15).
- The ECO has its own sign-off configuration, ``signoff/duiker_lu_eco.toml``,
  with the locked limits of the block, a [frozen] table that keeps the ports,
  pins, pin order, outline, placement and clock tree of release 1.1, and its
  own goals: at most 1,500 cells added, no start cell moved, and the bench
  figures of release 1.1.
- ``make equiv-eco`` proves a copy of the patched RTL, with the read entries
  of release 1.1 restored, against release 1.1 register by register, and
  ``make equiv-eco-bad`` shows it failing on a copy with one more change.
- The testbench, port checks and unit benches of release 1.2 are a patch,
  ``eco/bench.patch``. The testbench checks both counters against F(n, S) for
  every order, on lanes 1 and 2 as well as lane 0, with two lanes at once and
  across each reset, and reads the register block at every offset.
- Three of the four mutants that survived release 1.1's mutant check now
  have a check: FMA vectors at the alignment limit, a lane bench that fails on
  an SRAM access to an empty slot, and a proof on the drain alone that the
  third changes no output. The fourth is listed in Section 7.

6.2  Figures of Release 1.2
---------------------------

The figures of run R09 and of release 1.1 (run R08) are listed below.

===============================  =========================  ==========================
Figure                           Release 1.2, run R09       Release 1.1, run R08
===============================  =========================  ==========================
Cells, synthesized               65,238 (patched RTL)       65,012
Cells added, removed, resized,   712, 204, 0, 0             \-
moved by the ECO
Nets rerouted by the ECO         1,401                      \-
Cells, routed without fill,      73,169                     72,661
tap and decap
Cell area, routed                13,001 um²                 12,942 um²
Die                              281.988 x 143.100 um,      same
                                 40,352 um²
Workload power                   44.9 mW                    44.8 mW
Leakage at TT, routed            40.30 uW                   40.16 uW
Setup slack at SS, func          +39.0 ps                   +39.0 ps
Setup slack at SS, shift         +3.04 ns                   +3.28 ns
Hold slack at FF, both modes     +4.1 ps                    +3.2 ps
Static IR drop                   VDD 0.91%, VSS 1.51%       VDD 0.91%, VSS 1.51%
Vt shares, routed                RVT 87.7%, LVT 9.0%,       RVT 87.7%, LVT 9.0%,
                                 SLVT 3.3%                  SLVT 3.3%
SLVT cells, routed               2,436                      2,432
Hold buffers                     2,059                      2,039
Clock gates                      234                        230
Crossing balance at SS           22.1 ps                    17.4 ps
Scan chains                      chain 2 at 2,764,          7 x 2,695, 107
                                 others as in 1.1
Wire length                      664,240 um                 652,650 um
Lane cycles                      12,117 and 1,689           12,117 and 1,689
Mutants caught, both draws       93.3%, 90.0%               93.3%, 90.0%
===============================  =========================  ==========================

7  Release 1.1
==============

Release 1.1 of Duiker-LU is the batched FP32 LU factorization engine of
release 1.0 with its register groups clocked through gates of their own in
place of their load multiplexers, in a new, smaller outline. Every register
holds the value that the same register of release 1.0 holds, in every cycle,
and the ports, the bench, its cases and its figures are unchanged. It is
commit c2858f6, built by ``make signoff`` from a clean checkout. Its recorded
run R08 ended in SIGNOFF PASS with 28 checks passed, and its release run with
the release bars ended in SIGNOFF PASS with 29 checks passed, the record check
among them (run R08's record in ``runs/``).


7.1  Changes From Release 1.0
-----------------------------

- Every group of 8 bits or more that shares one load condition is clocked
  through its own ``lu_clock_gate``, 221 gates in all, with the reset term
  in the gate's enable and ``scan_en`` on its test enable. Groups whose load
  condition reads an input port in the same cycle keep their multiplexers
  (Duiker-LU Specification, Section 8.1). Arrays whose entries load through
  gates of their own are packed.
- ``make equiv-release`` proves the RTL equal to release 1.0's RTL, taken
  from commit ba19ab0, register by register, and ``make equiv-release-bad``
  shows that the proof fails on a copy with one gate's reset term removed.
- ``make census`` counts the enable groups, their multiplexers and the clock
  gates of a netlist, and splits the workload power by class.
- Port checks beside the locked testbench read the outputs after each reset
  and while valid is low, and the AXI4-Lite request and response order. They
  run as an extra bench of the sign-off command and as ``make port-checks``.
- The outline was fixed again from the frozen RTL at 53%: core 277.668 x
  138.780 um and die 281.988 x 143.100 um, against 289.008 x 144.450 um and
  293.328 x 148.770 um. Pin edges, pin order, the SRAM row and the lane
  slices are those of release 1.0.
- The layout flow times the shift mode beside the functional one from the
  clock tree on, places each gate beside its registers, keeps the gates out
  of SLVT and stops when the registers below a gate spread wider than the
  tree's 30 ps bound. The clock report gives each gate's fanout, insertion
  delay and skew and the worst enable slack in both modes.
- ``make picture`` draws a placement picture by lane and unit beside the
  routed one.

7.2  Figures of Release 1.1
---------------------------

The figures of run R08 and of release 1.0's run R06 are listed below.

===============================  =========================  ==========================
Figure                           Release 1.1, run R08       Release 1.0, run R06
===============================  =========================  ==========================
Sign-off                         SIGNOFF PASS, 28 checks    SIGNOFF PASS, 28 checks
Cells, synthesized               65,012                     83,653
Cells, routed without fill,      72,661                     91,165
tap and decap
Cell area, routed                12,942 um²                 14,453 um²
Die                              281.988 x 143.100 um,      293.328 x 148.770 um,
                                 40,352 um²                 43,638 um²
Core                             277.668 x 138.780 um       289.008 x 144.450 um
Workload power                   44.8 mW                    56.3 mW
Leakage at TT, clock tree        43.8 uW                    50.1 uW
Leakage at TT, routed            40.2 uW                    50.6 uW
Setup slack at SS                +39.0 ps                   +46.4 ps
Hold slack at FF                 +3.2 ps                    +6.6 ps
Static IR drop                   VDD 0.91%, VSS 1.51%       VDD 0.93%, VSS 1.06%
Vt shares, routed                RVT 87.7%, LVT 9.0%,       RVT 89.8%, LVT 6.5%,
                                 SLVT 3.3%                  SLVT 3.7%
SLVT cells, routed               2,432                      3,378
Hold buffers                     2,039                      1,459
Clock gates                      230                        9
Wire length                      652,650 um                 700,482 um
Lane column density, routed      44%, 45%, 46%              45%, 45%, 45%
Lane cycles                      12,117 and 1,689           12,117 and 1,689
===============================  =========================  ==========================

8  Known Limits
===============

The limits below are also listed in the Duiker-LU Integration Notes,
Section 11. None is a sign-off item.

- The SRAM has a typical timing view only, so paths through it are estimates
  with twice the cells' derate, and its power is a model of 3 mW a macro.
- The scan shift simulation uses cell models without delays and shows
  connection and polarity only. No ATPG patterns are delivered.
- A RECIP_WAITS that counts too few waits fails only the reciprocal's unit
  bench. At the ports the testbench can check only its upper bound, and 0 for
  a lone matrix. Two 32x32 banks sent at once did not meet at the reciprocal
  in the testbench, and the bound of four lost cycles for each wait rests on
  the sweeps of ``make factor-table``, not on a proof.
- The reset value of the factoring cadence phase, a survivor of release
  1.1's mutant check, still has no check that shows it.
- The proof against release 1.1 covers the registers outside the counters,
  with the reads of release 1.1 restored, in functional mode. The counters
  and the read register rest on the testbench.
- Hold at FF has 4.1 ps of slack at sign-off. The new gates hang 5 to 31 um
  from their leaf buffers, and the crossing registers on clk spread over
  27.9 ps at SS against a bound of 30 ps.
- The SDC files count port budgets from registers inside the block, and the
  Liberty views carry no derate.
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
