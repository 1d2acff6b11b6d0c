..
   ----------------------------------------------------------------------------
   design_review.rst  Findings of the plan review and their cover
   ----------------------------------------------------------------------------

=======================
Duiker-LU Design Review
=======================

1  Findings
===========

The plan of the Duiker-LU Specification was reviewed once before design work,
by reviewers who saw only the block's requirements and the plan. Each finding
was shown as a concrete failing case, and the plan was changed as stated.

The covering runs are bench runs and flow runs. Bench runs are named by their
``+test`` argument: |workload|, |orders|, |special|, |errors|,
|backpressure|, |mixed|, |reset|, |timeout|, |config|, |registers|, and
|random| with seeds 1 and 2. All twelve pass at commit 6e2244c, which gave
the figures below. The one RTL change since then (commit 60c9582) keeps the
ingress's copies of the configuration through ``rst_n`` and leaves the
schedule alone. Flow runs are named as in the table of runs in ``runs/``,
where run R04 is the routed run of the frozen RTL at three lanes.

The findings, their fixes, the runs that cover them and the results are
listed below.

+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| ID    | Severity | Failing case                 | Fix                          | Covered by                 | Result                     |
+=======+==========+==============================+==============================+============================+============================+
| DR-1  | serious  | A 32x32 whose step-0 pivot   | Each word carries its        | |special| with the pivot   | passes, bit for bit        |
|       |          | is row 31, the last row      | physical address from read   | in the last row updated,   |                            |
|       |          | updated. The pivot is known  | to write-back, and a row is  | in a 32x32 and inside an   |                            |
|       |          | at t+5 but the row is        | read for step k+1 only after | 8x8 batch, bit for bit     |                            |
|       |          | written back until t+35, so  | every write-back of step k   | against the model          |                            |
|       |          | the table swap sends the     | of its slot (Duiker-LU       |                            |                            |
|       |          | later write-backs of logical | Specification, Section 6.4). |                            |                            |
|       |          | row 31 to physical row 1 and |                              |                            |                            |
|       |          | the pivot-row load reads     |                              |                            |                            |
|       |          | words not yet written. An    |                              |                            |                            |
|       |          | 8x8 batch with row 7 as      |                              |                            |                            |
|       |          | pivot fails alike.           |                              |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-2  | serious  | A registered out_tready      | Readies drive the load       | |backpressure| with random | both bench runs pass.      |
|       |          | loses the beat shown when    | enable of their output stage | out_tready including both  | Sign-off timing of run R04 |
|       |          | ready goes 1, 1, 0 and sends | directly, which leaves about | patterns, |registers| with | has not yet been made      |
|       |          | one beat twice when it goes  | 520 ps on clk and 890 ps on  | random cfg_rready and      |                            |
|       |          | 0, 1, 1. cfg_rready and      | lite_clk (Duiker-LU          | cfg_bready, and the port   |                            |
|       |          | cfg_bready fail alike.       | Specification, Section       | budgets in sign-off timing |                            |
|       |          |                              | 11.1). All other ports stay  |                            |                            |
|       |          |                              | registered at the edge.      |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-3  | serious  | With the timeout at 0 and    | The ingress reads the        | |timeout| with a partial   | passes                     |
|       |          | three 8x8 waiting in an open | timeout in every cycle and   | batch closed by the        |                            |
|       |          | bank, a timeout written      | closes at or above it, the   | timeout, a timeout written |                            |
|       |          | later applied only at the    | reset value is 64, and the   | while a bank is open, and  |                            |
|       |          | next close, which never      | idle count runs only between | a gap inside a matrix      |                            |
|       |          | came. A gap inside a matrix  | matrices.                    | longer than the timeout    |                            |
|       |          | longer than the timeout also |                              |                            |                            |
|       |          | closed a bank mid-matrix.    |                              |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-4  | serious  | Orders 32, 16, 8 and 4       | A bank opens in the lane     | |mixed| printing its       | 7,359 cycles a group       |
|       |          | repeating with a fixed lane  | whose queued work ends       | cycles per group, checked  | against the bound of 8,600 |
|       |          | rotation put every 32x32 on  | first, ties to the lowest    | against the bound of the   | at three lanes             |
|       |          | lane 0, so four lanes ran    | lane, and a FIFO of 2 LANES  | Duiker-LU Specification,   |                            |
|       |          | 1.8 times slower than three. | lane numbers keeps results   | Section 6.5                |                            |
|       |          |                              | in arrival order.            |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-5  | serious  | With registered lane taps,   | Each egress tap is an        | |backpressure| draining    | |backpressure| passes, and |
|       |          | egress backpressure reaches  | elastic stage of two entries | full 8x8 batches from all  | lane_cycles_8x8 is 1,689   |
|       |          | lane 0 two to three cycles   | with a registered ready. The | lanes, and lane_cycles_8x8 | against 2,000              |
|       |          | late, about nine beats in    | ingress bus has no           | in |workload| at full      |                            |
|       |          | flight against a two-entry   | backpressure.                | egress rate                |                            |
|       |          | skid buffer. Credits instead |                              |                            |                            |
|       |          | cut the egress to a third of |                              |                            |                            |
|       |          | a beat a cycle, which breaks |                              |                            |                            |
|       |          | the 8x8 budget.              |                              |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-6  | serious  | Point feeds at 50 um bumps   | Each bump is modelled as     | sign-off ir check with     | open. Not yet measured by  |
|       |          | read 2.7% drop at 1.6 W/mm²  | points along the M9 straps   | those feed points, per     | sign-off. A vectorless     |
|       |          | in ASAP7. The macro band     | under its 16 um pad, 50 um   | rail, against 2%           | estimate on the routed     |
|       |          | carries 24 mW of SRAM and    | apart per rail, with dense   |                            | database before run R04    |
|       |          | about 9 mW of flip-flop      | M5 straps over the SRAMs     |                            | gave 12% at the worst cell |
|       |          | clock power, 1.44 W/mm²,     | (Duiker-LU Specification,    |                            | and 2.1% on average on VDD |
|       |          | which scales to 2.4%.        | Section 10).                 |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-7  | serious  | At LANES = 5, ten macros and | The column width follows the | floorplan check and the    | run R04 at three lanes:    |
|       |          | five 32 um columns need 327  | frozen outline, the          | density of each lane       | core 289.0 x 144.5 um,     |
|       |          | um against a 290 um core,    | pivot-row and operand        | column at every placement, | columns 62.9 um wide at    |
|       |          | and at LANES = 4 the row has | buffers move to the north    | runs R02 (four lanes) and  | 45%, 52% and 44% after     |
|       |          | only 8 um to spare.          | strip, and a LANES value     | R04 (three lanes)          | placement, and all 8       |
|       |          |                              | whose lane cannot be held at |                            | checks pass. After routing |
|       |          |                              | 55% density is not used.     |                            | the middle column is at    |
|       |          |                              |                              |                            | 56%                        |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-8  | serious  | If each row issues its       | The next row's first word is | lane_cycles_32 and         | lane_cycles_32 is 12,117   |
|       |          | multiplier and waits the FMA | read and its multiplier      | lane_cycles_8x8 in         | against 13,000, and        |
|       |          | latency before its updates,  | issued at least L cycles     | |workload|, against the    | lane_cycles_8x8 is 1,689   |
|       |          | eight 8x8 take about 2,040   | ahead, with two word buffers | limits                     | against 2,000              |
|       |          | cycles (limit 2,000) and a   | and two multiplier           |                            |                            |
|       |          | 32x32 about 12,600.          | registers.                   |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-9  | serious  | A finite pivot above 2^126   | A reciprocal-underflow flag  | |special| with pivots      | passes                     |
|       |          | (1e38, for example) has a    | in the status beat, raised   | above 2^126                |                            |
|       |          | reciprocal below 2^-126,     | like the zero-pivot flag     |                            |                            |
|       |          | which flushes to zero. Every | with the schedule unchanged, |                            |                            |
|       |          | multiplier of that column    | and in the model too.        |                            |                            |
|       |          | becomes zero, the factors    |                              |                            |                            |
|       |          | are wrong, and nothing is    |                              |                            |                            |
|       |          | flagged.                     |                              |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-10 | minor    | Column 0 never passes        | Step 0 reads word 0 of every | |orders| and |random|      | all three runs pass        |
|       |          | through the FMA, so the      | row of each slot through the | (seeds 1 and 2), whose     |                            |
|       |          | compare that watches column  | compare, and the budgets     | first pivots are mostly    |                            |
|       |          | k+1 has nothing to find the  | count it.                    | not in row 0               |                            |
|       |          | first pivot from.            |                              |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-11 | minor    | Orders 0, 3, 33 and 63 gave  | Orders below 4 are taken as  | |errors| with orders 0, 3, | passes                     |
|       |          | a slot count of zero or a    | 4 and above 32 as 32, an     | 33 and 63 and with early   |                            |
|       |          | division by zero, so no bank | early or late TLAST is       | and late TLAST             |                            |
|       |          | could take the matrix.       | padded or cut, each sets the |                            |                            |
|       |          |                              | malformed flag, and every    |                            |                            |
|       |          |                              | matrix gives one result.     |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-12 | minor    | The kit's model of           | The project keeps its own    | all bench runs on RTL with | every bench run passes on  |
|       |          | fakeram_256x128 ORs each     | plain-write model of the     | that model, and the        | RTL. Gate simulation of    |
|       |          | write into the old word, so  | SRAM and names it as the     | sign-off gatesim check on  | the frozen design in       |
|       |          | an in-place update of 3.0 to | macro's model.               | the netlists               | sign-off has not yet been  |
|       |          | 2.5 stores 3.5.              |                              |                            | made                       |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-13 | minor    | Building the whole FMA in    | FMAs in LVT and RVT, with    | Vt census at every placed  | run R04 after routing:     |
|       |          | SLVT puts 43% of the cells   | SLVT only on paths that      | and routed database        | 92.2% RVT, 5.4% LVT and    |
|       |          | in SLVT, above the 32% cap.  | still fail, aiming at 20% of |                            | 2.4% SLVT. Run R02 at four |
|       |          |                              | the block or less.           |                            | lanes: 90.8% RVT, 6.5% LVT |
|       |          |                              |                              |                            | and 2.7% SLVT              |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| DR-14 | minor    | The unit table summed to     | Figures corrected.           | cell count by unit in the  | run R01: 121,879 cells and |
|       |          | 52,200 cells, not 51,000,    |                              | first synthesis run        | 28,358 registers at four   |
|       |          | and eight 8x8 have 56        |                              |                            | lanes, registers by group. |
|       |          | slot-steps, not 64.          |                              |                            | Run R04: 83,366 cells at   |
|       |          |                              |                              |                            | three lanes, registers by  |
|       |          |                              |                              |                            | unit (Duiker-LU            |
|       |          |                              |                              |                            | Specification, Section     |
|       |          |                              |                              |                            | 1.2)                       |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+

