..
   ----------------------------------------------------------------------------
   r07_enable_census.rst  Load-enable census and power split of release 1.0
   ----------------------------------------------------------------------------

=====================================================================
R07 Load-enable census and power split of release 1.0, commit ba19ab0
=====================================================================

Release 1.1 replaces the hold multiplexers of wide register groups by clock
gates. Before any RTL changes, this run records where the multiplexers of
release 1.0 are, what they cost in cells, area and power, and what the gated
release should come to. It builds nothing. ``make census`` read the
synthesized netlist, register record, routed netlist and sign-off outputs of
the release build (commit ba19ab0, the databases of the R06 release run) and
wrote ``build/census/enable_census.txt`` in about 4 minutes on one thread.

.. code-block:: text

   make census \
       CENSUS_NETLIST=<release build>/synth/duiker_lu.v \
       CENSUS_REGISTERS=<release build>/synth/registers.tsv \
       CENSUS_ROUTED=<release build>/layout/finish.v \
       CENSUS_SIGNOFF=<release build>/signoff/duiker_lu

Method
======

``scripts/enable_census`` searches back from the D pin of every flip-flop,
through cells that feed nothing else, for a cell that reads the flip-flop's
own output. It evaluates D as a function of that feedback and of the other
inputs, and the register counts as load-enabled where D follows its output
under some condition and never inverts it. That condition is the hold term.
Its inputs are traced back through their own logic to registers and ports
where the cone is small, so that buffered, cloned and complemented copies of
one enable give the same function. Registers of one unit whose hold
functions are equal form a group. The cost of a group is the cell that holds
the feedback term (an ``AO32`` in most cases) and the inverter on ``QN`` that
only it reads, at their SS Liberty area. A group is a candidate for a gate
at eight bits or more, unless its hold reads an input port through logic
alone, in which case it keeps its multiplexers (R11-1).

Registers
=========

The census found the three kinds of register below in the synthesized
netlist of release 1.0.

.. list-table:: Flip-flops of release 1.0 by next-state structure (R07)
   :header-rows: 1

   * - Structure
     - Flip-flops
   * - Recirculate through a hold multiplexer
     - 15,093
   * - Load in every cycle
     - 3,745
   * - Recirculate through other logic only (counters)
     - 134
   * - Total
     - 18,972

As an independent check, synthesis names 15,225 registers with an inferred
load enable. The census finds a hold multiplexer on 15,082 of them. Of the
rest, 123 are counters whose enable synthesis folded into the count, and 20
recirculate through logic that is shared with other registers or lies more
than four cells before D, so the census misses them. It also finds 11
multiplexers that synthesis did not name, where the RTL writes the hold as
logic (``u_csr.w_full_q`` for example).

Groups and their cost
=====================

The hold multiplexers of release 1.0 fall into the classes below. The mux
cells are the cells that hold the feedback term plus the inverters that only
they read. The path cells between such a cell and D may also go but are not
counted.

.. list-table:: Groups by class in release 1.0 (R07)
   :header-rows: 1

   * - Class
     - Groups
     - Registers
     - Mux cells
     - Of which inverters
     - Area (um²)
     - Path cells
   * - Candidate, 8 bits or more
     - 222
     - 11,452
     - 17,717
     - 6,281
     - 1,653.5
     - 820
   * - Narrow, under 8 bits
     - 2,076
     - 3,423
     - 5,961
     - 2,538
     - 592.9
     - 68
   * - Enable reads an input port
     - 14
     - 218
     - 229
     - 15
     - 22.6
     - 107
   * - Total
     - 2,312
     - 15,093
     - 23,907
     - 8,834
     - 2,269.0
     - 995

The plan expected about 12,000 removable multiplexers (R11-5). The census
finds 11,436 in candidate groups, which is close, but each comes with most
of an inverter, so 17,717 cells go rather than 12,000. By unit, with the
three lanes added together, the multiplexers lie as follows.

.. list-table:: Candidate and narrow groups by unit, lanes together (R07)
   :header-rows: 1

   * - Unit
     - Candidate groups
     - Bits
     - Narrow groups
     - Bits
     - Mux cells
   * - ``g_lane[i].u_lane``
     - 60
     - 1,457
     - 186
     - 519
     - 2,768
   * - ``g_lane[i].u_lane.u_drain``
     - 15
     - 1,731
     - 134
     - 552
     - 3,639
   * - ``g_lane[i].u_lane.u_egress_tap``
     - 6
     - 828
     - 4
     - 4
     - 1,092
   * - ``g_lane[i].u_lane.u_factor``
     - 103
     - 5,821
     - 158
     - 267
     - 10,095
   * - ``g_lane[i].u_lane.u_factor.u_pivot``
     - 11
     - 533
     - 18
     - 55
     - 659
   * - ``g_lane[i].u_lane.u_table``
     - 0
     - 0
     - 1,518
     - 1,920
     - 3,832
   * - ``u_csr``
     - 1
     - 8
     - 5
     - 17
     - 113
   * - ``u_egress``
     - 6
     - 321
     - 12
     - 24
     - 483
   * - ``u_ingress``
     - 14
     - 561
     - 34
     - 56
     - 1,025
   * - ``u_recip``
     - 6
     - 192
     - 7
     - 9
     - 201

