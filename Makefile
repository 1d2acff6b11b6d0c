# ----------------------------------------------------------------------------
# Makefile  Duiker-LU synthesis, layout, views and checks
# ----------------------------------------------------------------------------

DESIGN       := duiker_lu
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build
SYNTH_DIR    := $(BUILD)/synth
LAYOUT_DIR   := $(BUILD)/layout
VIEWS_DIR    := $(BUILD)/views
STAMPS       := $(BUILD)/stamps
ECO_DIR      := $(BUILD)/eco
ECO_LAYOUT   := $(ECO_DIR)/layout
SIGNOFF      := signoff/$(DESIGN).toml

include tools/tools.mk

RTL          := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC     := constraints/func.sdc
SDC_SHIFT    := constraints/shift.sdc
NETLIST      := $(SYNTH_DIR)/$(DESIGN).v
# A derivative names its own settings files, which the flow reads after
# flow/settings.tcl. The block has none.
FLOW_SETTINGS ?=
FLOW_COMMON  := flow/settings.tcl flow/open.tcl flow/checks.tcl tools/tools.mk $(LAYOUT_HOOKS) $(SDC_FUNC) $(SDC_SHIFT) \
                $(FLOW_SETTINGS)

export DESIGN PLATFORM_DIR LAYOUT_DIR NETLIST SDC_FUNC SDC_SHIFT FLOW_SETTINGS

.DEFAULT_GOAL := all

.PHONY: all synth floorplan place cts global-route route eco final views read-views picture signoff ci ci-flow eco-ci-signoff \
        ci-signoff lec early check-floorplan vt-census clock-report leakage hold-buffers bump-sources scan-shift xcheck \
        tables unit mutant-checks port-checks mutant-proofs mutant-proofs-bad mutant-proof recip-paths scan-out-timing scan-out-timing-bad clean FORCE
.DELETE_ON_ERROR:

all: final views eco-final eco-views picture

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage runs again when the content of an input changes, not
# its date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(STAMPS)/synth: $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk design.json FORCE
	$(stamp)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call synth_run,$(SYNTH_DIR),$(SDC_FUNC),$(RTL))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(call layout_stage,NAME,INPUT): flow/NAME.tcl reads INPUT and saves
# NAME.odb and NAME.def
define layout_stage
$(STAMPS)/$(1): $(2) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(stamp)

$(LAYOUT_DIR)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(LAYOUT_DIR)/logs
	$$(call pnr_run,flow/$(1).tcl,$(LAYOUT_DIR)/logs/$(1).log)

$(LAYOUT_DIR)/$(1).def: $(LAYOUT_DIR)/$(1).odb ;
endef

$(eval $(call layout_stage,setup,$(NETLIST)))
$(eval $(call layout_stage,floorplan,$(LAYOUT_DIR)/setup.odb))
$(eval $(call layout_stage,power_grid,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(LAYOUT_DIR)/power_grid.odb))
$(eval $(call layout_stage,global_place,$(LAYOUT_DIR)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,$(LAYOUT_DIR)/global_place.odb))
$(eval $(call layout_stage,detail_place,$(LAYOUT_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,clock_tree,$(LAYOUT_DIR)/detail_place.odb))
$(eval $(call layout_stage,global_route,$(LAYOUT_DIR)/clock_tree.odb))
$(eval $(call layout_stage,route,$(LAYOUT_DIR)/global_route.odb))
$(eval $(call layout_stage,eco,$(LAYOUT_DIR)/route.odb))
$(eval $(call layout_stage,finish,$(LAYOUT_DIR)/eco.odb))

# Global placement also reads the lane grouping script and the spares'.
$(STAMPS)/global_place: flow/lane_groups.py flow/spares.tcl

$(LAYOUT_DIR)/scan_stitch.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/scan_stitch.odb ;

# A frozen footprint's pins (l4/pins.tcl) are read by the floorplan.
$(STAMPS)/floorplan: $(wildcard l4/pins.tcl)

# The tree stage may regroup the chains by clock leaf (flow/scan_order.tcl).
$(STAMPS)/clock_tree: flow/scan_order.tcl
$(LAYOUT_DIR)/scan_chains_leaf.txt: $(LAYOUT_DIR)/clock_tree.odb ;
$(LAYOUT_DIR)/detail_place.v: $(LAYOUT_DIR)/detail_place.odb ;

$(LAYOUT_DIR)/finish.v $(LAYOUT_DIR)/finish.sdc $(LAYOUT_DIR)/finish.spef: $(LAYOUT_DIR)/finish.odb ;

floorplan: $(LAYOUT_DIR)/floorplan.odb
place:     $(LAYOUT_DIR)/detail_place.odb
cts:       $(LAYOUT_DIR)/clock_tree.odb
global-route: $(LAYOUT_DIR)/global_route.odb
route:     $(LAYOUT_DIR)/route.odb
eco:       $(LAYOUT_DIR)/eco.odb
final:     $(LAYOUT_DIR)/finish.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

VIEW_CORNERS   := SS TT FF

views: $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
       $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc \
       $(VIEWS_DIR)/$(DESIGN)_vt_census.txt $(VIEWS_DIR)/$(DESIGN)_leakage.txt

$(VIEWS_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/finish.odb flow/merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON_KLAYOUT) flow/merge_gds.py $(LAYOUT_DIR)/finish.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(CELL_LEFS) --gds $(CELL_GDS) > $(LAYOUT_DIR)/logs/merge_gds.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/logs/merge_gds.log; exit 1; }

# Each corner's view is written in a session of its own.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/finish.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(call pnr_run,flow/views.tcl,$(LAYOUT_DIR)/logs/views_$*.log)

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_SS.lib ;

$(VIEWS_DIR)/$(DESIGN).%: $(LAYOUT_DIR)/finish.%
	@mkdir -p $(@D)
	cp $< $@

# The shift-mode constraints are read into the final database as the final
# stage reads the functional ones.
$(LAYOUT_DIR)/finish_shift.sdc: $(LAYOUT_DIR)/finish.odb flow/shift_sdc.tcl $(FLOW_COMMON) $(SDC_SHIFT)
	SDC_SHIFT=$(SDC_SHIFT) $(call pnr_run,flow/shift_sdc.tcl,$(LAYOUT_DIR)/logs/shift_sdc.log)

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(LAYOUT_DIR)/finish_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# Threshold census of the netlist view, and leakage at TT of the first
# timing-clean database (after the clock tree) and of the final one
$(VIEWS_DIR)/$(DESIGN)_vt_census.txt: $(VIEWS_DIR)/$(DESIGN).v scripts/vt_census
	python3 scripts/vt_census $< > $@; status=$$?; cat $@; exit $$status

$(VIEWS_DIR)/$(DESIGN)_leakage.txt: $(LAYOUT_DIR)/reports/leakage_clock_tree.rpt $(LAYOUT_DIR)/reports/leakage_finish.rpt
	@mkdir -p $(@D)
	{ echo "# first timing-clean database, after the clock tree"; cat $(word 1,$^); \
	  echo; echo "# final database"; cat $(word 2,$^); } > $@

# ----------------------------------------------------------------------------
# Reading of the views
# ----------------------------------------------------------------------------

# Each corner's Liberty view is read with the LEF and one mode's SDC in a
# timing session of its own, as the top level reads them, and the facts are
# judged against the port budgets of the sign-off configuration.
READ_VIEWS_DIR ?= $(VIEWS_DIR)
READ_DIR       := $(BUILD)/read_views
VIEW_MODES     := func shift
READ_DUMPS     := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(READ_DIR)/$(corner)_$(mode).txt))

