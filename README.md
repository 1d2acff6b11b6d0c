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
database of release 1.2 by `make picture`, which also marks the cells that its
ECO added in [doc/eco_cells.png](doc/eco_cells.png).

This is release 1.3. It adds `duiker_lu_l4`, the same design at four lanes
with eight SRAMs in an outline of its own, as a second hard macro beside the
three-lane block (specification, Section 16), and keeps the block of
releases 1.1 and 1.2 as released. The release commit is a8068a9. Its
release run R12, `make -j 2 final l4-final` and then `make signoff
SIGNOFF_FLAGS="-j 4 --release"` from a clean clone with an empty build
folder, ended in SIGNOFF PASS for all three
configurations with the release bars: 29 checks passed for the block of
release 1.1, 30 for the ECO of release 1.2 and 29 for the derivative, and
every check of the project's own passed on each. It rebuilt the final
databases of releases 1.1 and 1.2 byte for byte as runs R08 and R09 did.
Its record is [runs/r12_release_1_3.rst](runs/r12_release_1_3.rst), the
release notes are [doc/release_notes.rst](doc/release_notes.rst), and the
integration notes for the top level are
[doc/integration.rst](doc/integration.rst). The section
[Four-lane derivative](#four-lane-derivative) below gives its figures.

Release 1.4, a spare-cell base of the derivative for metal-only changes,
is in progress and not released (specification, Section 17). `make
l4-final` builds it: 47 spare modules of 24 cells and a tie over the north
strip and the lane columns, a revision field of tie pairs, scan chains
regrouped by clock leaf once the tree is built, and the die, core and pins
of release 1.3, which `make l4-base` rebuilds from release 1.3's commit as
the frozen start. Its first passes are run R13
([runs/r13_spare_base.rst](runs/r13_spare_base.rst)): routed utilization
55.80%, setup +36.5 ps and hold +5.4 ps at sign-off, the frozen pins and
outline passed, and `make l4-spares` passed. Its sign-off lists two
items as a fault of the sign-off command, and so ends in SIGNOFF OPEN:
the constraint check finds the eight `scan_out` ports unconstrained in
both modes. Each chain ends on a spare flip-flop below a spare clock gate
whose enable is on a tie and whose test enable is on `scan_en`, and the
sign-off timer reads that gate's output as a constant 0 from the enable
alone, although the cell passes the clock whenever `scan_en` is high. The
two rows in `tb/pending` start with 'tool:', and `make l4-scan-out`
stands in for them: the layout's timer, on the same database and
constraints, times every `scan_out` port from its chain's last spare
flip-flop in both modes at SS, TT and FF and finds no unconstrained
endpoint (worst setup +239.2 ps in func and +4,128.2 ps in shift at SS,
worst hold +66.8 ps at FF), and `make l4-scan-out-bad` shows it failing
on two bad inputs. Run R14
([runs/r14_scan_out_items.rst](runs/r14_scan_out_items.rst)) is `make
signoff` from a clean clone with these rows: SIGNOFF PASS for the block
and the ECO, SIGNOFF OPEN for the base with only these two items open, and
every check of the project's own passing. No release run has been made
for the base, since the release bars allow no open item. The metal-only
stage (`make l4-metal`, integration notes Section 14) ran a trial change
on a scratch copy of the base: revision 2 by its ties, two spare inverters
on a lane 0 net and one spare flip-flop started on each clock, with the
frozen check of the base layers, slack, routing and DRC passing at
sign-off.

Release 1.2 (commit 0b87194, run R09) added two read-only counters,
FACTOR_CYCLES and RECIP_WAITS, which tell how busy the lanes are and what
the shared reciprocal costs when they meet at it, and a revision field in
PARAMS ([doc/interface.rst](doc/interface.rst), Section 5). The change is a
functional ECO on the signed-off database of release 1.1, which keeps its
placement, clock tree, pins and outline: the RTL and scripts of release 1.1
stand unchanged, `make` rebuilds its database byte for byte, and the change
to the RTL and the benches is a patch in `eco/` that make applies to a copy
(specification, Section 15). Release 1.1 is commit c2858f6 and release 1.0
commit ba19ab0.

The table gives each target of the specification against the figure measured
on the ECO database of release 1.2 (run R09), with release 1.1's (run R08)
beside it. The release run R12 rebuilt both databases byte for byte and
signed them off again.

| Target | Specification | Release 1.2 (R09) | Release 1.1 (R08) | Source |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | +39.0 ps slack in func, +3.04 ns in shift | +39.0 ps, +3.28 ns | sign-off slack |
| Hold at FF | met | +4.1 ps slack, both modes | +3.2 ps | sign-off slack |
| AXI4-Lite clock | 450 MHz, synchronous to clk | timed with clk, 22.1 ps between the trees at the crossing registers | 17.4 ps | sign-off slack, clock report |
| Clock uncertainty | 33 ps setup, 8 ps hold | in both SDCs | same | sign-off sdc |
| Clock pin skew | up to 30 ps between clk and lite_clk | added to the uncertainty of crossing paths, met | same | sign-off slack |
| Port budgets | 500 / 445 ps streams, 1.22 ns AXI4-Lite | met at mean clock arrival, and in the views read back | same | sign-off sdc and slack, `make eco-read-views` |
| Outline | 2:1 at 53%, frozen at RTL freeze; die at most 43,639 um2 | 281.988 x 143.100 um, 40,352 um2, kept by the ECO | same | sign-off goals and frozen |
| Starting utilization | 53% | 52.93% at floorplan, 55.9% after the ECO | 52.93%, 55.8% | floorplan log, floorplan check |
| Static IR drop | 2% per rail | VDD 0.91%, VSS 1.51% at 44.9 mW | 0.91%, 1.51% at 44.8 mW | sign-off ir |
| Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 3.3% (2,436 cells), LVT 9.0%, RVT 87.7% | SLVT 3.3% (2,432), RVT 87.7% | `scripts/vt_census` |
| Leakage at TT, 25 C | reported | 40.30 uW routed | 40.16 uW | `scripts/leakage.tcl` |
| One 32x32 per lane | at most 13,000 cycles | 12,117 cycles | 12,117 | bench `lane_cycles_32` |
| Eight 8x8 per lane | at most 2,000 cycles | 1,689 cycles | 1,689 | bench `lane_cycles_8x8` |
| Size | about 52,000 cells (estimate) | 65,238 synthesized (patched RTL), 73,169 routed | 65,012, 72,661 | sign-off size and placement |
| Workload power | reported | 44.9 mW | 44.8 mW | sign-off power |
| ECO | at most 1,500 cells added, no start cell moved | 712 added, 204 removed, 0 moved or resized, 1,401 nets rerouted | - | sign-off frozen and goals |
| Counters | FACTOR_CYCLES exact, RECIP_WAITS within its bounds | F(n, S) matches all 95 pairs; every order on lane 0, lanes 1 and 2 by lane_enable, two lanes at once | - | bench, `make factor-table`, `make eco-unit` |
| Function against release 1.1 | every register but the counters and the read register equal | equivalent, 18,978 registers paired and proved, 41 listed unpaired | - | `make equiv-eco` |
| Clock gates | register groups of 8 bits or more | 234 (4 added), skew below each new gate at most 1.5 ps | 230 | clock report |
| Routing | signals M1 to M7, power M8 and M9 | clean, no open or short | same | sign-off routing |
| DRC and LVS | kit deck, traced LVS | pass | pass | sign-off drc and lvs |
| Scan | eight chains, full scan | chain 2 at 2,764 (69 added), others 2,695 and 107; all shift | 7 x 2,695, 107 | `make eco-scan-shift` |
| Four-state reset | no control output unknown | pass | pass | `make eco-xcheck` |
| Lane column density | at most 55% | 44%, 45%, 46% | 44%, 45%, 46% | floorplan check |

The ECO added 712 cells and removed 204 against the bound of 1,500 added,
moved no start cell and resized none, and rerouted 1,401 nets. Its four new
gates drive 16 flip-flops each and hang at the inputs of leaf buffers of the
clk tree, and the crossing registers, which the counters join, stay within
their bounds (27.9 ps of spread at SS against 30, and 22.1 ps between the two
trees against 25). A copy of the patched RTL with the register reads of
release 1.1 is proved equal to release 1.1 register by register (`make
equiv-eco`), with only the 41 listed counter registers unpaired. The factor
time of a bank is now exact, F(n, S) of order and slot capacity
(specification, Section 6.7), and FACTOR_CYCLES is checked against it to the
cycle for every order.

Known limits, none of them a sign-off item: the SRAM has a typical timing view
only, so paths through it are estimates with twice the cells' derate. The scan
shift simulation uses zero-delay cell models, so it shows the chains'
connection and polarity through the gates but not their timing, which the
sign-off timing of the shift mode covers. At the ports the testbench can
check only an upper bound on RECIP_WAITS, and 0 for a lone matrix, so a count
that is too low fails only the reciprocal's unit bench. The bound of four lost
cycles for each wait rests on simulation sweeps, not on a proof. Four mutants
survive the sign-off mutant check, and both mutant bars pass (93.3% and
90.0%). The unit benches show two of them (`make mutant-checks`), and a proof
on the drain alone, with its inputs held to the lane's rules, shows that the
third changes no output (`make mutant-proofs`). The sign-off check runs the
top-level benches only, so neither counts in its bars. The fourth, the start
value of the cadence phase, has no check and its proof ends undecided.
Release 1.0's survivor that reads the last-row bit of a row descriptor
inverted is ported to the RTL of release 1.1, and no unit bench shows it
and its unit proof ends undecided (`make mutant-proofs`), so it stays
listed as well. The
proofs against releases 1.0 and 1.1 cover functional mode only. The unit
benches still read some internal signal names.

## Four-lane derivative

`duiker_lu_l4` is release 1.2's design at LANES = 4, with PARAMS 0x01020404
and CONTROL 0x00000F00 after reset, and the same ports and register map
([doc/interface.rst](doc/interface.rst), Section 5). `make l4-source` writes
its RTL and benches under `build/l4/src/` from the patched copy of release
1.2 (`l4/derive.py`, with the bench patch `l4/bench.patch` and the four-lane
cases in `tests/cases_l4/`), and its layout runs the block's flow in
`build/l4/` with the settings of `l4/settings.tcl`.

| Placement by lane and unit | Routed signal wiring |
|---|---|
| ![Placement of duiker_lu_l4](doc/l4_placement.png) | ![Routed layout of duiker_lu_l4](doc/l4_layout.png) |

Both pictures are drawn from the spare base of run R13 by `make
l4-picture`, and [doc/l4_spares.png](doc/l4_spares.png) marks its spare
modules and revision ties (`make l4-spare-picture`). The table below gives
release 1.3's figures (run R12), and run R13 those of the spare base.

Release 1.3 signs the derivative off in its release run R12
([runs/r12_release_1_3.rst](runs/r12_release_1_3.rst)): the sign-off of
`signoff/duiker_lu_l4.toml` with the release bars ended in SIGNOFF PASS (29
checks passed, the record and the frozen die among them), and every check
of the project's own passed on its final database: clock report, hold
buffers by class, leakage, scan shift of all eight chains, four-state check,
views read back under the derivative's names, port checks, unit benches at
four lanes, the reciprocal's paths, Vt census with the derivative's own SLVT
bar and the floorplan check. Its first full pass is run R10
([runs/r10_l4_first_pass.rst](runs/r10_l4_first_pass.rst)), where the RTL
was frozen, and its closure run R11
([runs/r11_l4_closure.rst](runs/r11_l4_closure.rst)). The figures below are
R12's, and each equals R11's.

The derivative's bench took about 51 s for its 12 runs in release 1.3
against the 40 s of its budget. The bench of the spare base takes a fifth
fewer simulator instructions and measured 44 to 49 s on a loaded machine,
still over the budget, and 46 s in the sign-off command's bench check of
`make l4-ci-signoff`. It
checks which lane takes a bank when working and idle lanes are both
enabled (interface, Section 4.1), and `make l4-deal-bad` shows that check
failing on three copies of the dealer. Its lanes 1 and 2 get fewer exact
lone-matrix checks than in release 1.2. Its mutant draw left survivors 9, 19, 23, 28, 99 and 110 in the
release run. A check added after the release commit (commit d9f8918, NaN
ties in the pivot search of every lane) catches survivor 28 and raises the
share of all mutants to 90.0% in a mutant-only run. No output change was
found for survivors 9, 19 and 99 by reading the RTL, but none of them is
proved, so they stay listed with the block's 23 and 110.

| Target | Specification | Derivative, release 1.3 (R12) | Release 1.2 (R09) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 900 MHz (1.111 ns) | +38.8 ps in func, +3.28 ns in shift | +39.0 ps, +3.04 ns | sign-off slack |
| Hold at FF | met | +5.2 ps, both modes | +4.1 ps | sign-off slack |
| Reciprocal round trip, lanes 0 and 3 | one cycle each way | request +523.6 / +580.8 ps, return +306.4 / +409.7 ps at SS | - | `make l4-recip-paths` |
| Crossing registers, SS | balance within 25 ps, spread within 30 ps | 16.5 ps, 25.8 ps | 22.1 ps, 27.9 ps | clock report |
| Outline | 2:1 at 53%; die at most 56,000 um2 | 322.488 x 163.350 um, 52,678 um2, frozen at R10 | 281.988 x 143.100 um | sign-off goals |
| Utilization | 53% at the floorplan | 52.89%, 55.7% routed | 52.93%, 55.9% | floorplan log, floorplan check |
| Lane column density | at most 55% | 45%, 44%, 45%, 46% | 44%, 45%, 46% | floorplan check |
| Static IR drop | 2% per rail, eight SRAMs at 3 mW | VDD 1.09%, VSS 1.16% at 56.7 mW | 0.91%, 1.51% | sign-off ir |
| Workload power | reported | 56.7 mW (30.0 mW of it in the SRAM model) | 44.9 mW | sign-off power |
| Vt mix | SLVT at most 32%, RVT at least 30% | SLVT 3.0% (2,809 cells, bar 4,257 from R10), LVT 7.1%, RVT 89.9% | SLVT 3.3% (2,436), RVT 87.7% | `make l4-vt-census` |
| Leakage at TT, 25 C | first timing-clean and final | 64.61 uW (R10), 50.27 uW final | 40.30 uW | `scripts/leakage.tcl` |
| Hold buffers | reported | 2,996 | 2,059 | `make l4-hold-buffers` |
| One 32x32 per lane | at most 13,000 cycles | 12,117 | 12,117 | bench `lane_cycles_32` |
| Eight 8x8 per lane | at most 2,000 cycles | 1,689 | 1,689 | bench `lane_cycles_8x8` |
| Mixed group at four lanes | at most 6,500 cycles | 6,322 | 7,359 at three lanes | bench `mixed_group_cycles` |
| Size | 52,000 cells (estimate at four lanes) | 83,606 synthesized, 93,820 routed | 65,238, 73,169 | sign-off size and placement |
| Scan | eight chains, full scan | 7 x 3,498 to 3,504 on clk, 108 on lite_clk; all shift | chain 2 at 2,764 | `make l4-scan-shift` |
| Mutants | the block's bars | 86.7%, 90.0% (draw of its own); 90.0%, 90.0% with commit d9f8918 | 93.3%, 90.0% | sign-off mutants |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make -j 3 --output-sync=target ci

It makes three targets at a time and runs the sign-off command's lock, design, bench and mutant checks, and the
lock, design and bench checks of the ECO's configuration on the patched copy
(`make eco-source` applies `eco/rtl.patch` and `eco/bench.patch` to a copy in
`build/eco/src/`), the unit benches (`make unit`) and those that the patch
changes (`make eco-unit`), the same benches on the mutant survivors that they
must catch (`make mutant-checks`), the four-state reset check (`make xcheck`),
the port checks beside the locked testbench (`make port-checks`), the flow
through global placement with its constraint and supply checks, the
equivalence proof of that netlist against the RTL, the early sign-off of the
placed design and the floorplan check. For the derivative it adds the
lock, design and bench checks of its configuration (`make l4-ci-signoff`),
its port checks, four-state check and unit benches at four lanes (`make
l4-unit`), the copies that leave lane 3 out, which the unit benches
must fail (`make l4-unit-bad`), and the dealer copies that its bench must
fail (`make l4-deal-bad`).

`make l4-final` and `make l4-views` build the derivative's routed database
and views, `make l4-signoff` runs the sign-off command on
`signoff/duiker_lu_l4.toml` and then the project's own checks of the
derivative (`make l4-checks`), and `make l4-recip-paths` reports the
reciprocal's request and return paths by lane. `make l4-scan-out` times
the eight `scan_out` ports in both modes, one session at each corner, with
the layout's timer, and stands in for the sign-off command's constraint
check on them; `make l4-scan-out-bad` shows it failing on copies of the
SDC without the ports' output delays and with one spare clock gate's test
enable on its tie. Both run in `make l4-checks`. `make l4-spares` reports
the spare modules of the derivative's base and checks that each spare is
unused, `make l4-spares-bad` shows that report failing on six edited
copies, and `make l4-base` rebuilds release 1.3's final DEF of the
derivative from its commit, the frozen start of the base's outline and
pins (`make l4-pins` writes `l4/pins.tcl` from it).

`make signoff` builds release 1.1 from a clean checkout to its routed
database, GDS and views, synthesizes the patched copy, runs the ECO on that
database (`make eco-final`, the scripts in `eco/`) and writes the ECO's
views (`make eco-views`, to `build/eco/views/`), and builds the four-lane
derivative to its views. It then runs the sign-off command on the three
configurations, `signoff/duiker_lu.toml`, `signoff/duiker_lu_eco.toml` and
`signoff/duiker_lu_l4.toml`, two at a time since two runs fill the
machine's memory (the derivative's and the block's first, the ECO's when
one of them ends), and the project's own checks of each: among them the register-by-register proof against release 1.0 (`make
equiv-release`) and that of a copy of the patched RTL, with the register
reads of release 1.1, against release 1.1 (`make equiv-eco`, with `make
equiv-eco-bad` failing on a copy with one more change), both of which need
the release commits in the clone's history. `make factor-table` measures the
factor time of every order and slot capacity on the patched copy, `make
census` counts the enable groups, multiplexers and clock gates of a netlist,
`make tables` measures the latency and throughput tables with the bench, and
`make hold-buffers` counts the hold buffers of a database by path class.
`make views` writes the hand-off views of release 1.1 (GDS, LEF, Liberty at
three corners, netlist with its Vt census, SPEF, the SDC of both modes and
the leakage report) to `build/views/`, and `make read-views` and `make
eco-read-views` read either set back as the top level does and hold them to
the port budgets.

Releases 1.2, 1.1 and 1.0 stay buildable from their commits: `git checkout
0b87194`, `c2858f6` or `ba19ab0` and `make signoff` there rebuild them, as
their release notes describe.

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
| `tests/` | generated cases (three lanes in `cases/`, four in `cases_l4/`), unit benches, the factor-time bench, scan and four-state checks, mutant patches and proofs, the lists of the release proofs |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | layout flow in OpenROAD commands, one script a stage, and the pictures |
| `tools/` | tool layer: make include, synthesis script, versions |
| `scripts/` | the project's own checks and the enable census |
| `eco/` | the release 1.2 patches of the RTL and the benches, and the ECO's scripts and settings |
| `l4/` | the four-lane derivative's source generator, bench patch, layout settings and unit-bench rules |
| `signoff/` | sign-off configurations of the block, the ECO and the derivative, and their locked limits |
| `doc/` | specification, interface, integration notes, review table, release notes |
| `runs/` | run table and the record of each run that decided something |
