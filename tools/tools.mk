# ----------------------------------------------------------------------------
# tools.mk  Simulator, synthesis, layout and equivalence commands
# ----------------------------------------------------------------------------

SIM           := poppy
SYNTH         := gatesyn
PNR           := laypnr
LEC           := eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
LEC_THREADS   ?= 8
LEC_WALL_S    ?= 1500

# ----------------------------------------------------------------------------
# Synthesis: $(call synth_run,OUT_DIR,SDC,RTL_FILES)
# ----------------------------------------------------------------------------

synth_run = DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -n 30 $(1)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout: $(call pnr_run,SCRIPT,LOG)
# ----------------------------------------------------------------------------

# The thread count is fixed, so that a stage repeats exactly. The hook file
# holds the steps that use laypnr's own commands.
LAYOUT_HOOKS  ?= tools/layout_hooks.tcl
pnr_run = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -threads $(PNR_THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null \
	|| { tail -n 30 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Simulation: $(call sim_run,FILE_LIST,TOP,SEED)
# ----------------------------------------------------------------------------

SIM_THREADS   ?= 4

sim_run = $(SIM) sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

# ----------------------------------------------------------------------------
# Equivalence: $(call lec_run,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
# ----------------------------------------------------------------------------

# The reference leaves scan_out out, the netlist copy loses it too, and
# scan_en is held low, so functional mode is compared. The reference has
# an x (its findings say where), which golden_x: dont_care lets match either
# value, as sign-off's own check does. eqcheck refuses
# paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
lec_libs = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

define lec_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(lec_libs)) --remove-port scan_out \
		--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 \
		|| { tail -n 30 $(1)/ref.log; exit 1; }
	python3 tools/strip_ports.py scan_out < $(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(DESIGN)" \
		"verilog_design2_top: $(DESIGN)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(lec_libs)))]" \
		"mode: replace" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: [clk, lite_clk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(LEC_THREADS)" \
		"budget_wall_s: $(LEC_WALL_S)" \
		"report_json: report.json" \
		> $(1)/job.yaml
	cd $$(realpath $(1)) && $(LEC) --config job.yaml > lec.log 2>&1; status=$$?; \
		tail -n 20 lec.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Mutant against RTL: $(call mutant_lec_run,WORK_DIR,PATCH,RTL_FILES)
# ----------------------------------------------------------------------------

# The RTL is the golden, and a patched copy of rtl/, synthesized, the
# candidate. Both start from rst_n and lite_rst_n low and the registers are
# free, so a pass means that no output port differs in any cycle after reset,
# for any input. scan_en is left free and the SRAMs are compared at their
# pins. With two clocks eqcheck counts no reset tick, so reset_cycles only
# documents the reset length.
MUTANT_LEC_WALL_S ?= 1500

define mutant_lec_run
	rm -rf $(1) && mkdir -p $(1)/in $(1)/synth
	cp -r rtl $(1)/rtl && patch -s -d $(1) -p1 < $(2)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(lec_libs)) \
		--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
		|| { tail -n 30 $(1)/ref.log; exit 1; }
	$(call synth_run,$(1)/synth,$(SDC_FUNC),$(addprefix $(1)/,$(3)))
	cp $(1)/synth/$(DESIGN).v $(1)/in/net.v
	cp -r $(1)/synth/stages $(1)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(DESIGN)" \
		"verilog_design2_top: $(DESIGN)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(lec_libs)))]" \
		"mode: reset" \
		"reset: {rst_n: 0, lite_rst_n: 0}" \
		"reset_cycles: 4" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: [clk, lite_clk]" \
		"control_rule: off" \
		"hints: ['in/stages']" \
		"threads: $(LEC_THREADS)" \
		"budget_wall_s: $(MUTANT_LEC_WALL_S)" \
		"report_json: report.json" \
		> $(1)/job.yaml
	cd $$(realpath $(1)) && $(LEC) --config job.yaml > lec.log 2>&1; status=$$?; \
		grep -v 'search is at work' lec.log | tail -n 8; \
		if [ $$status -ne 0 ]; then echo "mutant equivalence: exit $$status, not proved"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# A release against the RTL, register by register:
# $(call equiv_release_run,WORK_DIR,RTL_ROOT,EXPECT)
# ----------------------------------------------------------------------------

