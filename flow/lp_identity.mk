# Port identity of the low-power part with release 1.2, included by the
# Makefile after lp.mk: make lp-identity, make lp-identity-check

.PHONY: lp-identity lp-identity-check

LP_IDENTITY := $(LP)/identity
LP_IDENTITY_TRACER := lowpower/identity/port_trace.sv lowpower/identity/port_trace_bind.sv
LP_IDENTITY_CI := lp-identity lp-identity-check

# lp_identity_copy TREE,SOURCE FOLDER,COPY: a copy of a patched tree, taken
# again while another make is rebuilding it
define lp_identity_copy
	for attempt in 1 2 3 4 5 6; do \
	    before=$$(stat -c %y $(2)/applied); \
	    rm -rf $(3) && cp -r $(1) $(3); \
	    if [ "$$(stat -c %y $(2)/applied)" = "$$before" ] && ! [ $(2)/source.stamp -nt $(2)/applied ]; then exit 0; fi; \
	    sleep 5; \
	done; echo "FAIL $(1) kept changing while it was copied"; exit 1
endef

# lp_identity_runs FOLDER: every run of the part's list, each writing FOLDER/RUN.trace
define lp_identity_runs
	$(foreach run,$(LP_RUNS),$(call eco_run,$(1),$(1)/files.f,motion_estimator_tb,$(run),+test=$(run) +port_trace=$(1)/$(run).trace)$(newline))
	for run in $(LP_RUNS); do echo "bench $$(cat $(1)/$$run.verdict) $$run"; done > $(1)/verdicts.txt
endef

# The part's tree may be rebuilt between two copies, so the benches and
# cases of both runs are compared before their traces
lp_identity_same_bench = diff -r $(LP_IDENTITY)/release12/tree/tb $(1)/tree/tb && \
    diff -r $(LP_IDENTITY)/release12/tree/tests $(1)/tree/tests

lp_identity_benches = $(abspath $(LP_IDENTITY_TRACER)) $(abspath $(1))/tb/motion_estimator_tb.sv

# Traces of release 1.2, the part and the part with the negative case.
# Release 1.2's RTL runs in a copy of the part's tree, because the part's
# bench patch may add ring reads for its checks, and both trees must see the
# same stimulus.
$(LP_IDENTITY)/release12/runs.done: $(ECO_SOURCE)/applied $(LP_SOURCE)/applied $(LP_IDENTITY_TRACER) FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	$(call lp_identity_copy,$(LP_TREE),$(LP_SOURCE),$(@D)/tree)
	$(call lp_identity_copy,$(ECO_TREE)/rtl,$(ECO_SOURCE),$(@D)/tree/rtl)
	$(call eco_files,$(@D)/files.f,eco/motion_estimator.json,$(abspath $(@D)/tree),$(call lp_identity_benches,$(@D)/tree))
	$(call lp_identity_runs,$(@D))
	touch $@

$(LP_IDENTITY)/part/runs.done: $(LP_SOURCE)/applied $(LP_IDENTITY_TRACER) FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	$(call lp_identity_copy,$(LP_TREE),$(LP_SOURCE),$(@D)/tree)
	$(call lp_files,$(@D)/files.f,$(abspath $(@D)/tree),$(call lp_identity_benches,$(@D)/tree))
	$(call lp_identity_runs,$(@D))
	touch $@

LP_IDENTITY_CASE := tests/cases/identity/one_output_one_cycle.patch

$(LP_IDENTITY)/case/runs.done: $(LP_SOURCE)/applied $(LP_IDENTITY_TRACER) $(LP_IDENTITY_CASE) FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	$(call lp_identity_copy,$(LP_TREE),$(LP_SOURCE),$(@D)/tree)
	patch -d $(@D)/tree -p1 --no-backup-if-mismatch < $(LP_IDENTITY_CASE)
	$(call lp_files,$(@D)/files.f,$(abspath $(@D)/tree),$(call lp_identity_benches,$(@D)/tree))
	$(call lp_identity_runs,$(@D))
	touch $@

# Every output of the top at every edge from the end of the power-on reset
lp-identity: $(LP_IDENTITY)/release12/runs.done $(LP_IDENTITY)/part/runs.done
	$(call lp_identity_same_bench,$(LP_IDENTITY)/part)
	cat $(LP_IDENTITY)/part/verdicts.txt
	$(PYTHON) scripts/port_identity.py --reference "release 1.2" $(LP_IDENTITY)/release12 \
	    --candidate "release 4.0" $(LP_IDENTITY)/part $(LP_RUNS)

# The negative case must differ at one edge of one run, on the flipped port,
# and every other run must pass. The script's status 2 (a bad trace) fails
# the check as well.
LP_IDENTITY_CASE_RUN := clamps
LP_IDENTITY_CASE_PORT := vec_data
LP_IDENTITY_CASE_CYCLE := 5000

lp-identity-check: $(LP_IDENTITY)/release12/runs.done $(LP_IDENTITY)/case/runs.done
	$(call lp_identity_same_bench,$(LP_IDENTITY)/case)
	cat $(LP_IDENTITY)/case/verdicts.txt
	status=0; $(PYTHON) scripts/port_identity.py --reference "release 1.2" $(LP_IDENTITY)/release12 \
	    --candidate "negative case" $(LP_IDENTITY)/case $(LP_RUNS) > $(LP_IDENTITY)/case/compare.txt || status=$$?; \
	cat $(LP_IDENTITY)/case/compare.txt; \
	expected="FAIL $(LP_IDENTITY_CASE_RUN): clk cycle $(LP_IDENTITY_CASE_CYCLE) port $(LP_IDENTITY_CASE_PORT): .*, 1 differing edge in all$$"; \
	failures=$$(grep -c '^FAIL' $(LP_IDENTITY)/case/compare.txt || true); \
	passes=$$(grep -c '^PASS' $(LP_IDENTITY)/case/compare.txt || true); \
	if [ $$status = 1 ] && [ "$$failures" = 1 ] && grep -q "^$$expected" $(LP_IDENTITY)/case/compare.txt \
	    && [ "$$passes" = $$(( $(words $(LP_RUNS)) - 1 )) ]; then \
	    echo "PASS the negative case failed at $(LP_IDENTITY_CASE_RUN) clk cycle $(LP_IDENTITY_CASE_CYCLE) $(LP_IDENTITY_CASE_PORT) alone"; \
	else \
	    echo "FAIL the negative case should fail at $(LP_IDENTITY_CASE_RUN) clk cycle $(LP_IDENTITY_CASE_CYCLE) $(LP_IDENTITY_CASE_PORT) alone (status $$status, $$failures runs failed, $$passes passed)"; \
	    exit 1; \
	fi