read-views: views scripts/read_views.tcl scripts/check_views
	@mkdir -p $(READ_DIR)
	rm -f $(READ_DUMPS)
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		VIEWS_DIR=$(READ_VIEWS_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode READ_DUMP=$(READ_DIR)/$${corner}_$$mode.txt \
		$(call pnr_run,scripts/read_views.tcl,$(READ_DIR)/$${corner}_$$mode.log); \
	done; done
	python3 scripts/check_views --config $(SIGNOFF) --out $(READ_DIR)/read_views.rpt $(READ_DUMPS)

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# The pictures are drawn from the final DEF of the release, which is the
# ECO's since release 1.2. The placed DEF would leave out the clock tree,
# the hold buffers and the fill, and the final one shows the cells where they
# were signed off. The third picture marks the cells that the ECO added to
# the layout of release 1.1.
PICTURE_DIR   ?= doc
PICTURE_DEF   ?= $(ECO_LAYOUT)/finish.def
PICTURE_START ?= $(ECO_LAYOUT)/eco_start.tsv
PICTURE_WIDTH ?= 700
PICTURES      := $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/placement.png $(PICTURE_DIR)/eco_cells.png

picture: $(PICTURES)

$(PICTURES) &: $(PICTURE_DEF) flow/picture.py
	@mkdir -p $(PICTURE_DIR) $(LAYOUT_DIR)/logs
	rm -f $(PICTURES)
	$(PYTHON_KLAYOUT) flow/picture.py $(PICTURE_DEF) --lef $(CELL_LEFS) --width $(PICTURE_WIDTH) \
		--routing $(PICTURE_DIR)/layout.png --placement $(PICTURE_DIR)/placement.png \
		--change $(PICTURE_DIR)/eco_cells.png --start $(PICTURE_START) \
		> $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	@for png in $(PICTURES); do test -s $$png || { echo "picture: $$png not written"; exit 1; }; done

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

PLACED_DEF ?= $(LAYOUT_DIR)/scan_stitch.def

check-floorplan: $(PLACED_DEF) $(LAYOUT_DIR)/scan_chains.txt
	python3 scripts/check_floorplan $(PLACED_DEF) --chains $(LAYOUT_DIR)/scan_chains.txt

vt-census: $(LAYOUT_DIR)/detail_place.def
	python3 scripts/vt_census $<

# Insertion delay and skew at the port and crossing registers, and leakage
# at TT, 25 C, of the final database or of REPORT_STAGE
REPORT_STAGE ?= finish
REPORT_DB    := $(LAYOUT_DIR)/$(REPORT_STAGE).odb
REPORT_SPEF  := $(LAYOUT_DIR)/$(REPORT_STAGE).spef

clock-report: $(REPORT_DB) scripts/clock_report.tcl
	REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) REPORT_FILE=$(LAYOUT_DIR)/reports/clock_report_$(REPORT_STAGE).rpt \
		$(call pnr_run,scripts/clock_report.tcl,$(LAYOUT_DIR)/logs/clock_report_$(REPORT_STAGE).log)
	@cat $(LAYOUT_DIR)/reports/clock_report_$(REPORT_STAGE).rpt

leakage: $(LAYOUT_DIR)/reports/leakage_$(REPORT_STAGE).rpt
	@cat $<

$(LAYOUT_DIR)/reports/leakage_%.rpt: $(LAYOUT_DIR)/%.odb scripts/leakage.tcl $(FLOW_COMMON)
	REPORT_DB=$< REPORT_FILE=$@ $(call pnr_run,scripts/leakage.tcl,$(LAYOUT_DIR)/logs/leakage_$*.log)

# Setup slack of the reciprocal's request and return paths of every lane,
# at the final database or REPORT_STAGE
recip-paths: $(REPORT_DB) scripts/recip_paths.tcl
	REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) REPORT_FILE=$(LAYOUT_DIR)/reports/recip_paths_$(REPORT_STAGE).rpt \
		$(call pnr_run,scripts/recip_paths.tcl,$(LAYOUT_DIR)/logs/recip_paths_$(REPORT_STAGE).log)
	@sed -n '1,/^$$/p;/^lane/,/^$$/p' $(LAYOUT_DIR)/reports/recip_paths_$(REPORT_STAGE).rpt

# Setup and hold slack of the scan_out ports in both modes, and the count of
# unconstrained endpoints of each mode, in one session at each corner of the
# views. The check is the project's own timing of these ports, made with the
# layout's timer on its extracted wires.
SCAN_OUT_REPORT = $(LAYOUT_DIR)/reports/scan_out_$(REPORT_STAGE)

# $(call scan_out_run,CORNER,REPORT,LOG) runs the report at CORNER and sets
# code
scan_out_run = ( REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) REPORT_CORNER=$(1) REPORT_FILE=$(2) \
	$(call pnr_run,scripts/scan_out_timing.tcl,$(3)) ) > /dev/null 2>&1; code=$$?

scan-out-timing: $(REPORT_DB) scripts/scan_out_timing.tcl
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
		rm -f $(SCAN_OUT_REPORT)_$$corner.rpt; \
		$(call scan_out_run,$$corner,$(SCAN_OUT_REPORT)_$$corner.rpt,$(LAYOUT_DIR)/logs/scan_out_$(REPORT_STAGE)_$$corner.log); \
		if [ $$code -ne 0 ] || ! grep -q '^PASS ' $(SCAN_OUT_REPORT)_$$corner.rpt; then status=1; fi; \
		cat $(SCAN_OUT_REPORT)_$$corner.rpt 2>/dev/null || echo "FAIL  $$corner: no report, see $(LAYOUT_DIR)/logs/scan_out_$(REPORT_STAGE)_$$corner.log"; \
		echo; \
	done; \
	exit $$status

# Two bad inputs, on which the report must fail at SS. Copies of both
# modes' constraints without the output delays of the scan_out ports must
# show all eight ports unconstrained in both modes. With the test enable of
# the clock gate above chain 0's last flip-flop moved to its module's tie,
# for the session only, scan_out[0] must show unconstrained in both modes,
# since that gate is then off. An edit that changes nothing fails the
# target too.
SCAN_OUT_BAD_DIR := $(LAYOUT_DIR)/scan_out_bad

# $(call scan_out_caught,NAME,PORTS): sets shown from the report of NAME
scan_out_caught = shown=caught; [ $$code -ne 0 ] || shown="NOT CAUGHT"; \
	for mode in func shift; do for port in $(2); do \
		grep -Fqx "FAIL  $$mode: scan_out[$$port] is unconstrained" $(SCAN_OUT_BAD_DIR)/$(1).rpt 2>/dev/null || shown="NOT CAUGHT"; \
	done; done; \
	[ "$$shown" = caught ] || status=1; \
	printf '%-22s %s, exit %s\n' $(1) "$$shown" $$code; \
	grep -m 2 '^FAIL ' $(SCAN_OUT_BAD_DIR)/$(1).rpt 2>/dev/null | sed 's/^/    /'

scan-out-timing-bad: $(REPORT_DB) scripts/scan_out_timing.tcl
	@rm -rf $(SCAN_OUT_BAD_DIR) && mkdir -p $(SCAN_OUT_BAD_DIR)
	@status=0; \
	for mode in func shift; do \
		sed -E '/^set_output_delay .*\$$scan_(core|lite)_out$$/d' constraints/$$mode.sdc > $(SCAN_OUT_BAD_DIR)/$$mode.sdc; \
		if cmp -s constraints/$$mode.sdc $(SCAN_OUT_BAD_DIR)/$$mode.sdc; then echo "$$mode.sdc: NOT CHANGED"; status=1; fi; \
	done; \
	( export SDC_FUNC=$(SCAN_OUT_BAD_DIR)/func.sdc SDC_SHIFT=$(SCAN_OUT_BAD_DIR)/shift.sdc; \
	  $(call scan_out_run,SS,$(SCAN_OUT_BAD_DIR)/output_delays.rpt,$(SCAN_OUT_BAD_DIR)/output_delays.log); exit $$code ); \
	code=$$?; \
	$(call scan_out_caught,output_delays,0 1 2 3 4 5 6 7); \
	last=$$(awk '/^chain 0 /{c=1; next} /^chain /{c=0} c && !/^#/{last=$$0} END{print last}' $(SCAN_CHAINS)); \
	gate=$$(echo "$$last" | sed -nE 's/^(spare_[0-9]+)_flop_[0-9]+$$/\1_icg_0/p'); \
	if [ -z "$$gate" ]; then echo "chain 0 ends on $$last, not on a spare flip-flop: NOT CHANGED"; status=1; \
	else \
		( export SCAN_OUT_TIE_TEST_ENABLE=$$gate; \
		  $(call scan_out_run,SS,$(SCAN_OUT_BAD_DIR)/gate_test_enable.rpt,$(SCAN_OUT_BAD_DIR)/gate_test_enable.log); exit $$code ); \
		code=$$?; \
		grep -q "test enable of $$gate moved" $(SCAN_OUT_BAD_DIR)/gate_test_enable.log || { echo "$$gate: NOT CHANGED"; status=1; }; \
		$(call scan_out_caught,gate_test_enable,0); \
	fi; \
	exit $$status

# Hold buffers of the final database or of REPORT_STAGE, by path class and
# region
hold-buffers: $(REPORT_DB) scripts/hold_buffers.tcl
	REPORT_DB=$(REPORT_DB) REPORT_FILE=$(LAYOUT_DIR)/reports/hold_buffers_$(REPORT_STAGE).rpt \
		$(call pnr_run,scripts/hold_buffers.tcl,$(LAYOUT_DIR)/logs/hold_buffers_$(REPORT_STAGE).log)
	@cat $(LAYOUT_DIR)/reports/hold_buffers_$(REPORT_STAGE).rpt

