# ----------------------------------------------------------------------------
# checks.mk  Unit benches of the four-lane derivative
# ----------------------------------------------------------------------------

# The unit benches where the lane count enters run on the derivative's copy,
# whose bench patch sets them to four lanes: the reciprocal with the usage
# counters, the egress merge and the dealer. Their file lists name files from
# the project's root and are rewritten to name the copy's. A bench passes on
# exit 0 with its PASS line at four lanes and no ERROR or FATAL line.
L4_UNIT_DIR     := $(L4_DIR)/unit
L4_UNIT_BENCHES := recip egress ingress
L4_UNIT_ARGS    := +vectors=$(UNIT_DIR)/recip_vectors.hex

.PHONY: l4-unit l4-unit-bad

# $(call l4_unit_run,BENCH,RTL_DIR,WORK_DIR) runs one bench on the RTL under
# RTL_DIR, sets result and code, and leaves its log in WORK_DIR
l4_unit_run = sed -E -e "s|^rtl/|$(2)/|" -e "s|^tests/|$(L4_SRC)/tests/|" $(L4_SRC)/tests/unit/$(1).f > $(3)/$(1).f; \
	$(call sim_run,$(3)/$(1).f,$(1)_tb,1) $(L4_UNIT_ARGS) > $(3)/$(1).log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && grep -q "^PASS $(1)_tb: 4 lanes," $(3)/$(1).log && ! grep -q '^ERROR\|^FATAL' $(3)/$(1).log; \
	then result=pass; else result=FAIL; fi

l4-unit: l4-source $(UNIT_DIR)/recip_vectors.hex
	@mkdir -p $(L4_UNIT_DIR)
	@status=0; \
	for bench in $(L4_UNIT_BENCHES); do \
		start=$$(date +%s%N); \
		$(call l4_unit_run,$${bench},$(L4_SRC)/rtl,$(L4_UNIT_DIR)); \
		[ $$result = pass ] || status=1; \
		printf '%-18s %s, exit %d, %d ms\n' $$bench $$result $$code $$(( ($$(date +%s%N) - start) / 1000000 )); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Copies that the unit benches must fail
# ----------------------------------------------------------------------------

# Each copy of the derivative's RTL changes one line so that lane 3 is left
# out, and its bench must end in its own FAIL line: a reciprocal that never
# grants lane 3, one that never reports lane 3 waiting, an egress that never
# grants lane 3 its drain, and a dealer that never finds lane 3 eligible. The
# target passes only when every copy fails so, and a change that no longer
# matches the RTL fails it too.
L4_BAD_DIR := $(L4_DIR)/unit_bad