The widest groups are the pivot-row and row buffer words of ``u_factor``
(128 bits each), the drain FIFO entries (138 bits), the egress tap entries
(138 bits) and the bus tap of each lane (152 bits). The row table keeps its
multiplexers, since every 5-bit entry has an enable of its own. The clock
gates of release 1.0 are the three lane gates, with 14,994 registers behind
them, and the six bank gates, each in front of one SRAM clock pin.

Groups that read an input port
==============================

Fourteen groups have a hold term that reads an input port through logic
alone. They keep their multiplexers, as R11-1 requires.

.. list-table:: Groups whose enable reads an input port (R07)
   :header-rows: 1

   * - Unit
     - Bits
     - Port
     - Registers
   * - ``u_egress``
     - 128
     - ``out_tready``
     - ``out_data_q``
   * - ``u_egress``
     - 9
     - ``out_tready``
     - ``out_user_q``, ``out_last_q``
   * - ``u_egress``
     - 3
     - ``out_tready``
     - ``out_valid_q``, ``entry_valid_q[1:0]`` (one group each)
   * - ``u_csr``
     - 34
     - ``cfg_rready``
     - ``r_data_q``, ``r_resp_q``
   * - ``u_csr``
     - 18
     - ``cfg_wvalid``
     - ``w_data_q``, ``w_strb_q``
   * - ``u_csr``
     - 10
     - ``cfg_arvalid``
     - ``ar_word_q``
   * - ``u_csr``
     - 10
     - ``cfg_awvalid``
     - ``aw_word_q``
   * - ``u_csr``
     - 4
     - ``cfg_arvalid``, ``cfg_rready``, ``cfg_awvalid``, ``cfg_bready``, ``cfg_wvalid``
     - ``ar_full_q``, ``aw_full_q``, ``b_valid_q``, ``w_full_q`` (one group each)
   * - ``u_ingress``
     - 2
     - ``in_tvalid``
     - ``write_pointer_q``

The list is R11-1's, with one addition. ``in_tvalid`` reaches the load
enable of the ingress write pointer in the same cycle, although the timing
section of the plan has every input but a ready go straight into a register.
The group is narrow, so it keeps its multiplexers either way.

Cells, area and outline of the gated release
============================================

With one ``ICGx1_ASAP7_75t_R`` for each of the 222 candidate groups, and the
outline derived as the floorplan stage derives it (53% of the cell area at
scan size plus 8,426.9 um² of SRAMs, twice as wide as tall, whole rows and
lane site steps, 2.16 um margin), the gated release comes to the figures
below.

.. list-table:: Release 1.0 and the prediction for 1.1 (R07)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1, mux cells removed
     - 1.1, path cells removed too
   * - Synthesized cells
     - 83,653
     - 66,158
     - 65,338
   * - Cell area at SS (um²)
     - 12,254.4
     - 10,659.1
     - 10,541.3
   * - Cell area at scan size (um²)
     - 13,637.5
     - 12,042.2
     - 11,924.3
   * - Core (um)
     - 289.008 x 144.450
     - 278.154 x 139.050
     - 277.668 x 138.780
   * - Die area (um²)
     - 43,638
     - 40,498
     - 40,352
   * - Utilization in the frozen core
     - 52.85%
     - 49.03%
     - 48.75%

The derivation gives back release 1.0's frozen core from its own netlist,
which checks it. The plan's figure of about 72,000 cells counted the
multiplexers alone. The gated release should come to about 66,000 cells,
with a core 7.4% smaller in area and a die of about 40,500 um², below the
43,639 um² ceiling. A scratch synthesis of the 1.0 RTL with synthesis's own
clock gating (below) gave 66,044 cells, which supports the lower figure.

Power of the workload
=====================

The census splits the per-instance table of the R06 release sign-off by
class. Clock tree cells are the buffers, inverters and gates between the
clock ports and every clock pin, and the enable multiplexers are the mux
cells of every class, found in the routed netlist the same way.

.. list-table:: Workload power of release 1.0 by class, sign-off table at TT (R07)
   :header-rows: 1

   * - Class
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Clock tree
     - 687
     - 2.917
     - 5.629
     - 0.001
     - 8.547
   * - Flip-flops
     - 18,972
     - 19.333
     - 0.516
     - 0.011
     - 19.860
   * - Enable multiplexers
     - 23,953
     - 0.057
     - 0.032
     - 0.002
     - 0.092
   * - SRAMs
     - 6
     - 3.781
     - 0.159
     - 0.773
     - 4.713
   * - Rest
     - 47,553
     - 1.833
     - 3.225
     - 0.043
     - 5.101
   * - Table total
     - 91,171
     - 27.922
     - 9.562
     - 0.829
     - 38.313