# Sign-off of the final layout of release 1.1, of the ECO of release 1.2 and
# of the four-lane derivative, then the project's own checks of each. A
# release run adds --release to the flags, after a run with --record. Two
# sign-off runs fit in memory at a time: two of the derivative side by side
# left 14 GB of 47 free, and the block and the ECO 8 GB in run R09. The
# derivative's run is the longest (2 hours 7 minutes in run R11), so it
# starts first, together with the block's, and the ECO's starts as soon as
# either ends.
SIGNOFF_FLAGS ?= -j 4

# Release 1.1 may not spend its savings on SLVT repair: no more SLVT cells
# than release 1.0 had (run R06).
MAX_SLVT_CELLS ?= 3378

signoff: SHELL := /bin/bash
signoff: final views bump-sources eco-final eco-views eco-bump-sources eco-frozen eco-source \
         l4-final l4-views l4-bump-sources l4-base
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(L4_SIGNOFF) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(L4_DESIGN).log 2>&1 & l4=$$!; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(DESIGN).log 2>&1 & block=$$!; \
	wait -n -p first $$block $$l4 || status=1; \
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$(DESIGN)_eco.log 2>&1 & eco=$$!; \
	if [ $$first = $$l4 ]; then wait $$block || status=1; fi; \
	cat $(BUILD)/signoff/$(DESIGN).log; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory leakage || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory read-views || status=1; \
	$(MAKE) --no-print-directory equiv-release || status=1; \
	$(MAKE) --no-print-directory port-checks || status=1; \
	python3 scripts/vt_census $(LAYOUT_DIR)/finish.def --max-slvt-cells $(MAX_SLVT_CELLS) || status=1; \
	python3 scripts/check_floorplan $(LAYOUT_DIR)/finish.def --chains $(LAYOUT_DIR)/scan_chains.txt || status=1; \
	wait $$eco || status=1; \
	cat $(BUILD)/signoff/$(DESIGN)_eco.log; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	if [ $$first != $$l4 ]; then wait $$l4 || status=1; fi; \
	cat $(BUILD)/signoff/$(L4_DESIGN).log; \
	$(MAKE) --no-print-directory l4-checks || status=1; \
	exit $$status

# The bump feed points of the IR-drop analysis follow the power grid.
bump-sources: $(LAYOUT_DIR)/power_grid.def
	python3 scripts/bump_sources $< --update $(SIGNOFF)

lec: $(LAYOUT_DIR)/scan_stitch.v $(NETLIST)
	$(call lec_run,$(BUILD)/lec,$(LAYOUT_DIR)/scan_stitch.v,$(SYNTH_DIR)/stages,$(RTL))

early: $(LAYOUT_DIR)/scan_stitch.def
	signoff run $(SIGNOFF) --early $<

# ----------------------------------------------------------------------------
# Enable census
# ----------------------------------------------------------------------------

# Load-enable register groups of a synthesized netlist and the cost of their
# multiplexers, with the power split of its signed-off layout. The inputs are
# read where they lie and never rebuilt here. An empty CENSUS_SIGNOFF leaves
# the power out, for a netlist that has no layout yet.
CENSUS_NETLIST   ?= $(NETLIST)
CENSUS_REGISTERS ?= $(SYNTH_DIR)/registers.tsv
CENSUS_ROUTED    ?= $(LAYOUT_DIR)/finish.v
CENSUS_SIGNOFF   ?= $(BUILD)/signoff/$(DESIGN)
CENSUS_REPORT    ?= $(BUILD)/census/enable_census.txt

.PHONY: census
census: scripts/enable_census flow/settings.tcl
	python3 scripts/enable_census $(CENSUS_NETLIST) --registers $(CENSUS_REGISTERS) --settings flow/settings.tcl \
		$(if $(CENSUS_SIGNOFF),--routed $(CENSUS_ROUTED) --power $(CENSUS_SIGNOFF)/power/instances.tsv \
		--signoff $(CENSUS_SIGNOFF)/report.json --activity $(CENSUS_SIGNOFF)/activity/activity.tcl \
		--limits signoff/$(DESIGN).limits.toml) --out $(CENSUS_REPORT)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The flow runs through global placement and scan stitching; its last
# netlist is proved against the RTL and its DEF is held to the constraints
# and the floorplan.
ci-flow: $(LAYOUT_DIR)/scan_stitch.odb

ci-signoff:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants

# The ECO's configuration names the patched copy, which make applies first.
eco-ci-signoff: eco-source
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/$(DESIGN)_eco_ci

# CI makes these three at a time, the longest first: the block's sign-off
# groups with mutants, and the flow to scan stitching with the checks that
# read it. The derivative adds its lock, design and bench groups, port
# checks, four-state check and unit benches.
ci: ci-signoff early lec check-floorplan ci-flow eco-ci-signoff l4-ci-signoff unit eco-unit l4-unit l4-unit-bad l4-deal-bad \
    mutant-checks xcheck l4-xcheck port-checks l4-port-checks

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/views $(BUILD)/lec $(BUILD)/stamps $(BUILD)/read_views

# ----------------------------------------------------------------------------
# Scan shift and four-state reset simulations
# ----------------------------------------------------------------------------

CELL_MODELS  := $(PLATFORM_DIR)/verilog/stdcell

# Cell models that RTL simulation needs: the clock gate, whose model takes
# its primitives from the INVBUF file, and the derivative's tie cells
RTL_CELL_MODELS := $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SCAN_DIR     := $(BUILD)/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/finish.v
SCAN_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt
XCHECK_DIR   := $(BUILD)/xcheck

SCAN_TB      ?= tests/scan/scan_shift_tb.sv
XCHECK_TB    ?= tests/xcheck/xcheck_tb.sv

# Every chain of the routed netlist shifts a known pattern in shift mode.
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py $(SCAN_TB) tb/fakeram_256x128.v
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--cells $(CELL_MODELS) --testbench $(SCAN_TB) --out $(SCAN_DIR)
	$(call sim_run,$(SCAN_DIR)/files.f,scan_shift_tb,1) > $(SCAN_DIR)/sim.log 2>&1; \
		python3 scripts/scan_shift.py report --out $(SCAN_DIR) --status $$?