DR-6 stays open, because it has no sign-off measurement and the estimate
that exists is far above 2%. DR-2 and DR-12 wait for the sign-off timing and
the gate simulations of run R04. The fixes are stated as reviewed, and the
Duiker-LU Specification gives the design as built.

2  Changes After the Review
===========================

Four changes made during design alter the architecture that was reviewed. They
are listed below with the runs that cover them.

+--------------------------------+------------------------------------+------------------------------+--------------------+
| Change                         | Plan as reviewed, and reason       | Covered by                   | Review             |
+================================+====================================+==============================+====================+
| Fixed four-cycle word cadence. | The plan fixed no slot per word.   | |workload|, and |orders|     | second round       |
| Every word of a row takes four | The fixed slot gives a schedule    | with every order identical   |                    |
| cycles, with one read and one  | that depends only on order and     | on repeat                    |                    |
| write of the bank port, and    | capacity, and leaves two port      |                              |                    |
| the phase restarts with each   | cycles a word for read-ahead and   |                              |                    |
| bank.                          | pivot-row loads.                   |                              |                    |
+--------------------------------+------------------------------------+------------------------------+--------------------+
| Pivot-row store split into     | Two buffers of 32 elements a lane, | |special| with the pivot in  | second round       |
| halves. One buffer of eight    | which run R01 found at 8,192       | the last row updated,        |                    |
| words a lane holds two pivot   | registers for four lanes. A row    | |orders| and |workload|      |                    |
| rows of up to four words, one  | longer than four words occurs only |                              |                    |
| in each half, or one longer    | in a one-slot bank, whose next     |                              |                    |
| row in the whole buffer.       | pivot row loads after the last use |                              |                    |
|                                | of the current one.                |                              |                    |
+--------------------------------+------------------------------------+------------------------------+--------------------+
| Three lanes.                   | The plan started from four, and    | runs R01 and R04, and        | second round       |
|                                | its own rule set three from the    | |mixed| against 8,600 cycles |                    |
|                                | first synthesis (run R01).         | a group                      |                    |
+--------------------------------+------------------------------------+------------------------------+--------------------+
| Ingress skid buffer of three   | The plan's ingress took a beat in  | every bench run, which       | second round       |
| entries and a settle wait. No  | every cycle within a matrix.       | counts the matrices inside   |                    |
| bank opens until every lane's  | Without the wait a bank opened     | which in_tready fell and     |                    |
| rank includes the work just    | just after a close was dealt to    | holds each to at most three  |                    |
| given, and in_tready can fall  | the closing lane, and |mixed|      | beats before the fall        |                    |
| after the first three beats of | measured 9,204 cycles a group      |                              |                    |
| a matrix of a new order        | against 8,600.                     |                              |                    |
| (Duiker-LU Interface, Section  |                                    |                              |                    |
| 3.1).                          |                                    |                              |                    |
+--------------------------------+------------------------------------+------------------------------+--------------------+

