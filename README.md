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
on run R04 (commit 60c9582, recorded in `runs/`), whose sign-off run ended in
SIGNOFF PASS. The block is still **not signed off**: two of the project's own
checks fail on that run, and `signoff/pending` gives each with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | +40.4 ps slack, both modes | sign-off slack, R04 |
| Hold at FF | met | +0.5 ps slack | sign-off slack, R04 |
| AXI4-Lite clock | 450 MHz, synchronous to clk | timed with clk, +17.1 ps between the trees at the crossing registers | sign-off slack, clock report, R04 |
| Clock uncertainty | 33 ps setup, 8 ps hold | in both SDCs | sign-off sdc, R04 |
| Port budgets | 500 / 445 ps streams, 1.22 ns AXI4-Lite | met at mean clock arrival | sign-off sdc and slack, R04 |
| Starting utilization | 53% | 53% at floorplan, core 289.0 x 144.45 um, 55.8% routed | floorplan log, R04 |
| Static IR drop | 2% per rail | VDD 1.06%, VSS 1.25% at 57.3 mW | sign-off ir, R04 |
| Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 2.4%, LVT 5.4%, RVT 92.2% | `scripts/vt_census`, R04 routed |
| Leakage at TT, 25 C | reported | 41.2 uW first timing-clean (clock tree), 36.7 uW routed | `scripts/leakage.tcl`, R04 |
| One 32x32 per lane | at most 13,000 cycles | 12,117 cycles | bench `lane_cycles_32` |
| Eight 8x8 per lane | at most 2,000 cycles | 1,689 cycles | bench `lane_cycles_8x8` |
| Size | about 52,000 cells (estimate) | 83,360 cells at three lanes | sign-off size, R04 |
| Routing | signals M1 to M7, power M8 and M9 | clean, no open or short | sign-off routing, R04 |
| DRC and LVS | kit deck, traced LVS | pass | sign-off drc and lvs, R04 |
| Scan | eight chains, full scan | 7 x 2,695 on clk, 107 on lite_clk, all shift | `make scan-shift`, R04 |
| Four-state reset | no control output unknown | fails: out_tuser and out_tlast unknown for 366 cycles while out_tvalid is low | `make xcheck` (open) |
| Lane column density | at most 55% | 52% placed, 56% routed in the middle column | floorplan check (open after routing) |

The lane count is three, set by the plan's sizing rule from the first
synthesis (run R01, 121,879 cells at four lanes). The design is about 1.6
times the 52,000-cell estimate at three lanes. The RTL is frozen as of run
R04, and the outline derived from it stands in the specification. The hold
margin at the fast corner is 0.5 ps, which the next layout change must keep.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through global placement with its constraint and supply checks, the
equivalence proof of that netlist against the RTL, the early sign-off of the
placed design and the floorplan check. `make signoff` builds the routed
design, the GDS and the hand-off views from a clean checkout and runs the whole
sign-off and the project's own checks. `make views` writes the hand-off views
(GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) to `build/views/`.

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
| `tests/` | generated cases, unit benches, scan and four-state checks |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout flow in OpenROAD commands, one script a stage |
| `tools/` | tool layer: make include, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and the record of each run that decided something |
