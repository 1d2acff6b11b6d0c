..
   ----------------------------------------------------------------------------
   release_notes.rst  Contents and limits of Duiker-LU releases
   ----------------------------------------------------------------------------

============================
Duiker-LU Release Notes, 1.1
============================

1  Release
==========

Release 1.1 of Duiker-LU is the batched FP32 LU factorization engine of
release 1.0 with its register groups clocked through gates of their own in
place of their load multiplexers, in a new, smaller outline. Every register
holds the value that the same register of release 1.0 holds, in every cycle,
and the ports, the bench, its cases and its figures are unchanged. It is
commit c2858f6, built by ``make signoff`` from a clean checkout. Its recorded
run R08 ended in SIGNOFF PASS with 28 checks passed, and its release run with
the release bars ended in SIGNOFF PASS with 29 checks passed, the record check
among them (run R08's record in ``runs/``).

2  Changes From Release 1.0
===========================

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

3  Contents
===========

Every item below is built from the checkout by the command given. None of
the built files is committed, and ``make`` writes them to ``build/``.

=================================  ==================================  ======================================
Item                               Command                             File
=================================  ==================================  ======================================
Layout                             ``make views``                      ``build/views/duiker_lu.gds``
LEF abstract                       ``make views``                      ``build/views/duiker_lu.lef``
Timing views at SS, TT and FF      ``make views``                      ``build/views/duiker_lu_{SS,TT,FF}.lib``
Final netlist                      ``make views``                      ``build/views/duiker_lu.v``
Vt census of the netlist           ``make views``                      ``build/views/duiker_lu_vt_census.txt``
Parasitics                         ``make views``                      ``build/views/duiker_lu.spef``
Constraints, func and shift        ``make views``                      ``build/views/duiker_lu.sdc``,
                                                                       ``build/views/duiker_lu_shift.sdc``
Leakage at TT, 25 C                ``make views``                      ``build/views/duiker_lu_leakage.txt``
Reading of the views               ``make read-views``                 ``build/read_views/read_views.rpt``
Latency and throughput tables      ``make tables``                     ``build/tables/tables.txt``
Enable census                      ``make census``                     ``build/census/enable_census.txt``
Proof against release 1.0          ``make equiv-release``              ``build/equiv_release/registers.txt``
Sign-off report                    ``make signoff``                    ``build/signoff/duiker_lu/report.json``
Layout pictures                    ``make picture``                    ``doc/placement.png``, ``doc/layout.png``
=================================  ==================================  ======================================

The documents that go with the views are the Duiker-LU Specification, the
Duiker-LU Interface, which is unchanged, and the Duiker-LU Integration Notes,
whose Section 1.1 lists what changes for the top level.

4  Build, Sign-off and Figures
==============================

The block is built and signed off by one command, from a clean checkout with
an empty build folder.

.. code-block:: text

   make signoff SIGNOFF_FLAGS="-j 4 --release"

It synthesizes the RTL, runs the layout flow to the routed database and the
ECO stage, writes the GDS and the views, and runs the sign-off command with
the release bars, under which nothing may stand open. The sign-off
configuration adds the bars of this release as goals: fewer synthesized and
placed cells and less workload power than release 1.0. The project's own
checks follow, among them the Vt census with no more SLVT cells than the
3,378 of release 1.0, the proof against release 1.0 and the port checks.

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

5  Building Release 1.0
=======================

Release 1.0 stays buildable from its commit. In a clean clone, ``git checkout
ba19ab0`` and the command of Section 4 rebuild it, with its own outline of
293.328 x 148.770 um, and its release notes, README and run record R06 stand
in that commit.

6  Known Limits
===============

The limits below are also listed in the Duiker-LU Integration Notes,
Section 11. None is a sign-off item.

- The SRAM has a typical timing view only, so paths through it are estimates
  with twice the cells' derate, and its power is a model of 3 mW a macro.
- The scan shift simulation uses cell models without delays and shows
  connection and polarity only. No ATPG patterns are delivered.
- Four mutants survive the mutant check, whose bars pass: the two of release
  1.0 that remain in the draw and two new ones. None has a check that shows
  it at the ports.
- The proof against release 1.0 covers functional mode only, with each gate
  read as an enable. Glitches at the gates are left to timing, and shift
  mode to the scan shift simulation.
- Hold at FF has 3.2 ps of slack at sign-off, against 6.6 ps in release 1.0,
  and the hold buffers rose to 2,039, mostly on scan paths.
- The SDC files count port budgets from registers inside the block, and the
  Liberty views carry no derate.
- The unit benches read some internal signal names and run at LANES = 3
  only.
