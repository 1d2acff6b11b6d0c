# ----------------------------------------------------------------------------
# spares.mk  Spare report of the four-lane derivative
# ----------------------------------------------------------------------------

# The report reads the final DEF against the flow's record of the spare
# modules. Every placement site must lie within L4_SPARE_BOUND um, in x plus
# y, of a spare of each type, and the revision ties must give L4_REVISION.
# The grid puts every site within 29.8 um of a module's place, and a module
# spans up to about 5 by 1 um around it, so the bound is 33 um.
L4_SPARE_DEF     ?= $(L4_LAYOUT)/finish.def
L4_SPARE_RECORD  ?= $(L4_LAYOUT)/spares.txt
L4_SPARE_BOUND   ?= 33
L4_REVISION      ?= 1
L4_SPARE_REPORT  := $(L4_LAYOUT)/reports/spares.rpt
L4_SPARE_SUMMARY := $(L4_LAYOUT)/reports/spares.json

.PHONY: l4-spares l4-spares-bad l4-spare-picture

l4-spares: l4-final
	@mkdir -p $(dir $(L4_SPARE_REPORT))
	@python3 scripts/spare_report $(L4_SPARE_DEF) $(L4_SPARE_RECORD) --bound $(L4_SPARE_BOUND) \
		--revision $(L4_REVISION) --summary $(L4_SPARE_SUMMARY) > $(L4_SPARE_REPORT); \
	code=$$?; cat $(L4_SPARE_REPORT); exit $$code

# ----------------------------------------------------------------------------
# Copies that the spare report must fail
# ----------------------------------------------------------------------------

# Each copy of the final DEF changes one spare or one revision tie, and the
# report must fail on it with the copy's own line: an inverter taken out of
# COMPONENTS and NETS, a NAND input, an inverter output, a flip-flop's D and
# a clock gate's enable each put on the reset port's net, and the load of
# revision bit 1 moved from its low tie to its high tie. Nets are found by
# the port on them, since the router may rename them. The target passes
# only when every copy fails so, and a copy that the edit left unchanged
# fails it too.
L4_SPARE_BAD_DIR := $(L4_DIR)/spares_bad
L4_SPARE_BAD     := removed gate_input gate_output flop_data gate_enable revision

l4_spare_reset_net := s/^( *- \S+ \( PIN rst_n \))/\1

l4_spare_removed     := /^ *- spare_33_inv_0 /d; s/ \( spare_33_inv_0 \w+ \)//g
l4_spare_gate_input  := s/ \( spare_33_nand2_0 A \)//; $(l4_spare_reset_net) ( spare_33_nand2_0 A )/
l4_spare_gate_output := $(l4_spare_reset_net) ( spare_33_inv_1 Y )/
l4_spare_flop_data   := s/ \( spare_33_flop_0 D \)//; $(l4_spare_reset_net) ( spare_33_flop_0 D )/
l4_spare_gate_enable := s/ \( spare_33_icg_0 ENA \)//; $(l4_spare_reset_net) ( spare_33_icg_0 ENA )/
l4_spare_revision    := s/ \( u_csr\.u_revision\.g_bit\\\[1\\\]\.u_high H \)//; \
                        s/ \( u_csr\.u_revision\.g_bit\\\[1\\\]\.u_low L \)/ ( u_csr.u_revision.g_bit\\[1\\].u_high H )/

l4_spare_says_removed     := present .*spare_33_inv_0
l4_spare_says_gate_input  := logic gates .*spare_33_nand2_0 input A on net
l4_spare_says_gate_output := logic gates .*spare_33_inv_1 output Y drives
l4_spare_says_flop_data   := flip-flops .*spare_33_flop_0 input D on net
l4_spare_says_gate_enable := clock gates .*spare_33_icg_0 input ENA on net
l4_spare_says_revision    := revision .*value 3, expected 1

# $(call l4_spare_bad,NAME) writes the copy, runs the report on it, sets
# shown and code, and removes the copy
l4_spare_bad = sed -E '$(l4_spare_$(1))' $(L4_SPARE_DEF) > $(L4_SPARE_BAD_DIR)/$(1).def; \
	if cmp -s $(L4_SPARE_DEF) $(L4_SPARE_BAD_DIR)/$(1).def; then shown="NOT CHANGED"; code=none; \
	else python3 scripts/spare_report $(L4_SPARE_BAD_DIR)/$(1).def $(L4_SPARE_RECORD) --bound $(L4_SPARE_BOUND) \
		--revision $(L4_REVISION) > $(L4_SPARE_BAD_DIR)/$(1).log 2>&1; code=$$?; \
		if [ $$code -eq 1 ] && grep -Eq '^FAIL  $(l4_spare_says_$(1))' $(L4_SPARE_BAD_DIR)/$(1).log; \
		then shown=caught; else shown="NOT CAUGHT"; fi; fi; \
	rm -f $(L4_SPARE_BAD_DIR)/$(1).def; \
	[ "$$shown" = caught ] || status=1; \
	printf '%-12s %s, exit %s\n' $(1) "$$shown" $$code; \
	grep -E -m 1 '^FAIL  $(l4_spare_says_$(1))' $(L4_SPARE_BAD_DIR)/$(1).log 2>/dev/null | cut -c 1-160 | sed 's/^/    /'

l4-spares-bad: l4-final
	@rm -rf $(L4_SPARE_BAD_DIR) && mkdir -p $(L4_SPARE_BAD_DIR)
	@status=0; \
	$(foreach copy,$(L4_SPARE_BAD),$(call l4_spare_bad,$(copy));) \
	exit $$status

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Spare modules and revision ties over the derivative's final placement
L4_SPARE_PICTURE := $(PICTURE_DIR)/l4_spares.png

l4-spare-picture: l4-final flow/picture.py
	@mkdir -p $(PICTURE_DIR) $(L4_LAYOUT)/logs
	rm -f $(L4_SPARE_PICTURE)
	$(PYTHON_KLAYOUT) flow/picture.py $(L4_SPARE_DEF) --lef $(CELL_LEFS) --width $(PICTURE_WIDTH) \
		--spares $(L4_SPARE_PICTURE) > $(L4_LAYOUT)/logs/spare_picture.log 2>&1 \
		|| { tail -n 20 $(L4_LAYOUT)/logs/spare_picture.log; exit 1; }
	@test -s $(L4_SPARE_PICTURE) || { echo "picture: $(L4_SPARE_PICTURE) not written"; exit 1; }
