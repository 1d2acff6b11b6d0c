..
   ----------------------------------------------------------------------------
   r04_three_lanes_routed.rst  Three-lane design from synthesis to GDS
   ----------------------------------------------------------------------------

==========================================
R04 Three lanes, routed, at commit 60c9582
==========================================

This is the run that the README's figures come from. The RTL at commit
60c9582 was synthesized and taken through every layout stage by ``make
final views picture bump-sources`` with eight threads in 9 minutes. The
flow's own figures, after extraction, are given below.

.. list-table:: Flow figures of R04
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 83,366 (20,487 um2 including six SRAMs)
   * - Core and die
     - 289.0 by 144.45 um, die 293.3 by 148.8 um
   * - Utilization at floorplan
     - 53% by the derivation, 49.5% of the free rows after the SRAM halos
   * - Setup slack at SS after extraction
     - +30.1 ps, TNS 0 (worst at the SRAM address pins of lane 2, bank A)
   * - Hold slack at FF after extraction
     - +9.2 ps (scan input of a reciprocal stage register)
   * - Global route
     - no overflow, setup +24.8 ps and hold +10.1 ps after repair
   * - Detailed route
     - no router violation, no open, no antenna violation
   * - Vt census, routed
     - RVT 92.2%, LVT 5.4%, SLVT 2.4% of 94,428 cells
   * - Leakage at TT, 25 C
     - 41.2 uW after the clock tree (first timing-clean database), 36.7 uW routed

The worst setup paths are the row-address paths into the SRAM address pins,
the known risk of the plan, and the FMA's second stage. The clock report
puts every group of port registers within 13.3 ps of its mean and the two
clocks within 17.1 ps of each other at the crossing registers.

Three causes were found and fixed on the way to this run. The ingress
dealt a bank opened within four cycles of a close with the closing lane
ranked last (mixed-order stream 9,204 cycles a group against the bench's
bound of 8,600, now 7,359). A variable part-select write in the lane gave
wrong data on the mutation flow's reading of the RTL. A second review found
that rst_n cleared the ingress's copy of the lane enables. Each has its own
commit.

The sign-off command was run in full on this database with ``--record``
(88 minutes with four jobs) and ended in SIGNOFF PASS, 28 checks passed and
six not applicable. Its figures stand in ``signoff.csv`` and its result
lines in ``r04_signoff_excerpt.txt``.

.. list-table:: Sign-off figures of R04
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, every mode and corner
     - +40.4 ps
   * - Hold slack, every mode and corner
     - +0.5 ps
   * - Power of the workload run
     - 57.3 mW
   * - Static IR drop
     - VDD 1.06%, VSS 1.25% (limit 2%)
   * - Coverage, mutants, gate simulation
     - pass, from three random starts and all ones on both netlists
   * - DRC, LVS, routing
     - pass

The flow's vectorless power estimate on the run before R04 had put VDD at
12% worst. The sign-off figure comes from the workload's activity, at a
third of that power, and from the bump model's feed points.

Two of the project's own checks fail on this database and stand in
``signoff/pending``. The four-state reset check finds out_tuser and
out_tlast unknown while out_tvalid is low, and the floorplan check finds the
middle lane column at 56% density after routing. The hold margin of 0.5 ps
at the fast corner is the smallest figure of the run.
