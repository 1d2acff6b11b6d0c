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

![Routed layout](doc/layout.png)

This is release 1.0 of the block, commit ba19ab0. Its release run, `make
signoff SIGNOFF_FLAGS="-j 4 --release"` from a clean clone with an empty build
folder, ended in SIGNOFF PASS with the release bars, every check of the
project's own passed on it, and nothing stands open in `signoff/pending`. It
rebuilt the routed database of run R06 byte for byte, and both are recorded in
`runs/`.
The release notes are [doc/release_notes.rst](doc/release_notes.rst), and the
integration notes for the top level are
[doc/integration.rst](doc/integration.rst).

The table gives each target of the specification against the figure measured
on the release run, which equals run R06's in every figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | +46.4 ps slack, both modes | sign-off slack, R06 |
| Hold at FF | met | +6.6 ps slack | sign-off slack, R06 |
| AXI4-Lite clock | 450 MHz, synchronous to clk | timed with clk, 15.9 ps between the trees at the crossing registers | sign-off slack, clock report, R06 |
| Clock uncertainty | 33 ps setup, 8 ps hold | in both SDCs | sign-off sdc, R06 |
| Clock pin skew | up to 30 ps between clk and lite_clk | added to the uncertainty of crossing paths, met | sign-off slack, R06 |
| Port budgets | 500 / 445 ps streams, 1.22 ns AXI4-Lite | met at mean clock arrival, and in the views read back | sign-off sdc and slack, `make read-views`, R06 |
| Outline | frozen at RTL freeze, die at most 43,639 um2 | 293.328 x 148.770 um, 43,638 um2 | sign-off goals, R06 |
| Starting utilization | 53% | 52.85% at floorplan, 55.1% routed | floorplan log, R06 |
| Static IR drop | 2% per rail | VDD 0.93%, VSS 1.06% at 56.3 mW | sign-off ir, R06 |
| Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 3.7%, LVT 6.5%, RVT 89.8% | `scripts/vt_census`, R06 routed |
| Leakage at TT, 25 C | reported | 50.1 uW first timing-clean (clock tree), 50.6 uW routed | `scripts/leakage.tcl`, R06 |
| One 32x32 per lane | at most 13,000 cycles | 12,117 cycles | bench `lane_cycles_32` |
| Eight 8x8 per lane | at most 2,000 cycles | 1,689 cycles | bench `lane_cycles_8x8` |
| Size | about 52,000 cells (estimate) | 83,659 cells at three lanes | sign-off size, R06 |
| Routing | signals M1 to M7, power M8 and M9 | clean, no open or short | sign-off routing, R06 |
| DRC and LVS | kit deck, traced LVS | pass | sign-off drc and lvs, R06 |
| Scan | eight chains, full scan | 7 x 2,695 on clk, 107 on lite_clk, all shift | `make scan-shift`, R06 |
| Four-state reset | no control output unknown | pass | `make xcheck` |
| Lane column density | at most 55% | 43%, 43%, 44% placed, 45%, 45%, 45% routed | floorplan check, R06 |

The lane count is three, set by the plan's sizing rule from the first
synthesis (run R01, 121,879 cells at four lanes). The design is about 1.6
times the 52,000-cell estimate at three lanes. The RTL was frozen at run
R04, and the outline derived from it is a fixed setting of the floorplan. Run
R06 added a post-route ECO stage and hold repair by cause, which took the hold
buffers from 4,178 to 1,459.

Known limits, none of them a sign-off item: the SRAM has a typical timing view
only, so paths through it are estimates with twice the cells' derate. The scan
shift simulation uses zero-delay cell models, so it shows the chains'
connection and polarity but not their timing, which the sign-off timing of the
shift mode covers. Three mutants survive, and both mutant bars pass. No bench
case can show them at the ports, each is kept as a patch in `tests/mutants/`,
and `make mutant-proofs` compares it with the RTL, but the equivalence check
decided none of the three within its budget of 1,500 s, so that target fails.
The unit benches still read some internal signal names.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the unit
benches (`make unit`), the four-state reset check (`make xcheck`), the flow through global placement with its constraint
and supply checks, the equivalence proof of that netlist against the RTL, the
early sign-off of the placed design and the floorplan check. `make signoff` builds the routed
design, the GDS and the hand-off views from a clean checkout and runs the whole
sign-off and the project's own checks. `make tables` measures the latency and
throughput tables with the bench, and `make hold-buffers` counts the hold
buffers of a database by path class. `make views` writes the hand-off views
(GDS, LEF, Liberty at three corners, netlist with its Vt census, SPEF, the SDC
of both modes and the leakage report) to `build/views/`, and `make read-views`
reads them back as the top level does and holds them to the port budgets.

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
| `tb/` | top-level testbench and the plain-write SRAM model |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, scan and four-state checks, mutant patches |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout flow in OpenROAD commands, one script a stage |
| `tools/` | tool layer: make include, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and the record of each run that decided something |
