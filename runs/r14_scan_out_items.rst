..
   ----------------------------------------------------------------------------
   r14_scan_out_items.rst  Sign-off of the spare base with its scan_out items
   ----------------------------------------------------------------------------

====================================================================
R14 Spare Base: the scan_out Constraint Items as a Fault of the Tool
====================================================================

This run record covers ``make signoff`` on a clean clone of commit 84a3237
with an empty build folder, the first whole sign-off of the three
configurations with the spare base of the derivative (Duiker-LU
Specification, Section 17). It ran with ``SIGNOFF_FLAGS = "-j 4"``, not
with the release bars, and took 6,522 s, builds included. The base is not
released.

Cause
=====

The sign-off of the derivative failed its constraint check in both modes
on the eight ``scan_out`` ports ("8 endpoints are unconstrained"). Each
chain ends on a spare flip-flop, and the flip-flop's clock comes from its
module's spare clock gate (ICGx1), whose enable (ENA) is on the module's
tie and whose test enable (SE) is on ``scan_en``. The cell's Liberty state
table gives the latch state IQ high for ENA low and SE high, and GCLK is
CLK and IQ, so the gate passes the clock whenever ``scan_en`` is high. Shift
mode holds ``scan_en`` at 1, and the functional mode's constraints leave it
free, so the port is launched by a clocked flip-flop in both modes.

The sign-off command's timer was asked for its constant values on the
derivative's sign-off database (the ``final.odb`` of a run of the
constraint check alone, with the libraries of its SS scene and each mode's
SDC as the project writes it). For ``spare_27_icg_0``, the gate of chain
0's last flip-flop, it read ENA 0, SE 1 in shift and unknown in func, and
GCLK 0 in both modes; every arc from CLK to GCLK was disabled by the
constant, and no clock reached ``spare_27_flop_1/CLK``. The timer thus
takes the gate's output from its enable alone and leaves the test enable
out. The layout's timer reads the same gate as passing the clock and times
the port from the flip-flop.

The structure is not changed. The two items are listed in ``tb/pending``
with reasons that start with 'tool:', and a check of the project's own
stands in for them.

Stand-in check
==============

``make l4-scan-out`` (``scripts/scan_out_timing.tcl``) reads the final
database, both modes' SDC and the flow's extracted parasitics into the
layout's timer, in one session for each of SS, TT and FF. For each mode it
runs the timer's constraint check for unconstrained endpoints over the
whole design and requires none, and for each ``scan_out`` port it requires
a clocked setup and hold path with no negative slack. In this run it
passed at all three corners, with no unconstrained endpoint in either mode
and every port launched by its chain's last spare flip-flop (lite_clk for
chain 7, clk for the others).

=========  ===============  ===============  ===============
Corner     Worst setup,     Worst setup,     Worst hold,
           func (ps)        shift (ps)       both modes (ps)
=========  ===============  ===============  ===============
SS         +239.2           +4,128.2         +173.8
TT         +379.3           +4,268.3         +111.3
FF         +445.7           +4,334.7         +66.8
=========  ===============  ===============  ===============

``make l4-scan-out-bad`` passed: the report failed at SS on copies of both
SDCs without the ports' output delays (all eight ports unconstrained in
both modes), and with the test enable of ``spare_27_icg_0`` moved to its
module's tie for the session (``scan_out[0]`` unconstrained in both modes,
and the two spare flip-flops' scan pins with it). The second case shows
that the layout's timer does follow the test enable: with both enables
low, it finds the gate closed.

Verdicts
========

=================  ====================  ===========================================
Configuration      Verdict               Checks
=================  ====================  ===========================================
``duiker_lu``      SIGNOFF PASS          28 passed, record 17 of 17, goals 6 of 6
``duiker_lu_eco``  SIGNOFF PASS          29 passed, record 17 of 17, goals 11 of 11
``duiker_lu_l4``   SIGNOFF OPEN          28 passed, record 17 of 17, goals 5 of 5;
                                         open: constrained, 17 of 19 items, the two
                                         ``scan_out`` items listed with 'tool:'
=================  ====================  ===========================================

Lock was not applicable in the clone, which has no locked files beside it;
``signoff lock`` in the project's tree passed with the two new rows (0 of
29 locked files missing or changed, every pending row on the locked list).
Every check of the project's own on the three configurations passed, and
the make ended with exit 0: on the derivative the clock report, leakage,
hold buffers, scan shift of all eight chains (7 x 3,516 and 112), the
four-state check, views read back (0 findings), port checks, reciprocal
paths, the new ``scan_out`` report and its bad inputs, unit benches at four
lanes, Vt census, floorplan check (8 of 8), the spare report and its six
failing copies; on the block and the ECO the checks that run R12 lists,
with ``make equiv-release`` EQUIVALENT (18,978 registers), ``make
equiv-eco`` EQUIVALENT (41 listed unpaired) and ``make equiv-eco-bad``
NOT-EQUIVALENT.

The derivative's mutant check passed both bars at 90.0%, with survivors 9,
19, 23, 99 and 110, the same as the README lists for release 1.3 with the
NaN tie check.

Databases
=========

The final DEFs rebuilt in the clone equal earlier runs' byte for byte: the
block's run R08's (sha256 37b7c1e1…), the ECO's run R09's (1565ef1d…), the
base's run R13's (e236c8c3…), and release 1.3's rebuilt start run R12's
(be836eea…). The sign-off figures of the base equal R13's: setup +36.5 ps
at SS in func and +3.27 ns in shift, hold +5.4 ps at FF, 84,064 cells
synthesized and 94,773 placed, 55.80% routed utilization and 57.56 mW.

Not run
=======

No release run: the release bars allow no open item, and the base has two.
The sign-off timer's source was not read; the cause above is read from
its constant report and the Liberty file. No
gate-level timing simulation of the chains was run; the scan shift
simulation uses cell models without delays.

``runs/r14_signoff_excerpt.txt`` holds the lines of this run.