These changes had a second review, by reviewers with no part in them, who
worked cases through the RTL by hand (cycle budgets at three lanes with the
worst reciprocal contention, the write-back and read-ahead hazards at orders 16
and 17, the half switch of the pivot-row store, the in-order window with six
banks, ingress order changes and timeouts, and the floorplan at three lanes).
They found no fault in the cycle budgets or in the data path. Their findings
are listed below.

+------+----------+------------------------------------+------------------------------------+------------------------------+
| ID   | Severity | Failing case                       | Fix                                | Covered by                   |
+======+==========+====================================+====================================+==============================+
| R2-1 | minor    | Lane 0 disabled in CONTROL, then   | The ingress's copies of the        | |reset|, with lane 0         |
|      |          | rst_n alone. The ingress reset its | configuration follow the registers | disabled and a first beat in |
|      |          | copy of the lane enables to zero,  | in every cycle, reset or not       | the first cycle after rst_n  |
|      |          | read as all lanes, so a matrix     | (commit 60c9582).                  |                              |
|      |          | taken in the first cycle after     |                                    |                              |
|      |          | reset opened its bank in lane 0.   |                                    |                              |
+------+----------+------------------------------------+------------------------------------+------------------------------+
| R2-2 | minor    | CONTROL written two edges before a | None in the RTL. The interface     | |config|                     |
|      |          | bank opens: the bank takes the new | states that lane_enable acts one   |                              |
|      |          | slot_limit but a lane chosen with  | clk edge later than slot_limit.    |                              |
|      |          | the old lane enables.              |                                    |                              |
+------+----------+------------------------------------+------------------------------------+------------------------------+
| R2-3 | minor    | Order change with a free bank      | None in the RTL. The interface     | every bench run, which holds |
|      |          | elsewhere: three beats are taken,  | gives when in_tready falls between | in_tready to that rule       |
|      |          | then in_tready is low for four     | and within matrices.               |                              |
|      |          | cycles while the ranks settle,     |                                    |                              |
|      |          | which the interface did not allow. |                                    |                              |
+------+----------+------------------------------------+------------------------------------+------------------------------+
| R2-4 | minor    | The specification still gave four  | The specification was brought to   | |mixed|                      |
|      |          | lanes, two pivot-row buffers and a | three lanes, the split store and   |                              |
|      |          | mixed-order bound of 6,500 cycles, | the derived bound of 8,600 cycles  |                              |
|      |          | which the measured 7,359 exceeds.  | a group.                           |                              |
+------+----------+------------------------------------+------------------------------------+------------------------------+

3  Second Review of the Plan
============================

A second review read the plan and the block's requirements again, without
running anything, and raised three cases. Each was given a directed test or
a timing check on the design as it stood. They are listed below.

