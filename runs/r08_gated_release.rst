..
   ----------------------------------------------------------------------------
   r08_gated_release.rst  Clock-gated register groups in a new outline
   ----------------------------------------------------------------------------

===================================================================
R08 Clock-gated register groups in a new outline, commit 5c97d6c
===================================================================

This is the run that release 1.1 and the README's figures come from. Against
R06 it changes the RTL once, to clock every register group of 8 bits or more
through its own gate in place of its load multiplexers (Duiker-LU
Specification, Section 8.1), and fixes a new outline from that netlist.
``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ran from a clean clone of
commit 5c97d6c with an empty build folder, as one command, in about 100
minutes. It ended in SIGNOFF PASS with 28 checks passed, and every check
of the project's own that ``make signoff`` runs passed on it.

RTL and census
==============

The frozen RTL (commit 7f9ff9d) adds 221 gates to the 9 of release 1.0. Its
register-by-register proof against release 1.0's RTL (``make
equiv-release``) paired and proved all 18,978 registers and macros, with the
gates read as enables, in 8 s of checking. A copy whose egress low counter
gate has lost its reset term ended not equivalent on 32 registers (``make
equiv-release-bad``). The census of the synthesized netlist against run R07
is listed below.

.. list-table:: Census of release 1.0 (R07) and of the frozen RTL of 1.1
   :header-rows: 1

   * - Figure
     - R07 (1.0)
     - 1.1
   * - Cells without macros
     - 83,653
     - 65,018
   * - Registers through a hold multiplexer
     - 15,093
     - 3,737
   * - Multiplexer cells, with inverters
     - 23,907
     - 6,236
   * - Groups of 8 bits or more on multiplexers
     - 222
     - 6
   * - Clock gates
     - 9
     - 230

Two RTL faults were found on the way by the proof and by the sign-off
command, and each was fixed before the freeze. Per-entry gates over an
unpacked array renamed or reordered its bits, which the proof showed as 192
unpaired registers in the reciprocal queue and as a difference in the drain
FIFO, where the lane records' slots had been reversed. An unpacked array
written on several gated clocks also read as a memory cell in the sign-off
command's RTL reader, which stopped its ``rtl`` check ("cells in no Liberty
file and no [[macro]]: $mem_v2"). The gated arrays are therefore packed, and
the proof reads their bits under release 1.0's names through a list of the
packed arrays.

Outline
=======

The floorplan stage derives 277.668 x 138.780 um from the netlist at 53%
(11,968 um² of cells at scan size and 8,426.9 um² of SRAMs), and this core is
the new frozen setting. The die is 281.988 x 143.100 um, 40,352 um², against
43,638 um² in R06 and the locked ceiling of 43,639 um². The starting
utilization is 52.93%.

Layout
======

The flow ran every stage in about six minutes at eight threads. The clock
tree is built through the gates, which the detailed placement stage moves to
the middle of their registers. The ECO stage added 365 delay cells and
resized 3, taking hold at FF in the flow from -2.0 to +8.1 ps, and left setup
at +30.5 ps at SS.

Sign-off
========

The sign-off report's main lines are in ``r08_signoff_excerpt.txt``. The
figures against R06 are listed below.

.. list-table:: Figures of R08 against R06
   :header-rows: 1

   * - Figure
     - R06 (1.0)
     - R08 (1.1)
   * - Cells, synthesized
     - 83,653
     - 65,012
   * - Cells, routed without fill, tap and decap
     - 91,165
     - 72,661
   * - Cell area, routed
     - 14,453 um²
     - 12,942 um²
   * - Die
     - 293.328 x 148.770 um, 43,638 um²
     - 281.988 x 143.100 um, 40,352 um²
   * - Core
     - 289.008 x 144.450 um
     - 277.668 x 138.780 um
   * - Utilization, floorplan and routed
     - 52.85%, 55.1%
     - 52.93%, 55.8%
   * - Workload power (clock, sequential, combinational, macros)
     - 56.3 mW (8.5, 19.9, 5.2, 22.7)
     - 44.8 mW (7.0, 10.3, 4.8, 22.7)
   * - Leakage at TT, clock tree and routed
     - 50.1 uW, 50.6 uW
     - 43.8 uW, 40.2 uW
   * - Setup slack at SS
     - +46.4 ps
     - +39.0 ps
   * - Hold slack at FF
     - +6.6 ps
     - +3.2 ps
   * - Static IR drop, VDD and VSS
     - 0.93%, 1.06%
     - 0.91%, 1.51%
   * - Vt shares, routed (RVT, LVT, SLVT)
     - 89.8%, 6.5%, 3.7%
     - 87.7%, 9.0%, 3.3%
   * - SLVT cells, routed
     - 3,378
     - 2,432
   * - Hold buffers
     - 1,459
     - 2,039
   * - Clock gates
     - 9
     - 230
   * - Wire length
     - 700,482 um
     - 652,650 um
   * - Lane column density, placed and routed
     - 43/43/44%, 45/45/45%
     - 42/42/42%, 44/45/46%
   * - Mutant bars (all, control)
     - 96.7%, 90.0%
     - 93.3%, 90.0%

