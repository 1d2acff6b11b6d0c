<!--
  ----------------------------------------------------------------------------
  README.md  Duiker-LU block, build and status
  ----------------------------------------------------------------------------
-->

# Duiker-LU

Duiker-LU is a batched FP32 LU factorization engine with partial pivoting, built
as one flat hard macro in ASAP7 at 900 MHz. Matrices of order 4 to 32 arrive on
a 128-bit AXI4-Stream ingress, are dealt to three lanes, each with its own
fused multiply-add, pivot compare, row table and pair of 256x128 SRAM banks, and
leave on a 128-bit AXI4-Stream egress as L and U, the permutation vector and a
status word. Configuration, counters and status sit on an AXI4-Lite port clocked
at half the core rate. The specification is [doc/specification.rst](doc/specification.rst),
and everything seen at the ports is in [doc/interface.rst](doc/interface.rst).

| Placement by lane and unit | Routed signal wiring |
|---|---|
| ![Placement](doc/placement.png) | ![Routed layout](doc/layout.png) |

The placement picture colours the cells of lanes 0 to 2 (west to east) and of
the shared units in the north strip, with the six SRAMs in their row along the
south edge and the pins marked on the west, east and north edges. The routed
picture shows M2 to M7 over the same outline. Both are drawn from the final
database of run R08 by `make picture`.

This is release 1.1 of the block. Its register groups are clocked through
gates of their own in place of the load multiplexers of release 1.0, with
every register equal to release 1.0's in every cycle, and its outline is
7.5% smaller. Run R08, `make signoff SIGNOFF_FLAGS="-j 4 --record"` from a
clean clone with an empty build folder, ended in SIGNOFF PASS with 28 checks
passed and the release goals met, and every check of the project's own passed
on it. The release commit is c2858f6. Its release run, `make signoff
SIGNOFF_FLAGS="-j 4 --release"` from a clean clone with an empty build
folder, ended in SIGNOFF PASS with 29 checks passed and the release bars met,
every check of the project's own passed on it, and it rebuilt the routed
database of run R08 byte for byte. The release notes are
[doc/release_notes.rst](doc/release_notes.rst), and the integration notes
for the top level are [doc/integration.rst](doc/integration.rst). Release
1.0 is commit ba19ab0.

The table gives each target of the specification against the figure measured
on run R08, with release 1.0's (run R06) beside it.

| Target | Specification | Release 1.1 (R08) | Release 1.0 (R06) | Source |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | +39.0 ps slack, both modes | +46.4 ps | sign-off slack |
| Hold at FF | met | +3.2 ps slack | +6.6 ps | sign-off slack |
| AXI4-Lite clock | 450 MHz, synchronous to clk | timed with clk, 17.4 ps between the trees at the crossing registers | 15.9 ps | sign-off slack, clock report |
| Clock uncertainty | 33 ps setup, 8 ps hold | in both SDCs | same | sign-off sdc |
| Clock pin skew | up to 30 ps between clk and lite_clk | added to the uncertainty of crossing paths, met | same | sign-off slack |
| Port budgets | 500 / 445 ps streams, 1.22 ns AXI4-Lite | met at mean clock arrival, and in the views read back | same | sign-off sdc and slack, `make read-views` |
| Outline | 2:1 at 53%, frozen at RTL freeze; die at most 43,639 um2 | 281.988 x 143.100 um, 40,352 um2 | 293.328 x 148.770 um, 43,638 um2 | sign-off goals |
| Starting utilization | 53% | 52.93% at floorplan, 55.8% routed | 52.85%, 55.1% | floorplan log, floorplan check |
| Static IR drop | 2% per rail | VDD 0.91%, VSS 1.51% at 44.8 mW | 0.93%, 1.06% at 56.3 mW | sign-off ir |
| Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 3.3% (2,432 cells), LVT 9.0%, RVT 87.7% | SLVT 3.7% (3,378), RVT 89.8% | `scripts/vt_census` |
| Leakage at TT, 25 C | reported | 43.8 uW first timing-clean, 40.2 uW routed | 50.1 uW, 50.6 uW | `scripts/leakage.tcl` |
| One 32x32 per lane | at most 13,000 cycles | 12,117 cycles | 12,117 | bench `lane_cycles_32` |
| Eight 8x8 per lane | at most 2,000 cycles | 1,689 cycles | 1,689 | bench `lane_cycles_8x8` |
| Size | about 52,000 cells (estimate) | 65,018 synthesized, 72,661 routed | 83,653, 91,165 | sign-off size and placement |
| Workload power | reported; release 1.1 below 1.0 | 44.8 mW | 56.3 mW | sign-off power |
| Clock gates | register groups of 8 bits or more | 230 (221 added), worst enable slack +98.8 ps setup, +62.6 ps hold | 9 | clock report |
| Function against release 1.0 | every register equal in every cycle | equivalent, 18,978 registers paired and proved | - | `make equiv-release` |
| Routing | signals M1 to M7, power M8 and M9 | clean, no open or short | same | sign-off routing |
| DRC and LVS | kit deck, traced LVS | pass | pass | sign-off drc and lvs |
| Scan | eight chains, full scan | 7 x 2,695 on clk, 107 on lite_clk, all shift through the gates | same chains | `make scan-shift` |
| Four-state reset | no control output unknown | pass | pass | `make xcheck` |
| Lane column density | at most 55% | 44%, 45%, 46% routed | 45%, 45%, 45% | floorplan check |