l4_bad_recip_grant   := lu_recip.sv  s/^( *if \(last_grant\[lane\] && pending\[\(lane \+ 1 \+ offset\) % LANES\])\)/\1 \&\& (lane + 1 + offset) % LANES != 3)/
l4_bad_recip_waiting := lu_recip.sv  s/^( *assign waiting = pending & ~grant);/\1 \& ~(LANES'(1) << 3);/
l4_bad_egress_grant  := lu_egress.sv s/^( *grant_q\[lane\] <= issue && \(head_lane == 3'\(lane\)\));/\1 \&\& lane != 3;/
l4_bad_dealer        := lu_ingress.sv s/^( *eligible\[lane\] = \(free_banks_q\[lane\] != 2'd0\) && enable_effective\[lane\]);/\1 \&\& lane != 3;/

# $(call l4_unit_bad,NAME,BENCH)
l4_unit_bad = dir=$(L4_BAD_DIR)/$(1); rm -rf $$dir && mkdir -p $$dir && cp -r $(L4_SRC)/rtl $$dir/; \
	file=$(word 1,$(l4_bad_$(1))); \
	sed -E -i "$(wordlist 2,99,$(l4_bad_$(1)))" $$dir/rtl/$$file; \
	if cmp -s $(L4_SRC)/rtl/$$file $$dir/rtl/$$file; then result="NOT CHANGED"; code=none; \
	else $(call l4_unit_run,$(2),$$dir/rtl,$$dir); fi; \
	if [ "$$result" = FAIL ] && grep -q 'FAIL $(2)_tb' $$dir/$(2).log; then shown=caught; else shown="NOT CAUGHT"; status=1; fi; \
	printf '%-16s %-8s %s, exit %s\n' $(1) $(2) "$$shown" $$code; \
	grep -m 1 '^ERROR' $$dir/$(2).log 2>/dev/null | cut -c 1-160 | sed 's/^/    /'

l4-unit-bad: l4-source $(UNIT_DIR)/recip_vectors.hex
	@status=0; \
	$(call l4_unit_bad,recip_grant,recip); \
	$(call l4_unit_bad,recip_waiting,recip); \
	$(call l4_unit_bad,egress_grant,egress); \
	$(call l4_unit_bad,dealer,ingress); \
	exit $$status

# ----------------------------------------------------------------------------
# Lane choice on copies with a changed dealer
# ----------------------------------------------------------------------------

# The config run of the top-level bench holds the lane choice checks. Each
# copy of the derivative's RTL changes one line of the dealer, and its config
# run must end in BENCH FAIL with a lane choice error: a dealer that ignores
# the ranks, one that prefers the lane with the most work, and one that takes
# only lanes with both banks free. The target passes only when every copy
# fails so, and a change that no longer matches the RTL fails it too.
L4_DEAL_DIR := $(L4_DIR)/deal_bad

l4_deal_ranks_ignored := s/^( *ahead_q\[pair_index\(first, second\)\] <= )\(rank_q\[first\] <= rank_q\[second\]\);/\11'b1;/
l4_deal_most_work     := s/^( *ahead_q\[pair_index\(first, second\)\] <= \(rank_q\[first\] )<=( rank_q\[second\]\);)/\1>=\2/
l4_deal_both_free     := s/^( *eligible\[lane\] = \(free_banks_q\[lane\] )!= 2'd0(\) && enable_effective\[lane\];)/\1== 2'd2\2/

# $(call l4_deal_bad,NAME) runs the config run on a copy changed by l4_deal_NAME
l4_deal_bad = dir=$(L4_DEAL_DIR)/$(1); rm -rf $$dir && mkdir -p $$dir && cp -r $(L4_SRC)/rtl $$dir/; \
	sed -E -i "$(l4_deal_$(1))" $$dir/rtl/lu_ingress.sv; \
	if cmp -s $(L4_SRC)/rtl/lu_ingress.sv $$dir/rtl/lu_ingress.sv; then shown="NOT CHANGED"; code=none; status=1; \
	else \
		{ printf '%s\n' $(RTL_CELL_MODELS); \
		  printf '%s\n' $(L4_RTL) | sed "s|^$(L4_SRC)/rtl/|$$dir/rtl/|"; \
		  printf '%s\n' $(L4_SRC)/tb/fakeram_256x128.v $(L4_SRC)/tb/duiker_lu_tb.sv; } > $$dir/files.f; \
		$(call sim_run,$$dir/files.f,duiker_lu_tb,1) +test=config +seed=1 > $$dir/config.log 2>&1; code=$$?; \
		if [ $$code -ne 0 ] && grep -q '^BENCH FAIL' $$dir/config.log && grep -q '^ERROR .*: lane choice' $$dir/config.log; \
		then shown=caught; else shown="NOT CAUGHT"; status=1; fi; \
	fi; \
	printf '%-16s %s, exit %s\n' $(1) "$$shown" $$code; \
	grep -m 1 '^ERROR .*: lane choice' $$dir/config.log 2>/dev/null | cut -c 1-160 | sed 's/^/    /'

.PHONY: l4-deal-bad
l4-deal-bad: l4-source
	@status=0; \
	$(call l4_deal_bad,ranks_ignored); \
	$(call l4_deal_bad,most_work); \
	$(call l4_deal_bad,both_free); \
	exit $$status
