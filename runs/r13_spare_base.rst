..
   ----------------------------------------------------------------------------
   r13_spare_base.rst  First passes of the derivative's spare-cell base
   ----------------------------------------------------------------------------

=====================================================
R13 Spare-Cell Base of the Derivative, First Passes
=====================================================

This run record covers the first full passes of release 1.4's base, the
four-lane derivative laid out again with 47 spare modules and the
revision field's tie pairs (Duiker-LU Specification, Section 17), up to
commit b2d46b0. The base is not released. Its sign-off run with the record
flag, restricted to the checks that give the recorded figures, failed the
constraint check on the eight ``scan_out`` ports, described below, and no
release run was made.

The RTL change after the derivative's RTL freeze (run R10) is the source of
PARAMS[31:24]: each bit now comes from a pair of kept tie cells, so that a
metal-only change can set the revision. It is made in the derivative's own
files (``l4/lu_revision.sv``, ``l4/rtl.patch``), and the block's RTL is
untouched.

Passes and causes
=================

The table lists the passes that decided something, each built by ``make
l4-final`` with the settings of its time. Utilization is the floorplan
check's, of cells, taps and SRAMs over the core, against the project's
bound of 56%. Hold buffers are the delay cells and the hold repair's named
buffers in the final DEF.

==========================================  ============  ==========  ============
Pass                                        Utilization   Hold        Tree stage
                                                          buffers     hold buffers
==========================================  ============  ==========  ============
R12, release 1.3, no spares                 55.66%        3,002       2,113
Spares placed after global placement,       56.20%        3,239       2,305
chains in location order
Same, chains regrouped by clock leaf        55.85%        1,547       1,316
Same, pins from release 1.3's DEF, spares   55.80%        1,401       1,129
closing each chain (commit 9526507)
==========================================  ============  ==========  ============

The first pass with spares routed at 56.20%. Its split against R12 was 0.28
points of spares, 0.17 points more buffers and inverters from repair, 0.08
points more logic (the synthesized netlist grew by 458 cells, 19 um², with
the revision field's read path) and 0.04 points more hold buffers. Scan
links took 1,895 of the 3,217 hold buffers that ``make l4-hold-buffers``
counted. The chains, stitched by place
before the tree exists, joined two leaves of the tree on 14,325 of 24,716
links, and two leaves differ by up to the tree's skew in shift mode. Each
chain is now regrouped by leaf once the tree is built
(``flow/scan_order.tcl``), which leaves 1,765 such links, and the hold
buffers on scan links fell to 81 in the pass with the spares at the head
of each chain. Two other ideas were tried on the way and
taken out: an incremental global placement after the spares were inserted
(56.54%, the tree stage then needed 3,289 hold buffers) and placement
blockages that held the modules' places during global placement (56.28%,
with 1,649 clock buffers against 856).

The floorplan's pin placer moved 287 of the 405 pins with the new netlist,
which the frozen check against release 1.3 failed. The pins now come from
release 1.3's final DEF (``l4/pins.tcl``), and the frozen check of pins and
outline passed on the base.

The first sign-off of the base with the spares at the head of each chain
failed the workload on the final netlist: the reordering had moved a
buffer that also drove the old last register's functional loads. The last
output now reaches ``scan_out`` through the input of the port's own buffer
only, and the power check's workload passed. The equivalence proof then
left the eight spare flip-flops that drove a functional register's scan
input undecided. With the spares closing each chain the proof passed, 6 of
6.

Figures of the base
===================

The figures below are those of commit 9526507's base, which a clean clone
of that commit rebuilt byte for byte (sha256 of the final DEF
e236c8c3721348…), beside release 1.3's run R12. Sign-off figures come
from the run with the record flag, the others from the project's own
checks on the same database.

=================================  ==========================  ===========================
Figure                             Spare base (R13)            Release 1.3 (R12)
=================================  ==========================  ===========================
Cells, synthesized                 84,064                      83,606
Cells, routed, no fill or tap      94,773 (1,175 spares,       93,820
                                   1.24%)
Utilization, floorplan / routed    52.93% / 55.80%             52.89% / 55.66%
Split of routed utilization        SRAMs 22.21, sequential     SRAMs 22.21, sequential
(points)                           18.41, logic 11.78,         18.39, logic 11.74,
                                   buffers and inverters       buffers and inverters
                                   2.60, taps 0.31, spares     2.58, hold buffers 0.43,
                                   0.28, hold buffers 0.22     taps 0.31
Lane column density                44, 45, 45, 46%             45, 44, 45, 46%
Setup at SS, func / shift          +36.5 ps / +3.27 ns         +38.8 ps / +3.28 ns
Hold at FF, both modes             +5.4 ps                     +5.2 ps
Crossing balance, SS / FF          9.3 / 14.3 ps               16.5 / 15.4 ps
Power                              57.56 mW (clock 8.58)       56.75 mW (clock 7.98)
Wire length                        948,241 um                  878,476 um
Vt shares, SLVT cells              RVT 87.8, LVT 8.4,          RVT 89.9, LVT 7.1,
                                   SLVT 3.8%; 3,560 (bar       SLVT 3.0%; 2,809
                                   4,257)
Scan chains                        7 x 3,516, 112              7 x 3,498 to 3,504, 108
Hold buffers, report by class      1,375 (77 on scan links)    2,996 (1,490 on scan links)
Leakage at TT, routed              57.55 uW                    50.27 uW
Die, pins                          as release 1.3, frozen      322.488 x 163.350 um
                                   check passed
=================================  ==========================  ===========================