The table sums to 38.313 mW, against 56.313 mW for ``power_mw`` in the
sign-off report. The difference is exactly 18.000 mW, the specification's
3 mW for each of the six SRAMs, which the report adds to the SRAMs' own
table power. With that term, each part of the report equals a class of the
split: ``clock_power_mw`` 8.547 the clock tree, ``sequential_power_mw``
19.860 the flip-flops, ``combinational_power_mw`` 5.192 the multiplexers and
the rest, ``macro_power_mw`` 22.713 the SRAMs, and ``leakage_power_mw``
0.829 the leakage of all classes. The 135,568 fill, tap and decap rows of
the table have no power.

The multiplexers themselves cost only 0.09 mW. The gain of gating lies in
the flip-flops, which are clocked in every cycle whether they load or not.
The table below predicts the workload power with each candidate group
behind its own gate.

.. list-table:: Workload power of the gated release (R07)
   :header-rows: 1

   * - Item
     - mW
   * - Release 1.0 at sign-off
     - 56.313
   * - Multiplexers of candidate groups (internal and leakage, to total)
     - -0.055 to -0.086
   * - Clock pins of gated flip-flops while they hold
     - -10.072
   * - Last clock net of gated flip-flops while they hold
     - -4.108
   * - 221 new gates, clocked in every cycle
     - +0.258 to +0.628
   * - Release 1.1
     - 42.3 to 42.7

The 11,432 registers of the candidate groups in the routed netlist load in
9.2% of the workload's cycles on average. Each register's rate is the
probability of its hold condition in the sign-off activity. For 7,825 of
them the hold has one input and the probability is read directly. For the
others the inputs are taken as independent. Where a register's output
toggles more often than that estimate (924 registers), its toggle rate
bounds the rate from below. A flip-flop that holds costs 1.075 uW at its
clock pin, the median internal power of the 1,955 whose output never
toggled, or its own internal power where that is less. Each gated flip-flop
also saves its share of the last clock net while it holds, 0.393 uW on
average, and each new gate adds one such share and the internal power of an
existing gate (0.775 to 2.450 uW). The routed netlist gives 221 candidate
groups where the synthesized one gives 222.

Check of the census after the change
====================================

The same command will run on the 1.1 netlist, where it lists the clock
gates by unit with the registers behind each and the ports that each gate's
enable reads, and the groups that keep their multiplexers and why. That mode
was tried on a scratch synthesis of the 1.0 RTL, taken from commit ba19ab0,
with synthesis's own clock gating for groups of eight bits or more and
without kept registers. It is not part of the repository. The census of that
netlist found the figures below.

.. list-table:: Census of the scratch netlist with automatic clock gating (R07)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, without SRAMs
     - 66,038
   * - Clock gates
     - 1,574 (1,565 new)
   * - Flip-flops behind a gate
     - 17,598 of 18,909
   * - Groups left with multiplexers
     - 2,229, all narrow or reading a port
   * - Candidate groups left
     - 0
   * - Gates whose enable reads an input port
     - 30 (``out_tready``, ``cfg_rready``, ``cfg_wvalid``, ``cfg_awvalid``, ``cfg_arvalid``)

Synthesis gated the egress output stage and the AXI4-Lite registers, which
R11-1 rules out, and the census names each such gate by the port that its
enable reads. The RTL gates of release 1.1 must leave those groups alone.

Failures and what was not run
=============================

- The census was seen to fail on bad inputs. A netlist with no flip-flops
  gave ``no flip-flops``, the release netlist cut at 6 MB gave ``does not
  end with endmodule, so it is truncated or not a netlist``, and a sign-off
  folder without a power table gave ``no such file``. Each exited with 2
  and wrote no report.
- Groups follow the hold function, not the RTL. Where synthesis merged a
  register's enable with its next-state logic, the hold found differs from
  bit to bit and one RTL register comes out in several groups, for example
  ``rd_desc`` of each lane in 13 to 19 groups, ``best_rank``,
  ``count_high_q`` and ``remaining``. Of such registers 188 bits fall into
  narrow groups, and their RTL enable has to be read from the source before
  they are ruled out. Section 7 of the report lists every RTL register in
  more than one group. Most are arrays whose words have their own enables
  (``record_sequence``, ``entry_data_q``), which is correct.
- The 20 enabled registers that the census misses, and the 995 path cells,
  are not in the cost.
- The power prediction assumes that a gated flip-flop costs nothing at its
  clock pin while it holds and that the clock tree above the new gates is
  unchanged. No gated netlist was placed, routed or signed off, and its
  timing, the equivalence proof of R11-2 and leakage (R11-3) are not
  predicted here.
- The plan's floorplan section still speaks of eight SRAMs. The netlists
  and the report hold six, three lanes of two banks.