+------+------------------------------------+------------------------------------+------------------------------+
| ID   | Case                               | Outcome                            | Covered by                   |
+======+====================================+====================================+==============================+
| P2-1 | lite_clk has its own divider and   | Fixed in the constraints. The      | sign-off timing of run R05   |
|      | tree outside the block, so its pin | specification allows 30 ps between | in both modes, and the       |
|      | can lag or lead clk. A crossing    | the pins in either order, every    | crossing paths of run R04's  |
|      | path signed off with a few ps of   | crossing path carries it on top of | routed database timed again  |
|      | hold slack then fails in silicon,  | the uncertainty in both directions | with the new constraints     |
|      | and the top level can neither see  | (63 ps setup, 38 ps hold), and the | (worst hold 12.1 ps at FF)   |
|      | nor repair it inside the macro.    | integration notes hand the limit   |                              |
|      |                                    | to the top level.                  |                              |
+------+------------------------------------+------------------------------------+------------------------------+
| P2-2 | diag(1, 1, 1, 0) of order 4: the   | Already handled. The status flags  | |special|: diagonal cases    |
|      | last pivot takes no reciprocal, so | zero and NaN cover all n pivots,   | with the last pivot zero,    |
|      | a lane that flags only the pivots  | the last as step n − 1, and the    | subnormal, NaN and 2^127,    |
|      | it divides by reports the singular | underflow flag covers steps 0 to   | and rank n − 1 matrices of   |
|      | matrix clean. The underflow flag   | n − 2 only (Specification,         | orders 4, 8 and 32. A copy   |
|      | was open for a last pivot above    | Section 4). The RTL and the model  | of the RTL that raises no    |
|      | 2^126.                             | both did so.                       | flag at the last step fails  |
|      |                                    |                                    | them.                        |
+------+------------------------------------+------------------------------------+------------------------------+
| P2-3 | A first pivot row holding a        | Already handled. The ingress       | |special|: that row at       |
|      | subnormal and a NaN becomes U row  | flushes subnormals as it writes    | physical rows 0 and 2, and a |
|      | 0, which never passes the FMA, so  | the bank (Specification, Section   | pivot row of order 32 with   |
|      | its bits leave as stored.          | 2), and an element that never      | subnormals of both signs and |
|      |                                    | passes the FMA keeps its NaN       | six NaN payloads. A copy of  |
|      |                                    | payload (Section 3). The model     | the RTL without the flush    |
|      |                                    | reads its input the same way.      | fails them.                  |
+------+------------------------------------+------------------------------------+------------------------------+

4  Review of the Routed Design
==============================

A reading of the routed design of run R05 (its scripts, constraints,
sign-off configuration and run records) raised four findings. Each was
settled at its cause in run R06, as listed below.

+------+------------------------------------+------------------------------------+------------------------------+
| ID   | Finding                            | Outcome                            | Covered by                   |
+======+====================================+====================================+==============================+
| C-1  | The floorplan stage derived core   | Fixed. The frozen core (289.008 by | run R06, whose floorplan     |
|      | and die from each netlist, so a    | 144.450 um) and margin are fixed   | reports 52.85%, and a copy   |
|      | repair or a new synthesis would    | floorplan settings. The stage      | of the settings with a core  |
|      | move the die of the frozen macro.  | reports the outline the netlist    | 140.4 um tall, which stopped |
|      |                                    | would derive and stops when the    | at 54.38%. The floorplan     |
|      |                                    | netlist starts above 53% of the    | check compares the placed    |
|      |                                    | frozen core or the core is off the | core with the settings.      |
|      |                                    | grid.                              |                              |
+------+------------------------------------+------------------------------------+------------------------------+
| C-2  | Three mutants survived the mutant  | Still open. Each is named in the   | ``make mutant-proofs``: all  |
|      | check and no record named them.    | record of run R06 and kept as an   | three undecided within their |
|      |                                    | RTL patch. No bench case can show  | budget of 1,500 s. Every     |
|      |                                    | them at the ports, and a proof of  | bench run passes on each     |
|      |                                    | each against the RTL ended         | patched copy.                |
|      |                                    | undecided, so they stay survivors. |                              |
+------+------------------------------------+------------------------------------+------------------------------+
| C-3  | Run R05 carried 4,178 hold         | Fixed. Hold repair padded every    | ``make hold-buffers`` on the |
|      | buffers, about 5% of its cells.    | end under a 10 ps margin, and also | databases of R05 and R06:    |
|      |                                    | ends that met it, and the dont-use | 1,459 hold buffers in R06    |
|      |                                    | patterns barred the kit's delay    | (819 at SRAM inputs, 286     |
|      |                                    | cells. Repair before routing now   | scan, 271 other, 82 input    |
|      |                                    | keeps 4 ps, pads only the ends     | port, 1 crossing) against    |
|      |                                    | that miss it and may use the HB    | 4,178, with sign-off hold at |
|      |                                    | delay cells.                       | FF of +6.6 ps.               |
+------+------------------------------------+------------------------------------+------------------------------+
| C-4  | Nothing repaired the routed        | Fixed. An ECO stage between        | run R06: the ECO added 104   |
|      | database on its extracted          | detailed routing and finish        | delay cells and resized 29,  |
|      | parasitics, so a late violation    | extracts, repairs setup, hold and  | taking hold at FF from 2.0   |
|      | would have been fixed by hand.     | electrical limits, reroutes the    | to 8.2 ps in the flow, and   |
|      |                                    | changed nets and reports what it   | routed with no violation     |
|      |                                    | changed.                           | (``eco_changes.rpt``).       |
+------+------------------------------------+------------------------------------+------------------------------+

5  Review of Release 1.1
========================

