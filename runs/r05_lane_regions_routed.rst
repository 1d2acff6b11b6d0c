..
   ----------------------------------------------------------------------------
   r05_lane_regions_routed.rst  Lane regions, pin skew and the egress fix
   ----------------------------------------------------------------------------

===================================================
R05 Lane regions and clock pin skew, commit 438321d
===================================================

This is the run that the README's figures come from. Against R04 it changes
three things. The egress output stage loads TUSER and TLAST only with a valid
beat, the constraints add 30 ps of clock pin skew to every path between clk
and lite_clk (63 ps setup and 38 ps hold uncertainty on those paths), and
global placement holds each lane to its own slice. ``make final views
bump-sources picture`` took about 5 minutes with eight threads, and ``make
signoff SIGNOFF_FLAGS="-j 4 --record"`` 105 minutes.

R04 had put lane 0's FMA in the column of lane 1, so that column reached 56%
density after routing, against the plan's 55%. Synthesis is flat and names
only registers, so the new stage script ``flow/lane_groups.py`` gives each
unnamed cell the lane that most of its neighbours belong to. Global placement
then keeps each lane in its slice, below a band of 11.61 um along the north
edge for the shared units, and the regions are removed before the later
stages. Its first version broke ties by the order of a Python set, which
changes from run to run, and two runs of the same inputs gave setup slacks of
+40.1 and +34.1 ps after extraction. Ties now break in netlist order, and the
recorded run is the first with that order.

.. list-table:: Flow figures of R05, after extraction
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - Synthesized cells
     - 83,366
     - 83,659
   * - Setup slack at SS (flow)
     - +30.1 ps
     - +28.4 ps
   * - Hold slack at FF (flow)
     - +9.2 ps clk, +2.1 ps lite_clk
     - +9.7 ps clk, +10.6 ps lite_clk
   * - Lane columns after routing
     - 48%, 56%, 47%
     - 45%, 46%, 46%
   * - Utilization after routing
     - 55.8%
     - 55.7%
   * - Hold buffers
     - 5,072
     - 4,178
   * - Global route
     - no overflow
     - no overflow

The regions cost wire length, since the buses and the reciprocal's requests
now cross a full lane slice to reach the band, but the setup slack stayed
within 2 ps of R04's. A run of the same RTL and constraints without regions
(six threads) ended at +30.0 ps with the middle column at 56%.

.. list-table:: Sign-off figures of R05
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - Setup slack, every mode and corner
     - +40.4 ps
     - +39.7 ps
   * - Hold slack, every mode and corner
     - +0.5 ps
     - +9.4 ps
   * - Power of the workload run
     - 57.3 mW
     - 56.4 mW
   * - Wire length
     - 598,279 um
     - 702,831 um
   * - Static IR drop, VDD and VSS
     - 1.06%, 1.25%
     - 0.94%, 1.06%
   * - Coverage, lines and branches
     - 99.7%, 99.5%
     - 99.7%, 99.5%
   * - Mutants, all and control
     - 96.7%, 85.0%
     - 96.7%, 90.0%
   * - DRC, LVS, routing, gate simulation
     - pass
     - pass

The sign-off command ended in SIGNOFF PASS, 28 checks passed and six not
applicable. Its figures stand in ``signoff.csv`` and its result lines in
``r05_signoff_excerpt.txt``. The project's own checks, which ``make signoff``
runs after it, all pass: the floorplan check (8 of 8), the Vt census (SLVT
3.4%), the clock report (every port group within 8.9 ps at SS, the two clocks
16.6 ps apart at the crossing registers), the scan shift simulation of all
eight chains and the four-state reset check. Leakage at TT is 50.4 uW after
the clock tree and 48.3 uW routed, against 41.2 and 36.7 uW in R04, because
repair chose 3.4% SLVT cells against 2.4%.

The worst hold path at FF is a scan path inside lane 1 (``rq[36]`` to the
scan input of ``search_sbase[1]``). The smallest margin on a crossing path is
the flow's 10.6 ps at FF on ``u_csr.w_data_q[9]``, after the 38 ps hold
uncertainty. The scan shift simulation uses zero-delay cell models and
checks connection and polarity only.

The whole run was then repeated from a clean clone of commit a3869ba, with an
empty build folder, by one command, ``make signoff SIGNOFF_FLAGS="-j 4
--release"`` (106 minutes). Its routed DEF was byte-identical to the recorded
run's, every figure matched ``signoff.csv``, and it ended in SIGNOFF PASS
with 29 checks passed, the record check among them, and the release bars
met. Its result lines stand in ``r05_release_excerpt.txt``.