# The golden is the RTL of the release at RELEASE_COMMIT, taken with that
# commit's file list, and the candidate the RTL under RTL_ROOT. Both are
# written as generic gates before any optimization, with every register under
# its netlist name, and compared in mode strict with registers paired one to
# one. A library clock gate is read as the enable of the registers behind it,
# so a group that trades its load multiplexer for a gate must load the same
# value in every cycle from any state. scan_en is held at 0. EXPECT is
# equivalent, or differs for a copy that must fail. An empty EQUIV_PACKED
# renames no packed array.
RELEASE_COMMIT ?= ba19ab0
EQUIV_PACKED   ?= tests/equiv/packed_arrays.txt
EQUIV_UNPAIRED ?=
EQUIV_WALL_S   ?= 600

design_files = python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'

define equiv_gates
	cd $(2) && DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
		$(SYNTH) $(CURDIR)/tools/equiv_rtl.tcl $(abspath $(1))/$(3).gates.v $$($(design_files)) \
		> $(abspath $(1))/$(3).log 2>&1 || { tail -n 30 $(abspath $(1))/$(3).log; exit 1; }
	python3 tools/register_names.py $(4) < $(1)/$(3).gates.v > $(1)/in/$(3).v
endef

define equiv_release_run
	rm -rf $(1)/in $(1)/golden $(1)/job.yaml $(1)/report.json $(1)/registers.txt $(1)/job_pairing.yaml $(1)/pairing.* \
		&& mkdir -p $(1)/in $(1)/golden
	git cat-file -e $(RELEASE_COMMIT)^{commit}
	git archive $(RELEASE_COMMIT) rtl design.json | tar -x -C $(1)/golden
	$(call equiv_gates,$(1),$(1)/golden,golden)
	$(call equiv_gates,$(1),$(2),candidate,$(if $(EQUIV_PACKED),--packed $(EQUIV_PACKED)))
	printf '%s\n' \
		"input_paths: ['in/golden.v', 'in/candidate.v']" \
		"verilog_design1_top: $(DESIGN)" \
		"verilog_design2_top: $(DESIGN)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(lec_libs)))]" \
		"fine_cells: both" \
		"registers: paired" \
		"mode: strict" \
		"clock: [clk, lite_clk]" \
		"clock_gates: as_enables" \
		"constants: {scan_en: 0}" \
		"control_rule: on" \
		"controls: plain" \
		"no_guess: true" \
		"threads: $(LEC_THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"max_reported_differences: 1000" \
		"report_json: report.json" \
		> $(1)/job.yaml
	$(if $(EQUIV_UNPAIRED),$(call equiv_pairing_run,$(1)))
	(cd $$(realpath $(1)) && $(LEC) --config job.yaml > lec.log 2>&1); status=$$?; \
		grep -v 'search is at work' $(1)/lec.log | tail -n 3; \
		python3 tools/register_verdicts.py --report $(1)/report.json --golden $(1)/in/golden.v \
			--candidate $(1)/in/candidate.v --status $$status --expect $(3) --out $(1)/registers.txt \
			$(if $(EQUIV_UNPAIRED),--unpaired $(EQUIV_UNPAIRED) --pairing $(1)/pairing.json \
			--pairing-status $$(cat $(1)/pairing.status))
endef

# With EQUIV_UNPAIRED, registers of the candidate alone are allowed where the
# file lists them. eqcheck stops at the pairing under no_guess when a register
# has no partner, so the job first runs as it is, which names every register
# without a partner that no port rests on, and then without no_guess, which
# compares the rest. register_verdicts.py holds both reports to the list.
define equiv_pairing_run
	sed 's/^report_json: .*/report_json: pairing.json/' $(1)/job.yaml > $(1)/job_pairing.yaml
	(cd $$(realpath $(1)) && $(LEC) --config job_pairing.yaml > pairing.log 2>&1; echo $$? > pairing.status)
	grep -v 'search is at work' $(1)/pairing.log | tail -n 1 | cut -c 1-240
	sed -i 's/^no_guess: true$$/no_guess: false/' $(1)/job.yaml
	grep -q '^no_guess: false$$' $(1)/job.yaml
endef

# ----------------------------------------------------------------------------
# Presence of the tools
# ----------------------------------------------------------------------------

.PHONY: tools-check
tools-check:
	@for tool in $(SIM) $(SYNTH) $(PNR) $(LEC) signoff; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
		echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	done
