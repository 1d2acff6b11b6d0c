# ----------------------------------------------------------------------------
# metal.mk  Metal-only change on the derivative's routed database
# ----------------------------------------------------------------------------

# The base is the derivative's build folder, whose final layout the change
# starts from. A base named elsewhere is read as it stands and never built
# here. The change file calls the edit steps of flow/metal_eco.tcl.
METAL_BASE    ?= $(L4_DIR)
METAL_CHANGES ?= l4/metal_trial.tcl
METAL_DIR     ?= $(BUILD)/l4_metal
METAL_LAYOUT  := $(METAL_DIR)/layout
METAL_VIEWS   := $(METAL_DIR)/views
METAL_SIGNOFF := signoff/$(L4_DESIGN)_metal.toml

# The trial is judged by the checks that a metal-only change can move:
# frozen base layers, timing of both modes at both corners, routing and DRC.
# The function checks would fail by design on the changed revision field.
METAL_CHECKS  ?= frozen,corners,parasitics,slack,routing,drc

.PHONY: l4-metal l4-metal-base l4-metal-views l4-metal-bump-sources l4-metal-signoff

l4-metal-base:
ifeq ($(METAL_BASE),$(L4_DIR))
	$(MAKE) --no-print-directory l4-final
endif

# $(call metal_run,SCRIPT,LOG): a layout script on the change's folder
metal_run = DESIGN=$(L4_DESIGN) FLOW_SETTINGS=$(L4_SETTINGS) LAYOUT_DIR=$(METAL_LAYOUT) \
	NETLIST=$(METAL_BASE)/layout/finish.v METAL_BASE=$(METAL_BASE)/layout METAL_CHANGES=$(METAL_CHANGES) \
	$(call pnr_run,$(1),$(2))

# ----------------------------------------------------------------------------
# Change on the routed database
# ----------------------------------------------------------------------------

l4-metal: l4-metal-base
	$(MAKE) --no-print-directory $(METAL_LAYOUT)/finish.odb

$(STAMPS)/l4_metal: $(METAL_BASE)/layout/finish.odb $(METAL_BASE)/layout/finish.spef $(METAL_CHANGES) \
                    flow/metal_eco.tcl $(FLOW_COMMON) $(L4_SETTINGS) FORCE
	$(stamp)

# The scan chains and the spare record are the base's, since no cell moves.
$(METAL_LAYOUT)/finish.odb: $(STAMPS)/l4_metal
	@mkdir -p $(METAL_LAYOUT)/logs
	cp $(METAL_BASE)/layout/scan_chains.txt $(METAL_BASE)/layout/spares.txt $(METAL_LAYOUT)/
	$(call metal_run,flow/metal_eco.tcl,$(METAL_LAYOUT)/logs/metal_eco.log)
	@cat $(METAL_LAYOUT)/reports/metal_changes.rpt

$(METAL_LAYOUT)/finish.def $(METAL_LAYOUT)/finish.v $(METAL_LAYOUT)/finish.sdc $(METAL_LAYOUT)/finish.spef: \
	$(METAL_LAYOUT)/finish.odb ;

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

METAL_VIEW_SET := $(METAL_VIEWS)/$(L4_DESIGN).gds $(METAL_VIEWS)/$(L4_DESIGN).lef \
                  $(foreach corner,$(VIEW_CORNERS),$(METAL_VIEWS)/$(L4_DESIGN)_$(corner).lib) \
                  $(METAL_VIEWS)/$(L4_DESIGN).v $(METAL_VIEWS)/$(L4_DESIGN).spef $(METAL_VIEWS)/$(L4_DESIGN).sdc \
                  $(METAL_VIEWS)/$(L4_DESIGN)_shift.sdc

l4-metal-views: l4-metal
	$(MAKE) --no-print-directory $(METAL_VIEW_SET)

$(METAL_VIEWS)/$(L4_DESIGN).gds: $(METAL_LAYOUT)/finish.odb flow/merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON_KLAYOUT) flow/merge_gds.py $(METAL_LAYOUT)/finish.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(CELL_LEFS) --gds $(CELL_GDS) > $(METAL_LAYOUT)/logs/merge_gds.log 2>&1 \
		|| { tail -n 20 $(METAL_LAYOUT)/logs/merge_gds.log; exit 1; }

$(METAL_VIEWS)/$(L4_DESIGN)_%.lib: $(METAL_LAYOUT)/finish.odb flow/views.tcl $(FLOW_COMMON) $(L4_SETTINGS)
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEWS_DIR=$(METAL_VIEWS) $(call metal_run,flow/views.tcl,$(METAL_LAYOUT)/logs/views_$*.log)

$(METAL_VIEWS)/$(L4_DESIGN).lef: $(METAL_VIEWS)/$(L4_DESIGN)_SS.lib ;

$(METAL_VIEWS)/$(L4_DESIGN).v $(METAL_VIEWS)/$(L4_DESIGN).spef $(METAL_VIEWS)/$(L4_DESIGN).sdc: \
	$(METAL_VIEWS)/$(L4_DESIGN).%: $(METAL_LAYOUT)/finish.%
	@mkdir -p $(@D)
	cp $< $@

$(METAL_LAYOUT)/finish_shift.sdc: $(METAL_LAYOUT)/finish.odb flow/shift_sdc.tcl $(FLOW_COMMON) $(L4_SETTINGS) $(SDC_SHIFT)
	SDC_SHIFT=$(SDC_SHIFT) $(call metal_run,flow/shift_sdc.tcl,$(METAL_LAYOUT)/logs/shift_sdc.log)

$(METAL_VIEWS)/$(L4_DESIGN)_shift.sdc: $(METAL_LAYOUT)/finish_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The grid is the base's, and with it the bump feed points.
l4-metal-bump-sources: l4-metal-base
	python3 scripts/bump_sources $(METAL_BASE)/layout/power_grid.def --update $(METAL_SIGNOFF)

l4-metal-signoff: l4-metal-views
	signoff run $(METAL_SIGNOFF) $(SIGNOFF_FLAGS) -D base=$(METAL_BASE) -D trial=$(METAL_DIR) \
		--only $(METAL_CHECKS) --out $(METAL_DIR)/signoff