Release 1.1 clocks register groups through gates of their own in place of
their load multiplexers (Duiker-LU Specification, Section 8.1). The plan of
the change had one review pass before work, which read the plan, the
specification and the released design's RTL, constraints and run records.
Each finding was checked against those files, and the plan was changed as
stated. Run R07 is the census of release 1.0 before the change, and run R08
the routed and signed-off design of release 1.1.

+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| ID    | Severity | Failing case                 | Fix                          | Covered by                 | Result                     |
+=======+==========+==============================+==============================+============================+============================+
| R11-1 | serious  | The egress output stage      | A group whose load condition | The census before and      | Kept on multiplexers as    |
|       |          | loads on ``out_tready`` and  | reads an input port in the   | after, which names each    | the census names them (14  |
|       |          | the read data on             | same cycle keeps its         | kept group; sign-off port  | groups, 218 bits, in R07,  |
|       |          | ``cfg_rready``. A registered | multiplexers. Every other    | timing of ``out_tready``,  | 13 groups in 1.1,          |
|       |          | ready loses or repeats a     | enable is logic of registers | ``cfg_rready`` and         | Specification 8.2). Port   |
|       |          | beat, and a gate driven from | and is timed as a            | ``cfg_bready``; the clock  | timing met in R08 (116.5   |
|       |          | the pin moves the capture to | clock-gating check.          | report, which fails on an  | ps least setup margin,     |
|       |          | the gate's earlier clock pin |                              | enable reached from a      | in_tvalid). No enable      |
|       |          | and adds its enable setup to |                              | port; |backpressure| and   | reached from a port. Both  |
|       |          | a budget of about 520 ps.    |                              | |registers|                | runs pass.                 |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R11-2 | serious  | A gate whose enable leaves   | The RTL of 1.1 is proved     | ``make equiv-release``     | Equivalent, 18,978         |
|       |          | out the reset term keeps     | equal to the RTL of 1.0,     | against commit ba19ab0,    | registers paired and       |
|       |          | ``out_tuser`` at the last    | register by register, before | and ``make                 | proved. The bad copy ends  |
|       |          | beat's code after ``rst_n``, | the freeze. Port checks      | equiv-release-bad``; the   | not equivalent (32         |
|       |          | where 1.0 shows 0. The       | beside the locked bench read | port checks in ``make      | registers). Port checks    |
|       |          | netlist proofs compare 1.1   | the outputs after each reset | port-checks`` and in the   | pass in all twelve runs    |
|       |          | with itself, and the bench   | and while valid is low.      | mutant check               | and fail on a copy whose   |
|       |          | reads outputs only while     |                              |                            | TUSER keeps its value      |
|       |          | valid is high.               |                              |                            | through rst_n.             |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R11-3 | serious  | Removing the multiplexers    | Leakage is reported with its | Vt census and leakage of   | Routed leakage 40.2 uW in  |
|       |          | saves about 1.5 uW of        | expected change. The release | both databases in run R08, | R08 against 50.6 uW in     |
|       |          | 50.6 uW of leakage, while    | bars are fewer cells, less   | against R06                | R06. RVT cells give 0.8 uW |
|       |          | R05 to R06 gained 2.3 uW     | workload power and no more   |                            | less, near the 1.5 uW      |
|       |          | from 196 SLVT cells on the   | SLVT cells than the 3,378 of |                            | expected from the          |
|       |          | same RTL, so a leakage bar   | 1.0.                         |                            | multiplexers. SLVT gives   |
|       |          | would judge repair, not      |                              |                            | 12.1 uW less (2,432 cells  |
|       |          | gating.                      |                              |                            | against 3,378) and LVT 2.5 |
|       |          |                              |                              |                            | uW more, from repair's     |
|       |          |                              |                              |                            | choices. All three release |
|       |          |                              |                              |                            | bars are met.              |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R11-4 | serious  | Moving each gated enable     | The locked bench stays as it | The sign-off mutant check  | Both bars pass, 93.3% and  |
|       |          | into a gate moves the mutant | is. Added checks stand in a  | at both bars, with the     | 90.0% by the locked bench  |
|       |          | draw, and a survivor in a    | new bench file bound to the  | port checks as an extra    | alone. Four survivors,     |
|       |          | reset term changes outputs   | ports.                       | bench                      | listed in the R08 record   |
|       |          | only while valid is low.     |                              |                            | and the Integration Notes: |
|       |          |                              |                              |                            | two of release 1.0 and two |
|       |          |                              |                              |                            | new (an FMA shift compare  |
|       |          |                              |                              |                            | bit, the reset value of    |
|       |          |                              |                              |                            | the cadence phase). None   |
|       |          |                              |                              |                            | was given a new check in   |
|       |          |                              |                              |                            | this release.              |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R11-5 | minor    | The savings were scaled from | The estimate is about 12,000 | Census of release 1.0's    | R07: 11,436 multiplexers   |
|       |          | run R01's 21,700             | removable multiplexers and   | synthesized netlist before | (17,717 cells with their   |
|       |          | multiplexers, before the     | about 72,000 cells.          | any change (run R07)       | inverters) in 222 groups   |
|       |          | pivot-row buffer was cut     |                              |                            | of 8 bits or more, and     |
|       |          | down, and counted registers  |                              |                            | about 66,000 cells         |
|       |          | that load in every cycle.    |                              |                            | predicted. The frozen RTL  |
|       |          |                              |                              |                            | synthesizes to 65,018      |
|       |          |                              |                              |                            | cells.                     |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+

6  Review of Release 1.2
========================

Release 1.2 adds the FACTOR_CYCLES and RECIP_WAITS counters as a functional
ECO on the final database of release 1.1 (Duiker-LU Specification, Section
15). The plan of the change had one review pass before work, which read the
plan, the specification, the interface and the released design's RTL, bench,
constraints and run records. Each finding was checked against those files,
and the plan was changed as stated. Run R09 is the release run, which signs
off release 1.1 and the ECO.