# No control output is unknown after reset, from an all-X start. The clock
# gate's cell model takes its primitives from the INVBUF file.
xcheck: $(RTL) $(XCHECK_TB) tb/fakeram_256x128.v
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL_CELL_MODELS) \
		tb/fakeram_256x128.v $(RTL) $(XCHECK_TB) > $(XCHECK_DIR)/files.f
	$(call sim_run,$(XCHECK_DIR)/files.f,xcheck_tb,1) > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
		grep -v 'after reset' $(XCHECK_DIR)/sim.log | grep '^XCHECK\|ERROR'; \
		[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log

# ----------------------------------------------------------------------------
# Latency and throughput tables
# ----------------------------------------------------------------------------

# The top-level bench's runs orders, workload and mixed print the latency
# table by order, the lane cycles of the sustained streams and the cycles of
# a mixed-order group. The summary names the commit it was measured at. The
# clock gate's cell model takes its primitives from the INVBUF file.
TABLES_DIR   := $(BUILD)/tables
TABLE_RUNS   := orders workload mixed
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

tables: $(RTL) $(BENCH_FILES)
	@mkdir -p $(TABLES_DIR)
	printf '%s\n' $(RTL_CELL_MODELS) \
		$(RTL) $(BENCH_FILES) > $(TABLES_DIR)/files.f
	@status=0; \
	for run in $(TABLE_RUNS); do \
		$(call sim_run,$(TABLES_DIR)/files.f,duiker_lu_tb,1) +test=$$run > $(TABLES_DIR)/$$run.log 2>&1 || status=1; \
		tail -n 1 $(TABLES_DIR)/$$run.log | grep -q '^BENCH PASS' || status=1; \
	done; \
	{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb tests design.json || echo ', with changes to the RTL or bench')"; \
	  sed -n '/^order  slots  latency  repeat/,/^ *32 /p' $(TABLES_DIR)/orders.log; \
	  grep -h '^FIGURE' $(TABLES_DIR)/workload.log $(TABLES_DIR)/mixed.log; \
	  for run in $(TABLE_RUNS); do echo "$$run: $$(tail -n 1 $(TABLES_DIR)/$$run.log)"; done; } > $(TABLES_DIR)/tables.txt; \
	cat $(TABLES_DIR)/tables.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Port checks beside the locked testbench
# ----------------------------------------------------------------------------

# The twelve runs of the testbench, each with the port checker beside it. A
# run passes on exit 0 with BENCH PASS as its last line. The clock gate's
# cell model takes its primitives from the INVBUF file.
PORT_DIR     := $(BUILD)/port_checks
PORT_RUNS    := workload orders special errors backpressure mixed reset timeout config registers random:1 random:2

PORT_BENCH   := tb/fakeram_256x128.v tb/duiker_lu_tb.sv tb/duiker_lu_port_checks.sv

port-checks: $(RTL) $(PORT_BENCH)
	@mkdir -p $(PORT_DIR)
	printf '%s\n' $(RTL_CELL_MODELS) \
		$(RTL) $(PORT_BENCH) > $(PORT_DIR)/files.f
	@status=0; \
	for run in $(PORT_RUNS); do \
		test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
		log=$(PORT_DIR)/$$test.$$seed.log; \
		$(call sim_run,$(PORT_DIR)/files.f,duiker_lu_port_bench,$$seed) +test=$$test +seed=$$seed > $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; \
		then echo "$$test seed $$seed: pass"; else echo "$$test seed $$seed: FAIL (exit $$code)"; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Mutant survivors
# ----------------------------------------------------------------------------

# A survivor that no output port or SRAM pin shows is answered by a proof
# instead of a test. mutant-proof compares the whole design, patched and
# synthesized, with the RTL, and takes the patch as MUTANT_PATCH.
MUTANT_DIR     := $(BUILD)/mutants

mutant-proof: $(MUTANT_PATCH) $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	@test -n "$(MUTANT_PATCH)" || { echo "mutant-proof: MUTANT_PATCH is not set"; exit 1; }
	$(call mutant_lec_run,$(MUTANT_DIR)/$(basename $(notdir $(MUTANT_PATCH))),$(MUTANT_PATCH),$(RTL))

# The whole design ends undecided, so mutant-proofs proves each survivor on
# its own unit, the RTL beside the patched copy under a wrapper that gives
# the unit's inputs the rules of the logic around it (tests/mutants/*.sv).
# The equivalence checker ended undecided on the drain too, after 657 s, so
# the open model checker runs these proofs. $(call unit_proof,NAME,TOP,FILES)
# passes on a proof and sets status on a difference or no answer. An
# EXPECT of 1 as a fourth argument asks for a difference instead, a fifth
# argument names another patch and a sixth another search engine.
UNIT_PROOF_S ?= 1800

unit_proof = start=$$(date +%s); work=$(MUTANT_DIR)/$(if $(4),unit_bad,unit)/$(1); mkdir -p $$(dirname $$work); \
	python3 tests/mutants/unit_proof.py --patch $(or $(5),tests/mutants/$(1).patch) --top $(2) \
		$(if $(6),--engine '$(6)') --work $$work --timeout $(UNIT_PROOF_S) $(3) > $$work.log 2>&1; code=$$?; \
	sed 's/^/    /' $$work.log; \
	printf '%-28s exit %d, %d s\n' $(1) $$code $$(( $$(date +%s) - start )); \
	[ $$code -eq $(or $(4),0) ] || status=1

# Survivor 110 moves the cadence phase by one cycle after each start and
# reset. The copies differ in unused operands and descriptor fields for up
# to six cycles after that, so signal correspondence merges few registers,
# and the proof ends undecided after about 16 minutes. It stays a survivor,
# and the target fails on it.
#
# Release 1.0's survivor 109 lets the read-stage descriptor's last-row bit
# toggle in every cycle that it holds. The bit is then right at every slot
# boundary, and wrong only after a row word has waited at a boundary for an
# odd number of cycles, which a monitor saw in no lane bench run. Its proof
# takes the lane's rules for the start, the order, the slot count and the
# reciprocal replies (tests/mutants/factor_lane_rules.sv). The two copies'
# bits agree only at slot boundaries, so signal correspondence leaves 6,048
# of 6,060 registers, and the search finds no difference in 15 cycles and
# ends undecided after 13 to 16 minutes. It stays a survivor, and the
# target fails on it.
DRAIN_PROOF  := rtl/lu_lane_drain.sv tests/mutants/drain_orders.sv
FACTOR_PROOF := rtl/lu_fma.sv rtl/lu_pivot.sv rtl/lu_lane_factor.sv tests/mutants/factor_reads.sv
RULES_PROOF  := rtl/lu_fma.sv rtl/lu_pivot.sv rtl/lu_lane_factor.sv tests/mutants/factor_lane_rules.sv

mutant-proofs:
	@mkdir -p $(MUTANT_DIR); status=0; \
	$(call unit_proof,drain_perm_index_zero,drain_orders,$(DRAIN_PROOF)); \
	$(call unit_proof,factor_phase_start_value,factor_reads,$(FACTOR_PROOF)); \
	$(call unit_proof,factor_last_row_inverted,factor_lane_rules,$(RULES_PROOF)); \
	exit $$status

# The drain's proof must find the difference once the order rule is taken
# out of its wrapper, so that an order of 0 reaches the drain. The last-row
# proof must find one once the patch's hold path reads the register instead
# of its output, so that the bit stays inverted. The default search found
# none in 900 s there, so that case runs bounded model checking, which
# finds it 21 cycles after reset.
LAST_ROW_HELD := $(MUTANT_DIR)/unit_bad/factor_last_row_held.patch

mutant-proofs-bad:
	@mkdir -p $(MUTANT_DIR)/unit_bad; status=0; \
	sed 's/^  assign order_taken = .*/  assign order_taken = order;/' tests/mutants/drain_orders.sv > $(MUTANT_DIR)/unit_bad/drain_orders.sv; \
	cmp -s tests/mutants/drain_orders.sv $(MUTANT_DIR)/unit_bad/drain_orders.sv && { echo "mutant-proofs-bad: the order rule was not found"; exit 1; }; \
	sed 's/^+      rd_desc_q.last_row <= rd_desc.last_row;/+      rd_desc_q.last_row <= rd_desc_q.last_row;/' tests/mutants/factor_last_row_inverted.patch > $(LAST_ROW_HELD); \
	cmp -s tests/mutants/factor_last_row_inverted.patch $(LAST_ROW_HELD) && { echo "mutant-proofs-bad: the hold path was not found"; exit 1; }; \
	$(call unit_proof,drain_perm_index_zero,drain_orders,rtl/lu_lane_drain.sv $(MUTANT_DIR)/unit_bad/drain_orders.sv,1); \
	$(call unit_proof,factor_last_row_inverted,factor_lane_rules,$(RULES_PROOF),1,$(LAST_ROW_HELD),bmc3); \
	exit $$status

# ----------------------------------------------------------------------------
# Equivalence with release 1.0
# ----------------------------------------------------------------------------

# Every register of the RTL must hold the value that release 1.0's holds in
# every cycle. The verdict of each register stands in registers.txt of the
# work folder. EQUIV_RTL_ROOT may name another checkout or a copy that holds
# rtl/ and design.json.
EQUIV_DIR      := $(BUILD)/equiv_release
EQUIV_RTL_ROOT ?= .

.PHONY: equiv-release equiv-release-bad

equiv-release:
	@mkdir -p $(EQUIV_DIR)
	$(call equiv_release_run,$(EQUIV_DIR),$(EQUIV_RTL_ROOT),equivalent)

# A copy of the RTL whose named clock gate has lost the reset term of its
# enable must fail the same proof as not equivalent. The target passes only
# then, and the change stands in bad.patch of its work folder.
EQUIV_BAD_DIR  := $(BUILD)/equiv_release_bad
EQUIV_BAD_FILE ?= rtl/lu_egress.sv
EQUIV_BAD_GATE ?= u_count_low_gate

equiv-release-bad:
	rm -rf $(EQUIV_BAD_DIR)/copy && mkdir -p $(EQUIV_BAD_DIR)/copy
	cp -r $(EQUIV_RTL_ROOT)/rtl $(EQUIV_RTL_ROOT)/design.json $(EQUIV_BAD_DIR)/copy/
	python3 tests/equiv/drop_reset_term.py $(EQUIV_BAD_DIR)/copy/$(EQUIV_BAD_FILE) $(EQUIV_BAD_GATE)
	cd $(EQUIV_BAD_DIR) && diff -ru $(abspath $(EQUIV_RTL_ROOT))/rtl copy/rtl > bad.patch; test $$? -eq 1
	$(call equiv_release_run,$(EQUIV_BAD_DIR),$(EQUIV_BAD_DIR)/copy,differs)

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------

UNIT_DIR     := $(BUILD)/unit
UNIT_MODEL   := model/fp32.py model/lu_model.py
FMA_RANDOM   := 1000000
RECIP_SWEEP  := 127
LANE_SUITES  := function throughput orders schedule reset
LANE_STRESS  := +ready=60 +gap=15 +upstream=40 +recip_jitter=4

# $(call unit_run,NAME,FILE_LIST,TOP,PLUSARGS) passes a bench only on exit
# 0 with its PASS line and no ERROR or FATAL line, and sets status otherwise.
unit_run = start=$$(date +%s%N); \
	$(call sim_run,$(2),$(3),1) $(4) > $(UNIT_DIR)/$(1).log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && grep -q '^PASS' $(UNIT_DIR)/$(1).log && ! grep -q '^ERROR\|^FATAL' $(UNIT_DIR)/$(1).log; \
	then result=pass; else result=FAIL; status=1; fi; \
	printf '%-18s %s, exit %d, %d ms\n' $(1) $$result $$code $$(( ($$(date +%s%N) - start) / 1000000 ))

# Generated vectors and cases stay in the build folder. The model is
# imported from the checkout, which must not gain a bytecode cache.
$(UNIT_DIR)/%_vectors.hex: tests/unit/gen_arith_vectors.py $(UNIT_MODEL) Makefile
	@mkdir -p $(@D)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/gen_arith_vectors.py --out $(@D) --only $* \
		--fma-random $(FMA_RANDOM) --recip-sweep-exp $(RECIP_SWEEP) > $(UNIT_DIR)/$*_vectors.log

$(UNIT_DIR)/lane_%.txt: tests/unit/lane_cases.py $(UNIT_MODEL)
	@mkdir -p $(@D)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/lane_cases.py $* $@ > $(UNIT_DIR)/lane_$*.summary

# Every bench runs, one at a time, and any that fails fails the target.
unit: $(UNIT_DIR)/fma_vectors.hex $(UNIT_DIR)/recip_vectors.hex $(LANE_SUITES:%=$(UNIT_DIR)/lane_%.txt)
	@status=0; \
	$(call unit_run,fma,tests/unit/fma.f,fma_tb,+vectors=$(UNIT_DIR)/fma_vectors.hex); \
	$(call unit_run,recip,tests/unit/recip.f,recip_tb,+vectors=$(UNIT_DIR)/recip_vectors.hex); \
	$(call unit_run,ingress,tests/unit/ingress.f,ingress_tb,); \
	$(call unit_run,egress,tests/unit/egress.f,egress_tb,); \
	$(call unit_run,csr,tests/unit/csr.f,csr_tb,); \
	$(foreach suite,$(LANE_SUITES),$(call unit_run,lane_$(suite),tests/unit/lane.f,lane_tb,+cases=$(UNIT_DIR)/lane_$(suite).txt);) \
	$(call unit_run,lane_stress,tests/unit/lane.f,lane_tb,+cases=$(UNIT_DIR)/lane_function.txt $(LANE_STRESS)); \
	exit $$status

# ----------------------------------------------------------------------------
# Survivors shown by the unit benches
# ----------------------------------------------------------------------------

# $(call mutant_run,NAME,FILE_LIST,TOP,PLUSARGS) runs a unit bench on a copy
# of the RTL with tests/mutants/NAME.patch applied. It passes only when the
# bench ends in its own FAIL line, and prints the first failing line. A patch
# that does not apply, a copy that does not build or a bench that passes
# sets status.
mutant_run = dir=$(MUTANT_DIR)/$(1); log=$$dir/bench.log; start=$$(date +%s%N); \
	rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ && patch -s -d $$dir -p1 < tests/mutants/$(1).patch \
	&& sed 's|^rtl/|'$$dir'/rtl/|' $(2) > $$dir/files.f \
	&& { $(call sim_run,$$dir/files.f,$(3),1) $(4) > $$log 2>&1; code=$$?; true; } || code=patch; \
	if [ "$$code" != patch ] && [ "$$code" != 0 ] && grep -q 'FAIL ' $$log && ! grep -q '^PASS' $$log; \
	then result=shown; else result="NOT SHOWN"; status=1; fi; \
	printf '%-28s %s by %s, exit %s, %d ms\n' $(1) "$$result" $(3) $$code $$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -m 1 '^MISMATCH\|^ERROR cycle' $$log | sed 's/^/    /'

# Each survivor below must fail its unit bench, which passes on the RTL in
# make unit.
mutant-checks: $(UNIT_DIR)/fma_vectors.hex $(UNIT_DIR)/lane_function.txt
	@status=0; \
	$(call mutant_run,fma_alignment_limit_bit3,tests/unit/fma.f,fma_tb,+vectors=$(UNIT_DIR)/fma_vectors.hex); \
	$(call mutant_run,factor_read_enable_forced,tests/unit/lane.f,lane_tb,+cases=$(UNIT_DIR)/lane_function.txt); \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.2: functional ECO on the final database of release 1.1
# ----------------------------------------------------------------------------

# The patches of eco/ apply to a copy of the RTL, the benches and the unit
# benches under ECO_SRC, whose design.json names the copy's files from the
# project's root.
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED   := rtl tb tests/unit design.json

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

$(STAMPS)/eco_source: $(ECO_PATCHES) eco/relocate.py $(RTL) $(wildcard tb/*.sv tb/*.v tests/unit/*) design.json FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(STAMPS)/eco_source
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/ && cp -r tests/unit $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 eco/relocate.py $(ECO_SRC)/design.json $(ECO_SRC)

# ----------------------------------------------------------------------------
# Equivalence of release 1.2 with release 1.1
# ----------------------------------------------------------------------------

# The reads of PARAMS, FACTOR_CYCLES and RECIP_WAITS change by design, so the
# proof takes a copy of the patched RTL whose read entries for them are those
# of release 1.1. The copy is proved against release 1.1 register by
# register, with no renaming of packed arrays on either side, and only the
# registers that EQUIV_ECO_UNPAIRED lists may go without a partner. The
# restored copy's changes stand in restored.patch of the work folder.
EQUIV_ECO_DIR      := $(BUILD)/equiv_eco
EQUIV_ECO_COMMIT   := c2858f6
EQUIV_ECO_UNPAIRED := tests/equiv/eco_unpaired.txt
EQUIV_ECO_WORDS    := WORD_FACTOR_CYCLES WORD_RECIP_WAITS

.PHONY: equiv-eco equiv-eco-bad

equiv-eco equiv-eco-bad: RELEASE_COMMIT := $(EQUIV_ECO_COMMIT)
equiv-eco equiv-eco-bad: EQUIV_PACKED :=
equiv-eco equiv-eco-bad: EQUIV_UNPAIRED := $(EQUIV_ECO_UNPAIRED)

# $(call eco_restored_copy,WORK_DIR) copies the patched RTL with a design.json
# that names its files from the copy, and restores the reads.
define eco_restored_copy
	rm -rf $(1)/copy && mkdir -p $(1)/copy
	cp -r $(ECO_SRC)/rtl $(1)/copy/
	sed 's#"$(ECO_SRC)/#"#' $(ECO_SRC)/design.json > $(1)/copy/design.json
	python3 tests/equiv/restore_reads.py $(1)/copy/rtl/lu_csr.sv $(EQUIV_ECO_WORDS)
	cd $(1) && diff -ru $(abspath $(ECO_SRC))/rtl copy/rtl > restored.patch; test $$? -eq 1
endef

equiv-eco: $(ECO_SRC)/design.json tests/equiv/restore_reads.py $(EQUIV_ECO_UNPAIRED)
	$(call eco_restored_copy,$(EQUIV_ECO_DIR))
	$(call equiv_release_run,$(EQUIV_ECO_DIR),$(EQUIV_ECO_DIR)/copy,equivalent)

# The same proof must end not equivalent on a restored copy that also drops
# the reset term from the enable of an existing gate (EQUIV_BAD_FILE,
# EQUIV_BAD_GATE, by default the low halves of the egress counters), whose
# registers are outside the list. The target passes only then, and the change
# stands in bad.patch of its work folder.
EQUIV_ECO_BAD_DIR  := $(BUILD)/equiv_eco_bad

equiv-eco-bad: $(ECO_SRC)/design.json tests/equiv/restore_reads.py tests/equiv/drop_reset_term.py $(EQUIV_ECO_UNPAIRED)
	$(call eco_restored_copy,$(EQUIV_ECO_BAD_DIR))
	rm -rf $(EQUIV_ECO_BAD_DIR)/restored && cp -r $(EQUIV_ECO_BAD_DIR)/copy/rtl $(EQUIV_ECO_BAD_DIR)/restored
	python3 tests/equiv/drop_reset_term.py $(EQUIV_ECO_BAD_DIR)/copy/$(EQUIV_BAD_FILE) $(EQUIV_BAD_GATE)
	cd $(EQUIV_ECO_BAD_DIR) && diff -ru restored copy/rtl > bad.patch; test $$? -eq 1
	$(call equiv_release_run,$(EQUIV_ECO_BAD_DIR),$(EQUIV_ECO_BAD_DIR)/copy,differs)

# Synthesis of the patched copy, with the functional constraints of 1.1
ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)
ECO_NETLIST  := $(ECO_DIR)/synth/$(DESIGN).v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# The bench patch does not reach synthesis.
$(STAMPS)/eco_synth: eco/rtl.patch eco/relocate.py $(RTL) design.json $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(ECO_NETLIST): $(STAMPS)/eco_synth | $(ECO_SRC)/design.json
	@mkdir -p $(ECO_DIR)/synth
	rm -rf $(ECO_DIR)/synth/stages
	$(call synth_run,$(ECO_DIR)/synth,$(SDC_FUNC),$(ECO_RTL))

# The cones of the new and changed registers, as edits of the final database
ECO_EDITS    := $(ECO_LAYOUT)/edits.tsv
ECO_SETTINGS := eco/settings.tcl
ECO_COMMON   := $(FLOW_COMMON) $(ECO_SETTINGS)
ECO_CHANGED  = $(shell sed -n 's/^set eco_changed_registers *{\(.*\)}/\1/p' $(ECO_SETTINGS))

$(STAMPS)/eco_edits: $(ECO_NETLIST) $(NETLIST) eco/cones.py $(ECO_SETTINGS) FORCE
	$(stamp)

$(ECO_EDITS): $(STAMPS)/eco_edits
	@mkdir -p $(@D)/reports
	python3 eco/cones.py $(ECO_NETLIST) $(NETLIST) --lef $(CELL_LEFS) --changed $(ECO_CHANGED) \
		--edits $@ --report $(@D)/reports/cones.rpt

# $(call eco_run,SCRIPT,LOG): a layout script of the ECO, with its paths
eco_run = LAYOUT_DIR=$(ECO_LAYOUT) NETLIST=$(ECO_NETLIST) ECO_START=$(LAYOUT_DIR)/finish.odb ECO_EDITS=$(ECO_EDITS) \
	ECO_START_SPEF=$(LAYOUT_DIR)/finish.spef \
	ECO_START_CHAINS=$(LAYOUT_DIR)/scan_chains.txt $(call pnr_run,$(1),$(2))

$(STAMPS)/eco_edit: $(LAYOUT_DIR)/finish.odb $(LAYOUT_DIR)/scan_chains.txt $(ECO_EDITS) eco/edit.tcl $(ECO_COMMON) FORCE
	$(stamp)

$(ECO_LAYOUT)/eco_edit.odb: $(STAMPS)/eco_edit
	@mkdir -p $(ECO_LAYOUT)/logs
	$(call eco_run,eco/edit.tcl,$(ECO_LAYOUT)/logs/eco_edit.log)

$(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/eco_edit.odb ;

.PHONY: eco-edit
eco-edit: $(ECO_LAYOUT)/eco_edit.odb

# Repair of the touched paths, fill and incremental routing, then the
# block's own ECO and final stages on the ECO's folder
$(STAMPS)/eco_route: $(ECO_LAYOUT)/eco_edit.odb $(LAYOUT_DIR)/finish.spef eco/route.tcl $(ECO_COMMON) FORCE
	$(stamp)

$(ECO_LAYOUT)/route.odb: $(STAMPS)/eco_route
	$(call eco_run,eco/route.tcl,$(ECO_LAYOUT)/logs/route.log)

$(ECO_LAYOUT)/eco_placed.odb: $(ECO_LAYOUT)/route.odb ;

$(STAMPS)/eco_repair: $(ECO_LAYOUT)/route.odb flow/eco.tcl $(ECO_COMMON) FORCE
	$(stamp)

$(ECO_LAYOUT)/eco.odb: $(STAMPS)/eco_repair
	$(call eco_run,flow/eco.tcl,$(ECO_LAYOUT)/logs/eco.log)

$(STAMPS)/eco_finish: $(ECO_LAYOUT)/eco.odb flow/finish.tcl $(ECO_COMMON) FORCE
	$(stamp)

$(ECO_LAYOUT)/finish.odb: $(STAMPS)/eco_finish
	$(call eco_run,flow/finish.tcl,$(ECO_LAYOUT)/logs/finish.log)

$(ECO_LAYOUT)/finish.def $(ECO_LAYOUT)/finish.v $(ECO_LAYOUT)/finish.sdc $(ECO_LAYOUT)/finish.spef: $(ECO_LAYOUT)/finish.odb ;

.PHONY: eco-final
eco-final: $(ECO_LAYOUT)/finish.odb

# ----------------------------------------------------------------------------
# Release 1.2: hand-off views of the ECO database
# ----------------------------------------------------------------------------

ECO_VIEWS    := $(ECO_DIR)/views
ECO_VIEW_SET := $(ECO_VIEWS)/$(DESIGN).gds $(ECO_VIEWS)/$(DESIGN).lef \
                $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).lib) \
                $(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN).spef $(ECO_VIEWS)/$(DESIGN).sdc \
                $(ECO_VIEWS)/$(DESIGN)_shift.sdc $(ECO_VIEWS)/$(DESIGN)_vt_census.txt $(ECO_VIEWS)/$(DESIGN)_leakage.txt

.PHONY: eco-views
eco-views: $(ECO_VIEW_SET)

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO_LAYOUT)/finish.odb flow/merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON_KLAYOUT) flow/merge_gds.py $(ECO_LAYOUT)/finish.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(CELL_LEFS) --gds $(CELL_GDS) > $(ECO_LAYOUT)/logs/merge_gds.log 2>&1 \
		|| { tail -n 20 $(ECO_LAYOUT)/logs/merge_gds.log; exit 1; }

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_LAYOUT)/finish.odb flow/views.tcl $(ECO_COMMON)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEWS_DIR=$(ECO_VIEWS) $(call eco_run,flow/views.tcl,$(ECO_LAYOUT)/logs/views_$*.log)

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_VIEWS)/$(DESIGN)_SS.lib ;

$(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN).spef $(ECO_VIEWS)/$(DESIGN).sdc: $(ECO_VIEWS)/$(DESIGN).%: $(ECO_LAYOUT)/finish.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_LAYOUT)/finish_shift.sdc: $(ECO_LAYOUT)/finish.odb flow/shift_sdc.tcl $(ECO_COMMON) $(SDC_SHIFT)
	SDC_SHIFT=$(SDC_SHIFT) $(call eco_run,flow/shift_sdc.tcl,$(ECO_LAYOUT)/logs/shift_sdc.log)

$(ECO_VIEWS)/$(DESIGN)_shift.sdc: $(ECO_LAYOUT)/finish_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN)_vt_census.txt: $(ECO_VIEWS)/$(DESIGN).v scripts/vt_census
	python3 scripts/vt_census $< > $@; status=$$?; cat $@; exit $$status

# Leakage at TT of the start database and of the ECO's final one
$(ECO_LAYOUT)/reports/leakage_finish.rpt: $(ECO_LAYOUT)/finish.odb scripts/leakage.tcl $(ECO_COMMON)
	REPORT_DB=$< REPORT_FILE=$@ $(call eco_run,scripts/leakage.tcl,$(ECO_LAYOUT)/logs/leakage_finish.log)

$(ECO_VIEWS)/$(DESIGN)_leakage.txt: $(LAYOUT_DIR)/reports/leakage_finish.rpt $(ECO_LAYOUT)/reports/leakage_finish.rpt
	@mkdir -p $(@D)
	{ echo "# final database of release 1.1"; cat $(word 1,$^); \
	  echo; echo "# final database of the ECO"; cat $(word 2,$^); } > $@

# ----------------------------------------------------------------------------
# Release 1.2: sign-off of the ECO and its own checks
# ----------------------------------------------------------------------------

ECO_SIGNOFF  := signoff/$(DESIGN)_eco.toml
ECO_REPORTS  := $(ECO_LAYOUT)/reports
ECO_FILES    = $(ECO_RTL) $(addprefix $(ECO_SRC)/,$(PORT_BENCH))

# The bump feed points follow the power grid of release 1.1, and the
# [frozen] table follows the ECO's record of removed cells and new sinks.
.PHONY: eco-bump-sources eco-frozen eco-clock-report eco-hold-buffers eco-scan-shift eco-xcheck \
        eco-port-checks eco-read-views eco-check-floorplan eco-signoff eco-checks

eco-bump-sources: $(LAYOUT_DIR)/power_grid.def
	python3 scripts/bump_sources $< --update $(ECO_SIGNOFF)

eco-frozen: $(ECO_LAYOUT)/eco_edit.odb eco/frozen_except.py
	python3 eco/frozen_except.py $(ECO_REPORTS)/eco_edit.rpt --start $(LAYOUT_DIR)/finish.def --update $(ECO_SIGNOFF)

# Clock report of the placed ECO, with the start layout's parasitics and
# new nets estimated, and of its final database with extracted ones
eco-clock-report: $(ECO_LAYOUT)/eco_placed.odb $(ECO_LAYOUT)/finish.odb scripts/clock_report.tcl
	REPORT_DB=$(ECO_LAYOUT)/eco_placed.odb REPORT_SPEF=none REPORT_SPEF_BASE=$(LAYOUT_DIR)/finish.spef \
		REPORT_FILE=$(ECO_REPORTS)/clock_report_eco_placed.rpt \
		$(call eco_run,scripts/clock_report.tcl,$(ECO_LAYOUT)/logs/clock_report_eco_placed.log)
	REPORT_DB=$(ECO_LAYOUT)/finish.odb REPORT_SPEF=$(ECO_LAYOUT)/finish.spef REPORT_FILE=$(ECO_REPORTS)/clock_report_finish.rpt \
		$(call eco_run,scripts/clock_report.tcl,$(ECO_LAYOUT)/logs/clock_report_finish.log)
	@cat $(ECO_REPORTS)/clock_report_eco_placed.rpt $(ECO_REPORTS)/clock_report_finish.rpt

eco-hold-buffers: $(ECO_LAYOUT)/finish.odb scripts/hold_buffers.tcl
	REPORT_DB=$(ECO_LAYOUT)/finish.odb REPORT_FILE=$(ECO_REPORTS)/hold_buffers_finish.rpt \
		$(call eco_run,scripts/hold_buffers.tcl,$(ECO_LAYOUT)/logs/hold_buffers_finish.log)
	@cat $(ECO_REPORTS)/hold_buffers_finish.rpt

eco-scan-shift: $(ECO_LAYOUT)/finish.v $(ECO_LAYOUT)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_LAYOUT)/finish.v SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
		SCAN_DIR=$(ECO_DIR)/scan

eco-xcheck: eco-source
	$(MAKE) --no-print-directory xcheck RTL="$(ECO_RTL)" XCHECK_DIR=$(ECO_DIR)/xcheck

eco-port-checks: eco-source
	$(MAKE) --no-print-directory port-checks RTL="$(ECO_RTL)" PORT_BENCH="$(addprefix $(ECO_SRC)/,$(PORT_BENCH))" \
		PORT_DIR=$(ECO_DIR)/port_checks

eco-read-views: $(ECO_VIEW_SET)
	$(MAKE) --no-print-directory read-views READ_VIEWS_DIR=$(ECO_VIEWS) READ_DIR=$(ECO_DIR)/read_views SIGNOFF=$(ECO_SIGNOFF)

eco-check-floorplan: $(ECO_LAYOUT)/finish.def $(ECO_LAYOUT)/scan_chains.txt
	python3 scripts/check_floorplan $(ECO_LAYOUT)/finish.def --chains $(ECO_LAYOUT)/scan_chains.txt

eco-signoff: eco-final eco-views eco-bump-sources eco-frozen eco-source
	status=0; \
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The project's own checks of the ECO, after its sign-off run
eco-checks: eco-final eco-views eco-source
	status=0; \
	$(MAKE) --no-print-directory eco-clock-report || status=1; \
	$(MAKE) --no-print-directory eco-hold-buffers || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	$(MAKE) --no-print-directory eco-read-views || status=1; \
	$(MAKE) --no-print-directory eco-port-checks || status=1; \
	$(MAKE) --no-print-directory eco-unit || status=1; \
	$(MAKE) --no-print-directory equiv-eco || status=1; \
	$(MAKE) --no-print-directory equiv-eco-bad || status=1; \
	python3 scripts/vt_census $(ECO_LAYOUT)/finish.def --max-slvt-cells $(MAX_SLVT_CELLS) || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	exit $$status

# Release 1.2: factor time of a bank
# ----------------------------------------------------------------------------

# The bench measures every order and slot capacity alone, and sweeps the
# send offset of banks that factor on two or three lanes at once, all on the
# patched copy. Its table is committed, and the model's test holds the
# factor time formula and the sharing bounds to it. The runs are
# independent, so make -j4 runs four at a time with one thread each.
FACTOR_DIR   := $(BUILD)/factor
FACTOR_TABLE := model/factor_table.txt
FACTOR_RUNS  := orders two32_0 two32_1 two32_2 two32_3 two16_single two8_single two16 two8 two4 \
                three32 three8

factor_orders       := +test=orders
factor_two32_0      := +test=shared +order=32 +first=0 +last=274
factor_two32_1      := +test=shared +order=32 +first=275 +last=549
factor_two32_2      := +test=shared +order=32 +first=550 +last=824
factor_two32_3      := +test=shared +order=32 +first=825 +last=1100
factor_two16_single := +test=shared +order=16 +limit=1 +first=0 +last=400
factor_two8_single  := +test=shared +order=8 +limit=1 +first=0 +last=200
factor_two16        := +test=shared +order=16 +count=4 +first=0 +last=300
factor_two8         := +test=shared +order=8 +count=8 +first=0 +last=300
factor_two4         := +test=shared +order=4 +count=8 +first=0 +last=200
factor_three32      := +test=shared +order=32 +lanes=3 +first=0 +last=400 +step=2
factor_three8       := +test=shared +order=8 +count=8 +lanes=3 +first=0 +last=200

.PHONY: factor-table

$(FACTOR_DIR)/files.f: $(ECO_SRC)/design.json tests/factor/factor_time_tb.sv
	@mkdir -p $(@D)
	{ printf '%s\n' $(RTL_CELL_MODELS); \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json; \
	  printf '%s\n' $(ECO_SRC)/tb/fakeram_256x128.v tests/factor/factor_time_tb.sv; } > $@

$(FACTOR_DIR)/%.log: SIM_THREADS := 1
$(FACTOR_DIR)/%.log: $(FACTOR_DIR)/files.f
	$(call sim_run,$<,factor_time_tb,1) $(factor_$*) > $@.run 2>&1; status=$$?; \
		echo "factor run $*: exit $$status, $$(tail -n 1 $@.run)"; \
		[ $$status -eq 0 ] && [ "$$(tail -n 1 $@.run)" = "PASS" ] && mv $@.run $@

factor-table: $(FACTOR_RUNS:%=$(FACTOR_DIR)/%.log) scripts/factor_table.py
	python3 scripts/factor_table.py \
		--commit "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl eco tests/factor || echo ', with changes to the RTL or bench')" \
		$(FACTOR_RUNS:%=$(FACTOR_DIR)/%.log) > $(FACTOR_TABLE).next
	mv $(FACTOR_TABLE).next $(FACTOR_TABLE)
	PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py FactorTime

# The unit benches that release 1.2 changes, on the copy. Their file lists
# name files from the project's root and are rewritten to name the copy's.
ECO_UNIT_DIR := $(ECO_DIR)/unit

.PHONY: eco-unit
eco-unit: $(ECO_SRC)/design.json $(UNIT_DIR)/recip_vectors.hex
	@mkdir -p $(ECO_UNIT_DIR)
	@status=0; \
	for bench in recip csr; do \
		sed -E 's#^(rtl|tests)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tests/unit/$$bench.f > $(ECO_UNIT_DIR)/$$bench.f; \
		log=$(ECO_UNIT_DIR)/$$bench.log; start=$$(date +%s%N); \
		$(call sim_run,$(ECO_UNIT_DIR)/$$bench.f,$${bench}_tb,1) +vectors=$(UNIT_DIR)/recip_vectors.hex > $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && grep -q '^PASS' $$log && ! grep -q '^ERROR\|^FATAL' $$log; \
		then result=pass; else result=FAIL; status=1; fi; \
		printf '%-18s %s, exit %d, %d ms\n' $$bench $$result $$code $$(( ($$(date +%s%N) - start) / 1000000 )); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.3: the four-lane derivative duiker_lu_l4
# ----------------------------------------------------------------------------

# The derivative's sources are the patched copy of release 1.2 at four lanes
# with the top named duiker_lu_l4, written under L4_SRC by l4/derive.py with
# the derivative's own bench patches. Its layout runs the block's rules and
# flow in a make of its own on build/l4, with l4/settings.tcl read after the
# flow's settings.
L4_DESIGN    := duiker_lu_l4
L4_DIR       := $(BUILD)/l4
L4_SRC       := $(L4_DIR)/src
L4_PATCHES   := $(sort $(wildcard l4/*.patch))
L4_OWN_RTL   := l4/lu_revision.sv:lu_csr.sv
L4_SETTINGS  := l4/settings.tcl
L4_SIGNOFF   := signoff/$(L4_DESIGN).toml
L4_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4_SRC)/design.json"))["files"]))' 2>/dev/null)
L4_LAYOUT    := $(L4_DIR)/layout
L4_CHAINS    := $(L4_LAYOUT)/scan_chains_leaf.txt

.PHONY: l4-source l4-synth l4-floorplan l4-place l4-cts l4-global-route l4-route l4-final l4-views l4-all \
        l4-bump-sources l4-signoff l4-checks l4-picture l4-clock-report l4-hold-buffers l4-scan-shift l4-xcheck \
        l4-port-checks l4-read-views l4-check-floorplan l4-vt-census l4-early l4-lec l4-ci-signoff l4-recip-paths \
        l4-scan-out l4-scan-out-bad

l4-source: $(L4_SRC)/design.json

$(STAMPS)/l4_source: $(STAMPS)/eco_source l4/derive.py $(L4_PATCHES) $(foreach entry,$(L4_OWN_RTL),$(firstword $(subst :, ,$(entry)))) tests/scan/scan_shift_tb.sv \
                     tests/xcheck/xcheck_tb.sv FORCE
	$(stamp)

$(L4_SRC)/design.json: $(STAMPS)/l4_source $(ECO_SRC)/design.json
	python3 l4/derive.py $(ECO_SRC) $(L4_SRC) $(addprefix --patch ,$(L4_PATCHES)) $(addprefix --rtl ,$(L4_OWN_RTL)) \
		$(addprefix --eco-patch ,$(ECO_PATCHES))

# $(l4_make) TARGET..: a target of the block's rules, made for the derivative
l4_make = $(MAKE) --no-print-directory BUILD=$(L4_DIR) DESIGN=$(L4_DESIGN) RTL="$(L4_RTL)" \
	SIGNOFF=$(L4_SIGNOFF) FLOW_SETTINGS=$(L4_SETTINGS) PORT_BENCH="$(addprefix $(L4_SRC)/,$(PORT_BENCH))" \
	SCAN_TB=$(L4_SRC)/tests/scan/scan_shift_tb.sv XCHECK_TB=$(L4_SRC)/tests/xcheck/xcheck_tb.sv \
	SCAN_CHAINS=$(L4_CHAINS)

l4-synth:        l4-source ; $(l4_make) synth
l4-floorplan:    l4-source ; $(l4_make) floorplan
l4-place:        l4-source ; $(l4_make) place
l4-cts:          l4-source ; $(l4_make) cts
l4-global-route: l4-source ; $(l4_make) global-route
l4-route:        l4-source ; $(l4_make) route
l4-final:        l4-source ; $(l4_make) final
l4-views:        l4-source ; $(l4_make) views
l4-lec:          l4-source ; $(l4_make) lec
l4-early:        l4-source ; $(l4_make) early

l4-clock-report:  l4-source ; $(l4_make) clock-report
l4-hold-buffers:  l4-source ; $(l4_make) hold-buffers
l4-scan-shift:    l4-source ; $(l4_make) scan-shift
l4-xcheck:        l4-source ; $(l4_make) xcheck
l4-port-checks:   l4-source ; $(l4_make) port-checks
l4-read-views:    l4-source ; $(l4_make) read-views
l4-bump-sources:  l4-source ; $(l4_make) bump-sources
l4-recip-paths:   l4-source ; $(l4_make) recip-paths
l4-scan-out:      l4-source ; $(l4_make) scan-out-timing
l4-scan-out-bad:  l4-source ; $(l4_make) scan-out-timing-bad

l4-check-floorplan: l4-final
	python3 scripts/check_floorplan $(L4_LAYOUT)/finish.def --chains $(L4_CHAINS) \
		--settings flow/settings.tcl --settings $(L4_SETTINGS)

# The derivative's SLVT bar comes from its own first timing-clean database,
# the final layout of its first pass (run R10).
L4_MAX_SLVT_CELLS ?= 4257

l4-vt-census: l4-final
	python3 scripts/vt_census $(L4_LAYOUT)/finish.def --max-slvt-cells $(L4_MAX_SLVT_CELLS)

l4-all: l4-final l4-views

# Placement by lane and unit, and routed wiring, of the derivative's final
# database
L4_PICTURES := $(PICTURE_DIR)/l4_layout.png $(PICTURE_DIR)/l4_placement.png

l4-picture: l4-final flow/picture.py
	@mkdir -p $(PICTURE_DIR) $(L4_LAYOUT)/logs
	rm -f $(L4_PICTURES)
	$(PYTHON_KLAYOUT) flow/picture.py $(L4_LAYOUT)/finish.def --lef $(CELL_LEFS) --width $(PICTURE_WIDTH) \
		--routing $(PICTURE_DIR)/l4_layout.png --placement $(PICTURE_DIR)/l4_placement.png \
		> $(L4_LAYOUT)/logs/picture.log 2>&1 || { tail -n 20 $(L4_LAYOUT)/logs/picture.log; exit 1; }
	@for png in $(L4_PICTURES); do test -s $$png || { echo "picture: $$png not written"; exit 1; }; done

# Sign-off of the derivative, then its own checks
l4-signoff: l4-final l4-views l4-bump-sources l4-base
	@mkdir -p $(L4_DIR)/signoff
	status=0; \
	signoff run $(L4_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory l4-checks || status=1; \
	exit $$status

l4-checks: l4-final l4-views
	status=0; \
	$(l4_make) clock-report || status=1; \
	$(l4_make) leakage || status=1; \
	$(l4_make) hold-buffers || status=1; \
	$(l4_make) scan-shift || status=1; \
	$(l4_make) xcheck || status=1; \
	$(l4_make) read-views || status=1; \
	$(l4_make) port-checks || status=1; \
	$(MAKE) --no-print-directory l4-recip-paths || status=1; \
	$(MAKE) --no-print-directory l4-scan-out || status=1; \
	$(MAKE) --no-print-directory l4-scan-out-bad || status=1; \
	$(MAKE) --no-print-directory l4-unit || status=1; \
	$(MAKE) --no-print-directory l4-vt-census || status=1; \
	$(MAKE) --no-print-directory l4-check-floorplan || status=1; \
	$(MAKE) --no-print-directory l4-spares || status=1; \
	$(MAKE) --no-print-directory l4-spares-bad || status=1; \
	exit $$status

# Release 1.3's final layout of the derivative, rebuilt in a tree of its
# release commit, is the frozen start of the outline and pins. The tree has
# its own build folder, and the rebuilt DEF must match the hash of run R12.
L4_BASE_COMMIT := a8068a9
L4_BASE_SHA256 := be836eea742859f69d807092148728604328dc80fe66ee4e15f9df87c9b705cc
L4_BASE_DIR    := $(BUILD)/l4_base
L4_BASE_DEF    := $(L4_BASE_DIR)/finish.def

.PHONY: l4-base l4-pins
l4-base: $(L4_BASE_DEF)

# The derivative's pin places, written from release 1.3's final DEF
l4-pins: $(L4_BASE_DEF)
	python3 l4/pins.py $< --origin "release 1.3's final DEF of the derivative (commit $(L4_BASE_COMMIT), run R12, sha256 $(shell echo $(L4_BASE_SHA256) | cut -c1-8))" > l4/pins.tcl

$(L4_BASE_DEF):
	rm -rf $(L4_BASE_DIR) && mkdir -p $(L4_BASE_DIR)/tree
	git archive $(L4_BASE_COMMIT) | tar -x -C $(L4_BASE_DIR)/tree
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(L4_BASE_DIR)/tree l4-final > $(L4_BASE_DIR)/build.log 2>&1 || \
		{ tail -n 20 $(L4_BASE_DIR)/build.log; exit 1; }
	echo "$(L4_BASE_SHA256)  $(L4_BASE_DIR)/tree/build/l4/layout/finish.def" | sha256sum --check
	cp $(L4_BASE_DIR)/tree/build/l4/layout/finish.def $@

l4-ci-signoff: l4-source
	signoff run $(L4_SIGNOFF) --only lock,design,bench --out $(L4_DIR)/signoff_ci

# Unit benches of the derivative at four lanes, and its spare report
include l4/checks.mk
include l4/spares.mk
include l4/metal.mk