The power falls by 11.5 mW, 20%, almost all of it in the flip-flops'
clock pins (sequential power from 19.9 to 10.3 mW) and in the last level of
the clock tree. Run R07 predicted 42.3 to 42.7 mW. Leakage falls by 10.4 uW,
far more than the 1.5 uW that R07 expected from the multiplexers. RVT
leakage falls by 0.8 uW, LVT rises by 2.5 uW and SLVT falls by 12.1 uW, so
most of the change comes from repair's Vt choices on a smaller netlist, as
finding R11-3 of the design review says. The ground drop rose to 1.51%
because the narrower die has room for three fewer ground bumps.

Hold buffers
============

``make hold-buffers`` counts 2,039 hold buffers against R06's 1,459, split as
below. The rise is on the scan paths: the chains are stitched by location
across registers that now sit below different gates, whose clocks arrive
apart, so a Q to SI hop needs more delay. No hold buffer serves a gate's
enable.

.. list-table:: Hold buffers by path class, routed
   :header-rows: 1

   * - Path class
     - R06
     - R08
   * - SRAM input pins
     - 819
     - 817
   * - Scan Q to SI
     - 286
     - 817
   * - Other registers and gates
     - 271
     - 233
   * - Behind input ports
     - 82
     - 169
   * - Clock crossings
     - 1
     - 1
   * - Several classes
     - 0
     - 2
   * - Clock gate enables
     - 0
     - 0
   * - Total
     - 1,459
     - 2,039

Clock gates
===========

The clock report lists each of the 230 gates with its copies, 877 gate cells
in all. The registers below one gate spread by at most 25.9 ps at SS and
12.3 ps at FF, within the tree's 30 ps bound. From a gate's clock pin to its
registers the tree adds 40 ps on average. The worst enable setup slack is
+98.8 ps at SS (a copy of lane 1's pivot best-value gate, whose enable holds
the 32-bit rank compare) and the worst enable hold slack +62.6 ps at FF, in
both modes, and no enable is reached from an input port.

Own checks
==========

``make signoff`` ran the project's checks after the sign-off command, and each
passed: the clock report (port, crossing and gated registers within their
bounds, every enable met), leakage, the scan shift simulation (all eight
chains through the gates, 871 of the 877 gate cells on their clock paths),
the four-state reset check, the reading of the views (0 findings over six
sessions), the Vt census with at most 3,378 SLVT cells, and the floorplan
check (8 of 8). The proof against release 1.0, the port checks and ``make
tables`` were run on the same RTL in the working checkout, outside this run's
command, and passed with the bench's figures unchanged.

Not run, or weak
================

- Four mutants survive: the drain's order bit (``n[5]`` stuck at 1) and the
  factoring read enable (``rq.ce``), which survived in release 1.0 too, and two
  new ones, an inverted bit of the FMA's alignment shift compare and the reset
  value of the cadence phase. No check was added for them in this release,
  and the proof patches of release 1.0's survivors were not run again.
- The sign-off bench took 36 s for its twelve runs on the RTL, against 20 s in
  release 1.0, since every gated clock is a clock of its own in the
  simulator. The sign-off command notes that over 40 s slows gate simulation
  and mutants.
- Hold at FF has 3.2 ps of slack, down from 6.6 ps, and hold buffers rose to
  2,039. A scan stitch that keeps each gate's registers together was not
  tried.
- The port checks count only in the mutant and coverage checks of the
  sign-off command, and at a release not at all. ``make port-checks`` runs
  them on their own.
- The proof against release 1.0 covers functional mode, with each gate read
  as an enable.

Release run
===========

Release 1.1 is commit c2858f6. It was built and signed off from a clean clone
of that commit with an empty build folder, as one command, ``make signoff
SIGNOFF_FLAGS="-j 4 --release"``, in 90 minutes. Between the recorded commit
and the release commit only documents, the record of this run, and the
make signoff additions (the proof against release 1.0 and the port checks)
changed. Its synthesized netlist and routed DEF are byte-identical to this
run's. It ended in SIGNOFF PASS with 29 checks passed, the record check among
them (17 of 17 figures equal to ``signoff.csv``), goals 6 of 6 and the release
bars met. Every check of the project's own passed on it, the proof against
release 1.0 (equivalent, 18,978 registers) and the twelve port-check runs
among them. Its lines are in ``r08_release_excerpt.txt``.

A clean clone of main ran ``.ci/run`` in 19 minutes and passed.