+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| ID    | Severity | Failing case                 | Fix                          | Covered by                 | Result                     |
+=======+==========+==============================+==============================+============================+============================+
| R12-1 | serious  | A lone 32x32 on an idle      | The counted interval is the  | ``make factor-table``,     | F(n, S) matches all 95     |
|       |          | block was to be checked      | bank's factoring state. The  | bench runs |orders|,       | pairs of order and slot    |
|       |          | against the specification's  | specification gives F(n, S)  | |config|, |reset| and      | capacity to the cycle.     |
|       |          | factor time, which is an     | exactly (Section 6.7) and    | |registers| of the patched | Every order on lane 0,     |
|       |          | estimate (11,989 cycles for  | the interface lists it by    | bench, and the patched     | odd orders on lane 1 and   |
|       |          | a 32x32, against 12,144 in   | order (Section 5.1). The     | reciprocal unit bench      | even ones on lane 2 with   |
|       |          | the lane's table). A lone    | bench checks every order, on |                            | slot limits add exactly    |
|       |          | matrix always goes to lane   | lanes 1 and 2 as well (by    |                            | F. Copies that OR the      |
|       |          | 0, so a counter that drops   | lane_enable), and cases with |                            | lanes or drop lanes 1 and  |
|       |          | lanes 1 and 2, or ORs the    | two lanes at once. The       |                            | 2 fail |reset| and         |
|       |          | lanes, passed every stated   | reciprocal's unit bench      |                            | |config|. A RECIP_WAITS    |
|       |          | check.                       | checks the waiting lanes     |                            | that undercounts fails     |
|       |          |                              | cycle by cycle.              |                            | only the unit bench.       |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R12-2 | serious  | The read registers change by | A copy of the patched RTL    | ``make equiv-eco`` and     | Equivalent: 18,978         |
|       |          | design and the counters have | with the read entries of     | ``make equiv-eco-bad``     | registers and macros       |
|       |          | no partner, so a proof of    | release 1.1 restored is      |                            | paired and proved, the 41  |
|       |          | the patched RTL against 1.1  | proved against release 1.1   |                            | listed registers unpaired. |
|       |          | is not equivalent or         | with no renaming, and only   |                            | Not equivalent on 32       |
|       |          | inconclusive, and a negative | listed registers may go      |                            | registers for a copy whose |
|       |          | copy shows nothing.          | unpaired. The negative copy  |                            | egress counter gate also   |
|       |          |                              | changes a register outside   |                            | lost its reset term.       |
|       |          |                              | the list.                    |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R12-3 | serious  | A gate on a leaf buffer's    | Two gates of 16 flip-flops a | Clock report and electrical| ICGx4 gates, each with its |
|       |          | output adds about 40 ps to   | counter, each hung at a leaf | check of the placed ECO    | flip-flops placed around   |
|       |          | its flip-flops, which join   | buffer's input. The clock    | (``make eco-clock-report``,| it. Placed: no slew,       |
|       |          | the crossing group (25 ps    | report and the slew and      | ``eco/route.tcl``), and    | capacitance or fanout      |
|       |          | balance bound, 17.4 ps in    | capacitance checks run on    | sign-off clocks and        | miss, crossing balance     |
|       |          | R08), and an unbuffered gate | the placed ECO database.     | electrical                 | 19.1 ps at SS. Routed:     |
|       |          | for 32 flip-flops risks the  |                              |                            | 22.1 ps, crossing spread   |
|       |          | clock slew limit.            |                              |                            | 27.9 ps (bound 30), skew   |
|       |          |                              |                              |                            | below each new gate at     |
|       |          |                              |                              |                            | most 1.5 ps.               |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R12-4 | minor    | Fill placed after routing    | The fill goes in after the   | Sign-off drc and routing   | The fill of release 1.1 is |
|       |          | lands beside pin-access      | new cells are legalized and  | of the ECO                 | put back where it still    |
|       |          | shapes already drawn, since  | before the incremental       |                            | fits and the gaps are      |
|       |          | decaps carry M1 shapes.      | detailed route.              |                            | filled before routing.     |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R12-5 | minor    | The locked bench expects     | ``eco/bench.patch`` covers   | Sign-off bench of the      | The patched main and port- |
|       |          | PARAMS[31:24] = 0 and SLVERR | both, and the ECO's          | ECO's configuration        | check benches pass all 12  |
|       |          | at 0x034 and 0x038.          | configuration names the      |                            | runs. Copies with revision |
|       |          |                              | patched main and port-check  |                            | 0 or SLVERR at 0x034 fail. |
|       |          |                              | benches.                     |                            |                            |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+

7  Review of Release 1.3
========================

Release 1.3 adds the four-lane derivative ``duiker_lu_l4`` (Duiker-LU
Specification, Section 16). The plan had one review pass before work, which
read the plan, the specification, the interface and release 1.2's RTL,
bench and scripts. Each finding was checked against those files, and the
plan was changed as stated. Run R10 is the derivative's first full pass,
run R11 its closure and run R12 the release run of release 1.3.

