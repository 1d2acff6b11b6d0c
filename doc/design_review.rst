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
was shown as a concrete failing case, and the plan was changed as stated. The
findings, their fixes and the bench run or flow run that covers each are listed
below. Bench runs are named by their ``+test`` argument.

+-------+----------+------------------------------------+--------------------------------+--------------------------+
| ID    | Severity | Failing case                       | Fix                            | Covered by               |
+=======+==========+====================================+================================+==========================+
| DR-1  | serious  | A 32x32 whose step-0 pivot is row  | Each word carries its physical | |special| with the pivot |
|       |          | 31, the last row updated. The      | address from read to           | in the last row updated, |
|       |          | pivot is known at t+5 but the row  | write-back, and a row is read  | in a 32x32 and inside an |
|       |          | is written back until t+35, so the | for step k+1 only after every  | 8x8 batch, bit for bit   |
|       |          | table swap sends the later         | write-back of step k of its    | against the model        |
|       |          | write-backs of logical row 31 to   | slot (Duiker-LU Specification, |                          |
|       |          | physical row 1 and the pivot-row   | Section 6.4).                  |                          |
|       |          | load reads words not yet written.  |                                |                          |
|       |          | An 8x8 batch with row 7 as pivot   |                                |                          |
|       |          | fails alike.                       |                                |                          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-2  | serious  | A registered out_tready loses the  | Readies drive the load enable  | |backpressure| with      |
|       |          | beat shown when ready goes 1, 1, 0 | of their output stage          | random out_tready        |
|       |          | and sends one beat twice when it   | directly, which leaves about   | including both patterns, |
|       |          | goes 0, 1, 1. cfg_rready and       | 520 ps on clk and 890 ps on    | |registers| with random  |
|       |          | cfg_bready fail alike.             | lite_clk (Duiker-LU            | cfg_rready and           |
|       |          |                                    | Specification, Section 11.1).  | cfg_bready, and the port |
|       |          |                                    | All other ports stay           | budgets in sign-off      |
|       |          |                                    | registered at the edge.        | timing                   |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-3  | serious  | With the timeout at 0 and three    | The ingress reads the timeout  | |timeout| with a partial |
|       |          | 8x8 waiting in an open bank, a     | in every cycle and closes at   | batch closed by the      |
|       |          | timeout written later applied only | or above it, the reset value   | timeout, a timeout       |
|       |          | at the next close, which never     | is 64, and the idle count runs | written while a bank is  |
|       |          | came. A gap inside a matrix longer | only between matrices.         | open, and a gap inside a |
|       |          | than the timeout also closed a     |                                | matrix longer than the   |
|       |          | bank mid-matrix.                   |                                | timeout                  |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-4  | serious  | Orders 32, 16, 8 and 4 repeating   | A bank opens in the lane whose | |mixed| printing its     |
|       |          | with a fixed lane rotation put     | queued work ends first, ties   | cycles per group,        |
|       |          | every 32x32 on lane 0, so four     | to the lowest lane, and a FIFO | checked against the      |
|       |          | lanes ran 1.8 times slower than    | of 2 LANES lane numbers keeps  | bound of the Duiker-LU   |
|       |          | three.                             | results in arrival order.      | Specification, Section   |
|       |          |                                    |                                | 6.5                      |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-5  | serious  | With registered lane taps, egress  | Each egress tap is an elastic  | |backpressure| draining  |
|       |          | backpressure reaches lane 0 two to | stage of two entries with a    | full 8x8 batches from    |
|       |          | three cycles late, about nine      | registered ready. The ingress  | all lanes, and           |
|       |          | beats in flight against a          | bus has no backpressure.       | lane_cycles_8x8 in       |
|       |          | two-entry skid buffer. Credits     |                                | |workload| at full       |
|       |          | instead cut the egress to a third  |                                | egress rate              |
|       |          | of a beat a cycle, which breaks    |                                |                          |
|       |          | the 8x8 budget.                    |                                |                          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-6  | serious  | Point feeds at 50 um bumps read    | Each bump is modelled as       | sign-off ir check with   |
|       |          | 2.7% drop at 1.6 W/mm² in ASAP7.   | points along the M9 straps     | those feed points, per   |
|       |          | The macro band carries 24 mW of    | under its 16 um pad, 50 um     | rail, against 2%         |
|       |          | SRAM and about 9 mW of flip-flop   | apart per rail, with dense M5  |                          |
|       |          | clock power, 1.44 W/mm², which     | straps over the SRAMs          |                          |
|       |          | scales to 2.4%.                    | (Duiker-LU Specification,      |                          |
|       |          |                                    | Section 10).                   |                          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-7  | serious  | At LANES = 5, ten macros and five  | The column width follows the   | first placement run,     |
|       |          | 32 um columns need 327 um against  | frozen outline, the pivot-row  | with the floorplan check |
|       |          | a 290 um core, and at LANES = 4    | and operand buffers move to    | and the density map of   |
|       |          | the row has only 8 um to spare.    | the north strip, and a LANES   | each lane column         |
|       |          |                                    | value whose lane cannot be     |                          |
|       |          |                                    | held at 55% density is not     |                          |
|       |          |                                    | used.                          |                          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-8  | serious  | If each row issues its multiplier  | The next row's first word is   | lane_cycles_32 and       |
|       |          | and waits the FMA latency before   | read and its multiplier issued | lane_cycles_8x8 in       |
|       |          | its updates, eight 8x8 take about  | at least L cycles ahead, with  | |workload|, against the  |
|       |          | 2,040 cycles (limit 2,000) and a   | two word buffers and two       | limits                   |
|       |          | 32x32 about 12,600.                | multiplier registers.          |                          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-9  | serious  | A finite pivot above 2^126 (1e38,  | A reciprocal-underflow flag in | |special| with pivots    |
|       |          | for example) has a reciprocal      | the status beat, raised like   | above 2^126              |
|       |          | below 2^-126, which flushes to     | the zero-pivot flag with the   |                          |
|       |          | zero. Every multiplier of that     | schedule unchanged, and in the |                          |
|       |          | column becomes zero, the factors   | model too.                     |                          |
|       |          | are wrong, and nothing is flagged. |                                |                          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-10 | minor    | Column 0 never passes through the  | Step 0 reads word 0 of every   | |orders| and |random|,   |
|       |          | FMA, so the compare that watches   | row of each slot through the   | whose first pivots are   |
|       |          | column k+1 has nothing to find the | compare, and the budgets count | mostly not in row 0      |
|       |          | first pivot from.                  | it.                            |                          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-11 | minor    | Orders 0, 3, 33 and 63 gave a slot | Orders below 4 are taken as 4  | |errors| with orders 0,  |
|       |          | count of zero or a division by     | and above 32 as 32, an early   | 3, 33 and 63 and with    |
|       |          | zero, so no bank could take the    | or late TLAST is padded or     | early and late TLAST     |
|       |          | matrix.                            | cut, each sets the malformed   |                          |
|       |          |                                    | flag, and every matrix gives   |                          |
|       |          |                                    | one result.                    |                          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-12 | minor    | The kit's model of fakeram_256x128 | The project keeps its own      | all bench runs on RTL    |
|       |          | ORs each write into the old word,  | plain-write model of the SRAM  | with that model, and the |
|       |          | so an in-place update of 3.0 to    | and names it as the macro's    | sign-off gatesim check   |
|       |          | 2.5 stores 3.5.                    | model.                         | on the netlists          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-13 | minor    | Building the whole FMA in SLVT     | FMAs in LVT and RVT, with SLVT | Vt census at every       |
|       |          | puts 43% of the cells in SLVT,     | only on paths that still fail, | placed and routed        |
|       |          | above the 32% cap.                 | aiming at 20% of the block or  | database                 |
|       |          |                                    | less.                          |                          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+
| DR-14 | minor    | The unit table summed to 52,200    | Figures corrected.             | cell count by unit in    |
|       |          | cells, not 51,000, and eight 8x8   |                                | the first synthesis run  |
|       |          | have 56 slot-steps, not 64.        |                                |                          |
+-------+----------+------------------------------------+--------------------------------+--------------------------+

None of the covering runs has been made yet. Each is entered in the table of
runs in ``runs/`` when it is made, with its result.

2  Finding Not Taken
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
.. |timeout|      replace:: ``+test=timeout``
.. |registers|    replace:: ``+test=registers``
.. |random|       replace:: ``+test=random``