The wire grew by 7.9%. The regrouped scan links are the likely cause, but
the wire was not measured by net class.

Every check of the derivative's own (``make l4-checks``) passed on the
base: the clock report, leakage, hold buffers by class, the scan shift of
all eight chains, the four-state check, the views read back (0 findings),
the port checks, the reciprocal's paths, the unit benches at four lanes,
the Vt census, the floorplan check, the spare report and its failing
copies. Leakage rose by 14% with 751 more SLVT cells, which repair chose.

Spares
======

``make l4-spares`` passed on the base: 47 modules, 1,175 cells and 140.5
um² on their recorded cells, all unused by the rule of their type, and the
revision reading 1. The largest distance from a site to a spare of each
type, in x plus y, is 28.97 um (OAI21) to 31.97 um (the tie), within the
bound of 33 um. ``make l4-spares-bad`` passed: each of its six copies
failed with its own line. The clock report skips the 47 spare clock gates,
whose enable is on a tie, and failed as it should on a copy with a
functional gate's enable moved to a spare tie ("gate enable
u_egress.g_counter[1].u_count_low_gate.u_icg/ENA is tied to spare_20_tie").

Trial metal-only change
=======================

The metal-only stage (``flow/metal_eco.tcl``, ``make l4-metal``) ran the
trial change ``l4/metal_trial.tcl`` on a copy of the base (the final DEF
of commit 9526507, e236c8c3721348…) in a scratch build folder. It set the revision to 2 by moving the loads of bits 0 and 1
to the other tie of their pairs, put spare_31's two inverters in series on
a net of lane 0 (``_045472_``, from an OA332 to an INVx2 within 3.5 um of
the module), and started one spare flip-flop on each clock by wiring its
module's clock gate enable to the enable of a nearby functional gate and
its D to a nearby register's output: spare_28 on clk beside lane 0's
``l_reg`` group, and spare_21 on lite_clk beside ``u_csr.r_data_q[4]``. No
enable was tied high. The stage cleared ``dont_touch`` on each spare and
net it connected and set it back afterwards. It touched 9 cells with 24
pin edits and rerouted 12 nets. The flow's worst slack before and after
the change is listed below in ps.

===========  ===========  ==========  ==========  =========
Scene        Setup base   Setup now   Hold base   Hold now
===========  ===========  ==========  ==========  =========
SS           24.1         24.1        25.8        25.7
FF           310.7        310.7       9.2         9.2
shift SS     3,262.5      3,262.5     25.8        25.7
shift FF     3,507.0      3,506.9     9.2         9.2
===========  ===========  ==========  ==========  =========

On the inverted net the setup slack at SS went from 579.0 to 560.6 ps and
the hold slack at FF from 63.9 to 72.3 ps. The net of the clk spare's D
kept 23.1 ps of hold at FF (29.3 ps before), and that of the lite_clk
spare 32.9 ps. The sign-off command's run on the trial
(``signoff/duiker_lu_l4_metal.toml``, checks frozen, corners, parasitics,
slack, routing and DRC) passed the frozen check, 3 of 3, with
``keep = ["base_layers", "pins", "outline"]`` against the base, and the
corners, parasitics and slack checks (slack 36 of 36 items, setup and hold
in both modes at SS, TT and FF), routing (6 of 6) and DRC passed, with no
cell added, removed, resized or moved and 14 nets rerouted by the sign-off
command's count (the 12 above and the two revision tie nets that lost their
only load). The verdict is SIGNOFF PARTIAL, since only those checks ran.
Against the base, sign-off setup stayed +36.5 ps at SS in func mode and
went from 314.4 to 312.8 ps at FF, and hold stayed +5.4 ps at FF in both
modes. The started spare flip-flops hold by 22.5 ps (clk) and 31.8 ps
(lite_clk) at FF. The trial's sign-off took 6,605 s with two cores. No
simulation of the trial's netlist was run. The trial is not
released, and nothing it built is committed.

Open sign-off item
==================

The constraint check failed in both modes on the eight ``scan_out``
ports ("8 endpoints are unconstrained"). Each chain now ends on a spare
flip-flop, whose clock gate has its enable on a tie, so in functional mode
its clock is off and the path to the port has no launching clock. In shift
mode the gate's test enable is held at 1 and should pass the clock, but the
check finds the same eight endpoints, so the spare flip-flops are not timed
in shift mode either. A probe with the sign-off timer on the base's
database and the shift mode's constraints as the sign-off run wrote them
read the spare gate's output (``spare_20_icg_0/GCLK``) as a constant 0 and
found no clock at its flip-flops' clock pins, with the enable at 0 from the
tie and the test enable held at 1, where the cell passes the clock. The
functional gates, whose enables are not constant, pass the clock in the
same probe. The kit's model of the gate gives its state by a table of
clock, enable and test enable, and the timer's constant propagation does
not follow it here. This was read from the probe and the Liberty file, not
from the timer's source. With the spares at the head
of each chain, the scan input of the functional register behind the last
spare would by the same reasoning have no launching clock; that layout was
not put to the constraint check, and its equivalence proof failed as
described above. The item is open, and the release run waits for it.
Run R14 (``r14_scan_out_items.rst``) lists the two items as a fault of the
sign-off command's timer, with the project's timing of the ports standing
in.

Not run
=======

No full sign-off of the base, no release run, no rebuild of the ECO of
release 1.2 at this commit, and no mutant or gate-level simulation check of
the base were run. The block's final DEF was rebuilt at commit 9526507 and
equals run R08's byte for byte, and the ECO's was rebuilt at commit 582b879
and equals run R09's.
