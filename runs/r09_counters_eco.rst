..
   ----------------------------------------------------------------------------
   r09_counters_eco.rst  Utilization counters as a functional ECO
   ----------------------------------------------------------------------------

====================================================================
R09 Utilization counters as a functional ECO, release commit 0b87194
====================================================================

This is the release run of release 1.2, and the README's figures for it come
from here. ``make signoff SIGNOFF_FLAGS="-j 4 --release"`` ran as one command
from a clean clone of commit 0b87194 with an empty build folder, in 115
minutes. It rebuilt the final database of release 1.1, whose DEF is byte for
byte run R08's, took the patched RTL into it as a functional ECO, and signed
off both configurations side by side with the release bars.

Both sign-off runs ended in SIGNOFF PASS with the release bars.

- ``duiker_lu``, the block of release 1.1: 29 checks passed, record 17 of 17
  and goals 6 of 6, as in run R08's release run.
- ``duiker_lu_eco``, the ECO: 30 checks passed, the frozen check among them,
  record 17 of 17 and goals 11 of 11 (at most 1,500 cells added, no start
  cell moved, the bench figures of release 1.1, and the limits' own).

Every check of the project's own that ``make signoff`` runs after them
passed: for the block, the clock report, leakage, scan shift, four-state
check, views read back (0 findings), the proof against release 1.0
(equivalent, 18,978 registers), the 12 port-check runs, the Vt census and
the floorplan check; for the ECO, the clock reports of the placed and the
routed ECO, hold buffers by class, scan shift through all eight chains,
four-state check and port checks on the patched copy, views read back (0
findings), the patched unit benches, the proof against release 1.1 and its
failing copy, the Vt census and the floorplan check. The console lines stand
in ``r09_release_excerpt.txt``.

The final DEF of release 1.1 that make rebuilt is byte for byte run R08's,
and the ECO's final DEF is byte for byte the one that the record runs of the
ECO's configuration signed (below).

The change
==========

The patched RTL adds ``lu_usage`` with the counters FACTOR_CYCLES and
RECIP_WAITS, each two 16-bit halves behind gates of their own, the lanes'
``factoring`` and the reciprocal's ``waiting`` outputs, two read entries and
the PARAMS revision (Duiker-LU Specification, Section 15). Synthesized alone,
it gives 65,238 cells against 65,012. The ECO took the cones of 73 new
registers and gates and of the 34 read registers: 618 copied logic cells, 69
scan flip-flops and 4 ICGx4 gates, and removed 204 cells of the old read
multiplexer. Repair of the new paths added one buffer and 15 hold buffers
before routing, and the routed-database stage 5 more hold buffers. The whole
ECO ran in about three minutes at eight threads, the incremental detailed
route in under two.

Trials on the way
=================

A first ECO kept the ICGx1 of the netlist for each gate and placed its 16
flip-flops where their data pulled them. The extracted clock slew at those
flip-flops was 161 ps at SS, and they were clocked 57 ps after the existing
counters' (465 against 408 ps), which would have pulled the crossing group
apart. The gates were taken to ICGx4 and each placed with its flip-flops at
their mean, which gave 46 ps of slew and 16 ps of lag, and the crossing
registers then spread over 27.9 ps at SS against the 30 ps bound.

Partial sign-off runs of the ECO configuration then failed twice, and each
fault was fixed in the ECO scripts before this run.

- ``electrical``: "1 ports meet logic with no buffer or pad between:
  cfg_rready". Hold repair of release 1.1 had taken the port's input buffer
  to a delay cell, and the ECO looked for a buffer only. The new logic now
  joins the net after the port's buffer or delay cell.
- ``parasitics``: "157 of 75893 loaded nets have no or partial parasitics
  (unrouted or open?)", the clock leaf nets of the new flip-flops and their
  outputs. Two faults lay behind it. The netlist edit ran in the session
  before the incremental routing window, so global routing had not marked
  the changed nets; each touched net is now reconnected pin by pin inside
  the window. And the new registers carried bare brackets in their names,
  which the DEF and the extraction read as bus bits, while every register of
  release 1.1 has escaped ones; the new cells now take the escaped form.

Figures
=======

The figures of the ECO's database against release 1.1 (run R08) are listed
below. Both sign-off runs of R09 give them, and the block's rows equal R08's.

.. list-table:: ECO of release 1.2 (R09) against release 1.1 (R08)
   :header-rows: 1

   * - Figure
     - R08 (1.1)
     - R09 (1.2, ECO)
   * - Cells added, removed, resized, start cells moved
     - \-
     - 712, 204, 0, 0
   * - Nets rerouted
     - \-
     - 1,401
   * - Cells, synthesized
     - 65,012
     - 65,238 (patched RTL)
   * - Cells, routed without fill, tap and decap
     - 72,661
     - 73,169
   * - Setup slack at SS, func and shift
     - +39.0 ps, +3.28 ns
     - +39.0 ps, +3.04 ns
   * - Setup slack at FF, func and shift
     - +360.6 ps, +3.51 ns
     - +361.3 ps, +3.40 ns
   * - Hold slack at SS and FF, both modes
     - +8.6 ps, +3.2 ps
     - +7.0 ps, +4.1 ps
   * - Workload power
     - 44.83 mW
     - 44.89 mW
   * - Leakage at TT, routed
     - 40.16 uW
     - 40.30 uW
   * - IR drop, VDD and VSS
     - 0.91%, 1.51%
     - 0.91%, 1.51%
   * - Vt shares, routed (RVT, LVT, SLVT)
     - 87.7%, 9.0%, 3.3%
     - 87.7%, 9.0%, 3.3%
   * - SLVT cells
     - 2,432
     - 2,436
   * - Hold buffers
     - 2,039
     - 2,059
   * - Scan chains
     - 7 x 2,695 on clk, 107 on lite_clk
     - chain 2 at 2,764, the rest as in R08
   * - Crossing registers on clk at SS, spread
     - 188, 21.8 ps
     - 252, 27.9 ps (bound 30)
   * - Crossing balance, clk minus lite_clk, SS and FF
     - 17.4 ps, 12.6 ps
     - 22.1 ps, 15.6 ps (bound 25)
   * - Clock gates, cells with copies
     - 230, 877
     - 234, 881
   * - Wire length
     - 652,650 um
     - 664,240 um

Setup at SS in functional mode is set by the same FMA path in both, which the
ECO did not touch. Shift-mode setup falls by 0.24 ns on the new read
multiplexer's path from ``cfg_rready``, with 3.04 ns to spare. Hold at FF is
set by ``out_tready`` into the egress counter event register in both, and
rose by 0.9 ps, with the small shifts that the new gates' load on the clock
tree brings (the mean clk arrival at the port registers, from which the port
budgets count, moved from 388.4 to 388.6 ps at SS). The routed-database stage
of the ECO added five hold buffers. They stand outside the new cones, on four SRAM write-data
paths in lanes 0 and 1 and on one scan path, whose hold the flow's extraction
of the ECO read below its 8 ps margin. Repair in the ECO's own stage touched
only new cells, with every start cell fixed in size and place, and added one
buffer and 15 hold buffers.

Hold buffers by class, against R08: SRAM input pins 829, scan Q to SI 823,
other registers and gates 233, input ports 171, and three more.

Record
======

A release run needs a record of its figures first. The ECO configuration's
rows in ``runs/signoff.csv`` come from two runs with ``--record`` on the
final ECO database of the working tree, whose DEF R09 rebuilt byte for byte:
one of the logic, timing, layout and deck groups (22 checks passed), and one
of the design, bench, coverage, mutant and gate-level checks (5 passed, and
the goals left out for want of the layout's figures). The block's rows are
those of run R08. R09's record check compared 17 figures of each
configuration and found them within 2%.

Checks
======

The project's own checks of the ECO passed on its database, among them the
following.

- Clock report of the placed ECO, before routing, with the parasitics of
  release 1.1 for start nets and estimates for new ones: every group within
  its bounds, crossing balance 19.1 ps at SS, skew below each new gate at
  most 1.2 ps, worst enable setup +27.0 ps at SS on the high gate of
  RECIP_WAITS. Slew, capacitance and fanout of the placed ECO: no miss.
- Clock report of the routed ECO: within bounds, crossing balance 22.1 ps
  at SS and spread 27.9 ps.
- Scan shift simulation: all eight chains shift, chain 2 with 2,764
  flip-flops, and 875 of the 881 gate cells lie on the chains' clock paths.
- Floorplan check 8 of 8, Vt census within limits (2,436 SLVT cells),
  four-state check and the twelve port-check runs on the patched copy, the
  patched reciprocal and register unit benches.
- ``make equiv-eco``: equivalent, 18,978 registers and macros paired and
  proved, the 41 listed counter registers unpaired, in about 40 s.
  ``make equiv-eco-bad``: not equivalent on the 32 low counter registers of
  the egress whose gate lost its reset term.
- The mutant check of the ECO's configuration (patched RTL and benches)
  caught 93.3% and 90.0%, with the four survivors of release 1.1.

Not run or not met
==================

- The ECO's routed-database stage is the block's own and repaired five
  hold paths outside the new cones.
- At the ports the testbench checks only an upper bound on RECIP_WAITS, so
  a count that is too low fails only the reciprocal's unit bench.
- The survivor of release 1.1 at the start value of the cadence phase has no
  check, and its unit proof ends undecided.
- The proof against release 1.1 covers functional mode, and leaves out the
  counters and the read register, which rest on the testbench.
- The patch of release 1.0's survivor ``factor_last_row_inverted.patch`` no
  longer applies to the RTL of release 1.1 (two of its four hunks fail), so
  ``make mutant-proofs`` fails on it as well as on the undecided proof of the
  cadence phase. Neither target is part of ``make signoff``.
