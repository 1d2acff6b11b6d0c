..
   ----------------------------------------------------------------------------
   runs.rst  Table of implementation runs
   ----------------------------------------------------------------------------

==================
Duiker-LU run log
==================

1 Runs
======

Each row is one run of the flow that decided something. Slack is in ps at
the slow corner (setup) and the fast corner (hold), in func mode, with ideal
clocks before the clock tree and propagated clocks after it. Area is the
standard-cell area without taps and fill. The slack of R04 to R06 and R08 to R14 is the
sign-off command's, after extraction, and the earlier rows are the flow's. A
dash means the stage did not produce that figure. Each run has a record of its own beside this file.

.. list-table:: Implementation runs
   :header-rows: 1

   * - Run
     - LANES
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - 4
     - synthesis
     - 121,879
     - -
     - -
     - -
     - -
     - -
     - 17,682
     - r01_first_synthesis.rst
   * - R02
     - 4
     - detailed placement
     - 129,300
     - +54
     - 0
     - -
     - -
     - -
     - 20,400
     - r02_first_placement.rst
   * - R03
     - 4
     - clock tree
     - 135,000 (est.)
     - +7.8
     - 0
     - +10.1
     - -
     - -
     - -
     - r03_first_clock_tree.rst
   * - R04
     - 3
     - routed, GDS, sign-off
     - 83,360
     - +40.4
     - 0
     - +0.5
     - 0
     - 0
     - 14,743
     - r04_three_lanes_routed.rst
   * - R05
     - 3
     - routed, GDS, sign-off
     - 83,653
     - +39.7
     - 0
     - +9.4
     - 0
     - 0
     - 14,694
     - r05_lane_regions_routed.rst
   * - R06
     - 3
     - routed, GDS, sign-off
     - 83,653
     - +46.4
     - 0
     - +6.6
     - 0
     - 0
     - 14,453
     - r06_closure_routed.rst
   * - R07
     - 3
     - census of R06's netlists, no build
     - 83,653
     - -
     - -
     - -
     - -
     - -
     - 12,254
     - r07_enable_census.rst
   * - R08
     - 3
     - routed, GDS, sign-off
     - 65,012
     - +39.0
     - 0
     - +3.2
     - 0
     - 0
     - 12,942
     - r08_gated_release.rst
   * - R09
     - 3
     - functional ECO on R08's database, routed, GDS, sign-off
     - 65,238
     - +39.0
     - 0
     - +4.1
     - 0
     - 0
     - 13,001
     - r09_counters_eco.rst
   * - R10
     - 4
     - derivative's first full pass, routed, GDS, sign-off
     - 83,606
     - +35.9
     - 0
     - +4.0
     - 0
     - not run
     - 16,955
     - r10_l4_first_pass.rst
   * - R11
     - 4
     - derivative's closure, routed, GDS, sign-off
     - 83,606
     - +38.8
     - 0
     - +5.2
     - 0
     - 0
     - 16,770
     - r11_l4_closure.rst
   * - R12
     - 3 and 4
     - release 1.3, block, ECO and derivative signed off (figures of the derivative)
     - 83,606
     - +38.8
     - 0
     - +5.2
     - 0
     - 0
     - 16,770
     - r12_release_1_3.rst
   * - R13
     - 4
     - spare-cell base of the derivative, routed; sign-off of the recorded figures, constraint check failed
     - 84,064
     - +36.5
     - 0
     - +5.4
     - 0
     - not run
     - 16,842
     - r13_spare_base.rst
   * - R14
     - 4
     - make signoff of block, ECO and spare base; base open on its two scan_out constraint items, listed as a tool fault
     - 84,064
     - +36.5
     - 0
     - +5.4
     - 0
     - 0
     - 16,842
     - r14_scan_out_items.rst