+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| ID    | Severity | Failing case                 | Fix                          | Covered by                 | Result                     |
+=======+==========+==============================+==============================+============================+============================+
| R13-1 | serious  | The bench reads its cases at | The case generator writes to | Derivative sign-off bench  | The derivative's 12 runs   |
|       |          | a fixed path and refuses     | a chosen folder. The         | (12 runs) in R11 and in    | pass (bench 16 of 16 in    |
|       |          | cases made for another lane  | four-lane cases stand in     | the release run R12, the   | CI, R11 and R12 with the   |
|       |          | count, so the three-lane     | ``tests/cases_l4``, and the  | block's and the ECO's      | release bars). The block   |
|       |          | cases fail all 12 runs of    | derivative's bench copy      | bench checks in CI and     | and the ECO pass theirs in |
|       |          | the derivative, and          | reads them. The three-lane   | R12, the generator run at  | the same CI run and in     |
|       |          | four-lane cases in their     | cases, the locked bench and  | three lanes                | R12. The generator at      |
|       |          | place fail the released      | ``eco/bench.patch`` stay.    |                            | three lanes leaves         |
|       |          | benches.                     |                              |                            | ``tests/cases`` unchanged. |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R13-2 | serious  | A register stage on the      | Fallback struck. Both legs   | ``make l4-recip-paths`` on | Both legs of lanes 0 and 3 |
|       |          | reciprocal's round trip      | stay one cycle and are       | the placed and routed      | close by over 270 ps at SS |
|       |          | makes the pivot step 17      | closed physically.           | databases of R10 and R11   | in R10, R11 and R12 (run   |
|       |          | cycles, moves every exact    |                              | and on the release run's   | records). The bench        |
|       |          | factor time and breaks the   |                              | (R12), bench figures and   | figures and every exact    |
|       |          | rebuild of 1.1 and 1.2.      |                              | FACTOR_CYCLES checks       | FACTOR_CYCLES check hold.  |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R13-3 | minor    | The project's SLVT bar of    | The derivative is held to    | Vt census of R11 and R12   | The first timing-clean     |
|       |          | release 1.1 (3,378) would    | 32% SLVT and 30% RVT, and    | (``make l4-vt-census``)    | database (R10) had 4,257   |
|       |          | bind or pass the derivative  | its SLVT bar comes from its  |                            | SLVT cells, which is the   |
|       |          | for no reason of its own.    | own first timing-clean       |                            | bar. R11 and R12 have      |
|       |          |                              | database.                    |                            | 2,809 (3.0%), RVT 89.9%.   |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R13-4 | minor    | The bench steers its lone-   | The derivative's bench copy  | Derivative bench runs      | Orders 4, 9, 10, 12, 16    |
|       |          | matrix FACTOR_CYCLES checks  | reaches lane 3 with the same | |orders|, |config| and     | and 21 alone on lane 3 add |
|       |          | and lane checks to lanes 0   | checks.                      | |reset|                    | exactly F. A copy that     |
|       |          | to 2 only.                   |                              |                            | drops lane 3 from the      |
|       |          |                              |                              |                            | counter fails |orders|,    |
|       |          |                              |                              |                            | |config| and |reset|; one  |
|       |          |                              |                              |                            | with lane_enable reset     |
|       |          |                              |                              |                            | 0x7 fails all 12 runs.     |
|       |          |                              |                              |                            | Lanes 1 to 3 share the     |
|       |          |                              |                              |                            | sweeps of release 1.2, so  |
|       |          |                              |                              |                            | lanes 1 and 2 get fewer    |
|       |          |                              |                              |                            | lone checks than there.    |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R13-5 | minor    | Release 1.2's release run    | The release run starts early | CI time and release run    | CI with the derivative's   |
|       |          | took 115 minutes for two     | in a session with the three  | time in the run records of | checks, three targets at a |
|       |          | configurations and CI 19     | sign-off runs side by side.  | R11 and R12                | time: 10.5 minutes beside  |
|       |          | minutes, and a third         | CI time is budgeted before   |                            | a sign-off run (R11), 14.5 |
|       |          | configuration lengthens      | the derivative's checks are  |                            | minutes beside the release |
|       |          | both.                        | added.                       |                            | run (R12). The release run |
|       |          |                              |                              |                            | R12 took 3 hours 28        |
|       |          |                              |                              |                            | minutes. Only two sign-off |
|       |          |                              |                              |                            | runs fit in memory, so     |
|       |          |                              |                              |                            | ``make signoff`` starts    |
|       |          |                              |                              |                            | the derivative's and the   |
|       |          |                              |                              |                            | block's together and the   |
|       |          |                              |                              |                            | ECO's when one of them     |
|       |          |                              |                              |                            | ends.                      |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+

8  Review of Release 1.4
========================

Release 1.4 lays out the four-lane derivative again as a base for
metal-only changes, with spare modules and a revision field of tie pairs
(Duiker-LU Specification, Section 17). The plan had one review pass before
work, which read the plan, the sign-off command's notes on ECOs and spares
and the derivative's run records. Its findings and the plan's fixes are
listed below with the test or run that covers each. Run R13 is the base's
first passes; the release run has not been made. The base's constraint
check lists the eight ``scan_out`` ports as unconstrained in both modes,
which run R14 records as a fault of the sign-off command's timer: the two
items stand open with reasons that start with 'tool:', and ``make
l4-scan-out`` times the ports in their stead. The release bars allow no
open item.

+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| ID    | Severity | Failing case                 | Fix                          | Covered by                 | Result                     |
+=======+==========+==============================+==============================+============================+============================+
| R14-1 | serious  | A spare flip-flop started by | A spare flip-flop is started | Trial metal-only change on | Run R13, on a copy of the  |
|       |          | tying its clock gate's       | by wiring its gate's enable  | a scratch copy of the base | base: revision 2 by its    |
|       |          | enable high is untimed in    | to the fix's load enable, or | (not released): frozen     | ties, two spare inverters  |
|       |          | the flow, since such a gate  | by moving its clock pin to   | with base_layers, slack in | in series on a lane 0 net, |
|       |          | passes no rising edge there, | the gate's input net, never  | both modes at SS and FF,   | one spare flip-flop        |
|       |          | and a hold miss found at     | by a tie. The trial starts   | routing and DRC            | started on each clock by a |
|       |          | sign-off cannot be repaired  | one on each clock that way.  |                            | functional gate's enable,  |
|       |          | in metal.                    |                              |                            | 9 cells and 12 nets        |
|       |          |                              |                              |                            | touched, the flow's worst  |
|       |          |                              |                              |                            | setup and hold unchanged   |
|       |          |                              |                              |                            | within 0.1 ps. Sign-off of |
|       |          |                              |                              |                            | the trial: frozen with     |
|       |          |                              |                              |                            | base_layers, slack in both |
|       |          |                              |                              |                            | modes at SS and FF,        |
|       |          |                              |                              |                            | routing and DRC passed;    |
|       |          |                              |                              |                            | the started flip-flops     |
|       |          |                              |                              |                            | hold by 22.5 and 31.8 ps   |
|       |          |                              |                              |                            | at FF.                     |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R14-2 | minor    | A spare report that wants    | Unused is defined by type:   | ``make l4-spares`` on the  | On the base of R13 every   |
|       |          | every input tied and every   | gate, flip-flop and clock    | base and ``make            | one of the 1,175 spares is |
|       |          | output open fails on about   | gate each have their own     | l4-spares-bad`` (six       | unused by the rule of its  |
|       |          | 120 spare flip-flops and     | rule.                        | copies)                    | type and the revision      |
|       |          | clock gates of the base,     |                              |                            | reads 1. The six copies of |
|       |          | whose scan and clock pins    |                              |                            | make l4-spares-bad (a      |
|       |          | are connected by design.     |                              |                            | spare removed, a gate      |
|       |          |                              |                              |                            | input, a gate output, a    |
|       |          |                              |                              |                            | flip-flop D, a gate enable |
|       |          |                              |                              |                            | and a revision tie moved)  |
|       |          |                              |                              |                            | each fail with their own   |
|       |          |                              |                              |                            | line.                      |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R14-3 | minor    | The tree builder reconnects  | Spare clock gates and        | Clock tree stage of the    | The tree stage of R13      |
|       |          | the clock pin of every spare | flip-flops stay free until   | base, spare report         | builds the trees with      |
|       |          | clock gate and stops on a    | the tree is built, then go   | (masters), the trial       | every spare clock gate and |
|       |          | kept one, as the metal-only  | back to their cells and are  | metal-only change          | flip-flop free, then takes |
|       |          | stage does on any kept spare | kept. The metal-only stage   |                            | 16 of them back to their   |
|       |          | that it connects.            | clears dont_touch on each    |                            | x1 RVT cells and keeps     |
|       |          |                              | spare before it connects it. |                            | them. The spare report     |
|       |          |                              |                              |                            | finds all 1,175 spares on  |
|       |          |                              |                              |                            | their recorded cells.      |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R14-4 | minor    | The planned mix names a      | AO22 with an inverter stands | Spare report by type on    | The report lists 14 types  |
|       |          | multiplexer, which the kit   | in for the multiplexer, and  | the base                   | and the tie, each of its   |
|       |          | lacks, and the flow bars the | every spare is an x1 (BUFx2, |                            | recorded cell, 1,175 cells |
|       |          | smallest sizes.              | OA211x2, AND2x2 and OR2x2 as |                            | and 140.5 um2, and every   |
|       |          |                              | the smallest of their kind)  |                            | type within 33 um of every |
|       |          |                              | RVT cell.                    |                            | site (28.97 to 31.97 um).  |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+
| R14-5 | minor    | About 140 um2 of spares      | The split is given early,    | Floorplan check of the     | The first pass with spares |
|       |          | leave about 0.1 point of     | and a pass over the bound is | base with the split of     | routed at 56.2%: spares    |
|       |          | routed utilization under the | met at its cause.            | utilization in the run     | 0.28 points, with repair   |
|       |          | 56% bound, and hold buffers  |                              | record                     | and hold buffers above     |
|       |          | alone have moved it by 0.3   |                              |                            | R12's. Scan links took     |
|       |          | points between runs.         |                              |                            | 1,895 of its 3,217 hold    |
|       |          |                              |                              |                            | buffers, so each chain is  |
|       |          |                              |                              |                            | regrouped by clock leaf    |
|       |          |                              |                              |                            | once the tree is built.    |
|       |          |                              |                              |                            | The base of R13 routes at  |
|       |          |                              |                              |                            | 55.80%, with 1,401 hold    |
|       |          |                              |                              |                            | buffers against R12's      |
|       |          |                              |                              |                            | 3,002 (run record R13).    |
+-------+----------+------------------------------+------------------------------+----------------------------+----------------------------+


9  Finding Not Taken
====================

One finding was not taken. It held that choosing LANES to come nearest 52,000
cells adds a lane only to reach a size. The block's requirements accept three
to five lanes after trial synthesis, and each lane adds throughput, so the rule
stands, bounded by DR-7.

..
   bench run names

.. |workload|     replace:: ``+test=workload``
.. |orders|       replace:: ``+test=orders``
.. |special|      replace:: ``+test=special``
.. |errors|       replace:: ``+test=errors``
.. |backpressure| replace:: ``+test=backpressure``
.. |mixed|        replace:: ``+test=mixed``
.. |reset|        replace:: ``+test=reset``
.. |timeout|      replace:: ``+test=timeout``
.. |config|       replace:: ``+test=config``
.. |registers|    replace:: ``+test=registers``
.. |random|       replace:: ``+test=random``
