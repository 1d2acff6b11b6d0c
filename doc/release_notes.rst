..
   ----------------------------------------------------------------------------
   release_notes.rst  Contents and limits of Duiker-LU release 1.0
   ----------------------------------------------------------------------------

===============================
Duiker-LU Release Notes, 1.0
===============================

1  Release
==========

Release 1.0 of Duiker-LU is the batched FP32 LU factorization engine with
partial pivoting, hardened as one flat macro in ASAP7 at 900 MHz with three
lanes and six 256x128 SRAMs. It is commit ba19ab0, built by ``make signoff``
from a clean checkout, and its release run ended in SIGNOFF PASS with the
release bars, 29 checks passed. The run is recorded with run R06 (Section 3).
The RTL has been frozen since run R04, and the outline since RTL freeze.

2  Contents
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
Sign-off report                    ``make signoff``                    ``build/signoff/duiker_lu/report.json``
Layout picture                     ``make picture``                    ``doc/layout.png``
=================================  ==================================  ======================================

The documents that go with the views are the Duiker-LU Specification, the
Duiker-LU Interface, which specifies everything seen at the ports and
registers, and the Duiker-LU Integration Notes, which hold the outline, pins,
clocks, resets, power, scan and the figures of this release.

3  Build and Sign-off
=====================

The block is built and signed off by one command, from a clean checkout with
an empty build folder.

.. code-block:: text

   make signoff SIGNOFF_FLAGS="-j 4 --release"

It synthesizes the RTL, runs the layout flow stage by stage to the routed
database and the ECO stage, writes the GDS and the views, and runs the
sign-off command with the release bars, under which nothing may stand open.
The project's own checks follow: the clock report at the port and crossing
registers, leakage at TT, the scan shift simulation, the four-state reset
check, the reading of the views, the Vt census and the floorplan check. The
tools and their versions are listed in ``tools/README.rst``. The flow runs
with a fixed thread count, so a clean build gives the same routed database.

The main figures of run R06 are listed below. The record of run R06 in
``runs/`` gives the release run's report lines.

===============================  ==========================================
Figure                           Run R06
===============================  ==========================================
Sign-off                         SIGNOFF PASS, 28 checks passed
Setup slack, every mode          +46.4 ps at SS, 1.111 ns
Hold slack, every mode           +6.6 ps at FF
Static IR drop                   VDD 0.93%, VSS 1.06%, at 56.3 mW
Die                              293.328 x 148.770 um, 43,638 um²
Cells                            83,653 synthesized, 91,165 routed without
                                 fill, tap and decap cells
Vt shares, routed                RVT 89.8%, LVT 6.5%, SLVT 3.7%
Leakage at TT, 25 C              50.1 uW (clock tree), 50.6 uW (routed)
Hold buffers                     1,459
Lane cycles                      12,117 for one 32x32, 1,689 for eight 8x8
===============================  ==========================================

4  Changes Since Run R05
========================

The RTL and constraints are those of run R05. The changes are listed below.

- The outline frozen at RTL freeze is a fixed setting of the floorplan, which
  stops when a netlist no longer fits it, and its die area is a goal of the
  sign-off limits.
- An ECO stage repairs the routed database on its extracted parasitics, keeps
  8 ps of hold at FF and reports what it changed.
- Hold repair pads only the ends under its margin of 4 ps and may use the
  kit's delay cells, which took the hold buffers from 4,178 to 1,459.
- ``make views`` adds the SDC of the shift mode, the Vt census of the
  netlist and the leakage of both databases, and the LEF marks the clock
  pins as clocks. ``make read-views`` reads the views back as the top level
  does.
- ``make tables`` measures the latency and throughput tables with the bench.
- The three surviving mutants are kept as patches with a proof target.
- The bench accepts a second low stretch of ``in_tready`` before the third
  beat at an order change, as the Interface allows, and the Interface says
  so plainly.

5  Known Limits
===============

The limits below are also listed in the Duiker-LU Integration Notes,
Section 11. None is a sign-off item.

- The SRAM has a typical timing view only, so paths through it are estimates
  with twice the cells' derate, and its power is a model of 3 mW a macro.
- The scan shift simulation uses cell models without delays and shows
  connection and polarity only. No ATPG patterns are delivered.
- Three mutants survive the mutant check, whose bars pass. No bench case can
  show them at the ports, and ``make mutant-proofs`` fails because its
  equivalence proofs ended undecided.
- The SDC files count port budgets from registers inside the block, and the
  Liberty views carry no derate.
- The unit benches read some internal signal names and run at LANES = 3
  only.
