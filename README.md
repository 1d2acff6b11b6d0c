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

The table gives each target of the specification against the figure measured
on run R05 (commit 438321d, recorded in `runs/`). Its sign-off run ended in
SIGNOFF PASS, every check of the project's own passed on it, and nothing
stands open. A release run (`--release`) of `make signoff` from a clean
clone rebuilt the same layout and passed as well.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | +39.7 ps slack, both modes | sign-off slack, R05 |
| Hold at FF | met | +9.4 ps slack | sign-off slack, R05 |
| AXI4-Lite clock | 450 MHz, synchronous to clk | timed with clk, 16.6 ps between the trees at the crossing registers | sign-off slack, clock report, R05 |
| Clock uncertainty | 33 ps setup, 8 ps hold | in both SDCs | sign-off sdc, R05 |
| Clock pin skew | up to 30 ps between clk and lite_clk | added to the uncertainty of crossing paths, met | sign-off slack, R05 |
| Port budgets | 500 / 445 ps streams, 1.22 ns AXI4-Lite | met at mean clock arrival | sign-off sdc and slack, R05 |
| Starting utilization | 53% | 53% at floorplan, core 289.0 x 144.45 um, 55.7% routed | floorplan log, R05 |
| Static IR drop | 2% per rail | VDD 0.94%, VSS 1.06% at 56.4 mW | sign-off ir, R05 |
| Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 3.4%, LVT 6.2%, RVT 90.4% | `scripts/vt_census`, R05 routed |
| Leakage at TT, 25 C | reported | 50.4 uW first timing-clean (clock tree), 48.3 uW routed | `scripts/leakage.tcl`, R05 |
| One 32x32 per lane | at most 13,000 cycles | 12,117 cycles | bench `lane_cycles_32` |
| Eight 8x8 per lane | at most 2,000 cycles | 1,689 cycles | bench `lane_cycles_8x8` |
| Size | about 52,000 cells (estimate) | 83,653 cells at three lanes | sign-off size, R05 |
| Routing | signals M1 to M7, power M8 and M9 | clean, no open or short | sign-off routing, R05 |
| DRC and LVS | kit deck, traced LVS | pass | sign-off drc and lvs, R05 |
| Scan | eight chains, full scan | 7 x 2,695 on clk, 107 on lite_clk, all shift | `make scan-shift`, R05 |
| Four-state reset | no control output unknown | pass | `make xcheck`, R05 RTL |
| Lane column density | at most 55% | 43%, 43%, 44% placed, 45%, 46%, 46% routed | floorplan check, R05 |

The lane count is three, set by the plan's sizing rule from the first
synthesis (run R01, 121,879 cells at four lanes). The design is about 1.6
times the 52,000-cell estimate at three lanes. The RTL was frozen at run
R04, and the outline derived from it stands in the specification. Two RTL
and bench fixes came after the freeze (the egress's TUSER and TLAST after
reset, and new directed cases), and run R05 covers them.

Known limits, none of them a sign-off item: the scan shift simulation uses
zero-delay cell models, so it shows the chains' connection and polarity but
not their timing, which the sign-off timing of the shift mode covers. Three
mutants survive, argued to have no effect at the ports but not proved so,
and both mutant bars pass. Each is kept as a patch in `tests/mutants/`, and
`make mutant-proofs` compares it with the RTL, but the equivalence check
decided none of the three within its budget of 1,500 s. The unit benches
still read some internal signal names.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the unit
benches (`make unit`), the four-state reset check (`make xcheck`), the flow through global placement with its constraint
and supply checks, the equivalence proof of that netlist against the RTL, the
early sign-off of the placed design and the floorplan check. `make signoff` builds the routed
design, the GDS and the hand-off views from a clean checkout and runs the whole
sign-off and the project's own checks. `make views` writes the hand-off views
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