Release 1.1 goes out only with fewer cells and less workload power than
release 1.0 and no more SLVT cells than its 3,378, and it meets all three:
65,012 synthesized cells against 83,653, 44.8 mW against 56.3 mW, and 2,432
SLVT cells. The census of run R07 found 15,093 of release 1.0's 18,972
flip-flops recirculating through a multiplexer, 11,452 of them in 222 groups
of 8 bits or more. Release 1.1 adds 221 gates, and the groups whose load
condition reads an input port in the same cycle keep their multiplexers
(specification, Section 8). The RTL was frozen at commit 7f9ff9d, where the
bench, the proof against release 1.0 and the census passed.

Known limits, none of them a sign-off item: the SRAM has a typical timing view
only, so paths through it are estimates with twice the cells' derate. The scan
shift simulation uses zero-delay cell models, so it shows the chains'
connection and polarity through the gates but not their timing, which the
sign-off timing of the shift mode covers. Four mutants survive the sign-off
mutant check, and both mutant bars pass (93.3% and 90.0%). Two are release
1.0's survivors, and two are new in this release's draw. The unit benches show
two of them (`make mutant-checks`), and a proof on the drain alone, with its
inputs held to the lane's rules, shows that the third changes no output
(`make mutant-proofs`). The sign-off check runs the top-level benches only, so
neither counts in its bars. The fourth, the start value of the cadence phase,
has no check and its proof ends undecided. The proof against release 1.0
covers functional mode only. Hold at FF has 3.2 ps of slack and the hold
buffers rose from 1,459 to 2,039, mostly on scan paths between registers below
different gates. The unit benches still read some internal signal names.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the unit
benches (`make unit`), the same benches on the mutant survivors that they must
catch (`make mutant-checks`), the four-state reset check (`make xcheck`), the
port checks beside the locked testbench (`make port-checks`), the flow through
global placement with its constraint and supply checks, the equivalence proof
of that netlist against the RTL, the early sign-off of the placed design and
the floorplan check. `make signoff` builds the routed design, the GDS and the
hand-off views from a clean checkout and runs the whole sign-off and the
project's own checks, among them the register-by-register proof of the RTL
against release 1.0 (`make equiv-release`, which needs the release commit in
the clone's history). `make equiv-eco` proves a copy of the release 1.2 RTL,
with the register reads of release 1.1, against release 1.1 in the same way,
and `make equiv-eco-bad` shows that proof failing on a copy with one more
change. `make census` counts the enable groups, multiplexers and
clock gates of a netlist, `make tables` measures the latency and throughput
tables with the bench, and `make hold-buffers` counts the hold buffers of a
database by path class. `make views` writes the hand-off views (GDS, LEF,
Liberty at three corners, netlist with its Vt census, SPEF, the SDC of both
modes and the leakage report) to `build/views/`, and `make read-views` reads
them back as the top level does and holds them to the port budgets.

Release 1.0 stays buildable from its commit: `git checkout ba19ab0` and `make
signoff` there rebuild it, as its release notes describe.

Required tools: the sign-off command `signoff` (the project's sign-off; only
its SIGNOFF PASS signs the block off), the OpenROAD flow scripts' ASAP7
platform in `$FLOW_HOME`, Verilator, Python 3 and the synthesis, layout,
simulation and equivalence tools named with their versions in
[tools/README.rst](tools/README.rst). Every tool-specific command stands in
`tools/`, and the rest of the repository names only synthesis, the router or
the simulator.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the plain-write SRAM model and the port checks beside them |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, scan and four-state checks, mutant patches, the packed-array list of the release proof |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout flow in OpenROAD commands, one script a stage, and the pictures |
| `tools/` | tool layer: make include, synthesis script, versions |
| `scripts/` | the project's own checks and the enable census |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, review table, release notes |
| `runs/` | run table and the record of each run that decided something |
