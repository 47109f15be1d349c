# The 150 MHz grade (release 2.0), included by the Makefile after eco.mk
#
# The grade runs release 1.2's flow in a make of its own, with the grade's
# sources, constraints, settings and build folders given on its command line.

.PHONY: grade-source release20-hashes grade-bench-release12 grade-ci grade-handoff grade-cases-check

GRADE := build/g150
GRADE_SOURCE := $(GRADE)/src
GRADE_TREE := $(GRADE_SOURCE)/tree
GRADE_PATCHES := $(sort $(wildcard grade150/*.patch))

# Release 1.2's patched sources with the grade's patches on top, in order of name
$(GRADE_SOURCE)/source.stamp: $(ECO_SOURCE)/applied FORCE
	@mkdir -p $(GRADE_SOURCE)
	@$(STAMP) $@ $(ECO_SOURCE)/source.stamp $(GRADE_PATCHES)

$(GRADE_SOURCE)/applied: $(GRADE_SOURCE)/source.stamp
	rm -rf $(GRADE_TREE)
	cp -r $(ECO_TREE) $(GRADE_TREE)
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_TREE) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

grade-source: $(GRADE_SOURCE)/applied

# The grade's make: every level, configuration and check folder of its own
GRADE_SCORER := $(GRADE)/scorer
GRADE_TOP := $(GRADE)/top
grade_vars = SCORER=$(GRADE_SCORER) SCORER_RTL="$(addprefix $(GRADE_TREE)/,$(SCORER_RTL))" \
    SCORER_SDC=constraints/candidate_scorer_150.sdc SCORER_SETTINGS=flow/candidate_scorer_150.tcl \
    TOP=$(GRADE_TOP) TOP_RTL="$(addprefix $(GRADE_TREE)/,$(TOP_RTL))" \
    TOP_SDC=constraints/motion_estimator_150_layout.sdc TOP_SDC_STEM=constraints/motion_estimator_150 TOP_SETTINGS=flow/top_settings_150.tcl \
    TOP_ECO_ROUNDS=2 \
    SCORER_CONFIG=signoff/candidate_scorer_150.toml TOP_CONFIG=signoff/motion_estimator_150.toml \
    SCORER_EXTRA_CONFIG=signoff/candidate_scorer_150_extra.toml TOP_EXTRA_CONFIG=signoff/motion_estimator_150_extra.toml \
    SCORER_SIGNOFF=$(GRADE)/signoff_scorer TOP_SIGNOFF=$(GRADE)/signoff_top \
    SCORER_FINAL_DEF=$(GRADE_SCORER)/final.def SCORER_FINAL_GDS=$(GRADE_SCORER)/final.gds \
    TOP_FINAL_DEF=$(GRADE_TOP)/final.def TOP_FINAL_GDS=$(GRADE_TOP)/final.gds \
    CHECKS=$(GRADE)/checks RELEASE_SCORER=$(GRADE)/release_scorer RELEASE_TOP=$(GRADE)/release_top \
    DRC_EXTRA_SCORER=$(GRADE)/drc_extra_scorer DRC_EXTRA_TOP=$(GRADE)/drc_extra_top \
    SCORER_PATCH= TOP_PATCH= TOP_SPARE_EVERY_TYPE=1 BENCH_PERIOD=6.667 \
    VERIFY=$(GRADE)/verify FAULTS=$(GRADE)/faults REPORTS=$(GRADE)/reports \
    X_BENCH=$(GRADE_TREE)/tb/reset_x_tb.sv X_TOP_DESIGN=grade150/motion_estimator.json \
    X_PARTITION_DESIGN=grade150/candidate_scorer.json X_PERIOD_ARGUMENT=+period_ns=6.667 \
    FAULT_BENCH=$(GRADE_TREE)/tb/bist_fault_tb.sv FAULT_MODEL=$(GRADE_TREE)/tb/sram_fault_model.sv \
    FAULT_DESIGN=grade150/motion_estimator.json FAULT_TOP_NETLIST=$(GRADE_TOP)/final.v \
    FAULT_PARTITION_NETLIST=$(GRADE_SCORER)/final.v \
    SIGNOFF_BASE_TARGETS= SCORER_FINAL_TARGET="scorer-final release20-scorer-hashes" \
    SCORER_HANDOFF_TARGET=scorer-handoff TOP_FINAL_TARGET=top-final TOP_HANDOFF_TARGET=top-handoff GRADE_MAKE=1
GRADE_MAKE_COMMAND = $(MAKE) --no-print-directory $(grade_vars)

# Release 2.0's partition, rebuilt by the grade's make, must match the files
# that R7 signed off byte for byte. The netlist's value is that of R7's
# hand-off manifest, whose netlist is a copy of this final.v. The QHD part's
# partition is the same files. The top's values are those of run R19. The
# paths are the grade's own, so that either make, or
# the top-level one, compares the same files.
RELEASE20_SCORER_GDS_SHA256 := c8f0d70a4ccca35071c64db545142971fc907cc73b036280972058346daacf87
RELEASE20_SCORER_NETLIST_SHA256 := e4ad7ba537ea10fc2b1bf62b432a9bbc41e3fb36ee4ff06b881062e32154d708
RELEASE20_TOP_GDS_SHA256 := aa9d7daf90f18c7b2446f67a92ac12b899d6af3947d4d2b6289642884d6cae14
RELEASE20_TOP_NETLIST_SHA256 := 31e32c5b0e9c7d9f509ba4c9cdf499781ba6bc8607d527be5f2380d085828096
RELEASE20_SCORER_HASHES = $(RELEASE20_SCORER_GDS_SHA256) $(GRADE_SCORER)/final.gds \
    $(RELEASE20_SCORER_NETLIST_SHA256) $(GRADE_SCORER)/final.v
RELEASE20_TOP_HASHES = $(RELEASE20_TOP_GDS_SHA256) $(GRADE_TOP)/final.gds \
    $(RELEASE20_TOP_NETLIST_SHA256) $(GRADE_TOP)/final.v

.PHONY: release20-scorer-hashes
release20-scorer-hashes:
	$(call sha256_check,$(RELEASE20_SCORER_HASHES))

release20-hashes:
	$(call sha256_check,$(RELEASE20_SCORER_HASHES) $(RELEASE20_TOP_HASHES))

# Any target of release 1.2's flow, built for the grade: make grade-TARGET,
# such as grade-scorer-final, grade-top-final or grade-signoff-top
grade-%: grade-source
	$(GRADE_MAKE_COMMAND) $*

# The grade's bench at release 1.2's period on release 1.2's RTL, every run
# of the top's list; and the released bench at the grade's period, whose fetch
# reset run must fail on its negative wait (in the simulator the wait sends
# the reset to a time already past, and the run ends on the bench's watchdog)
GRADE_BENCH := $(GRADE)/bench_work
GRADE_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p[len("+test="):] for p in \
    json.load(open("grade150/motion_estimator.json"))["bench"]["plusargs"]))')

grade-bench-release12: $(GRADE_SOURCE)/applied
	rm -rf $(GRADE_BENCH) && mkdir -p $(GRADE_BENCH)/tree
	cp -r $(GRADE_TREE)/tb $(GRADE_TREE)/tests $(GRADE_BENCH)/tree/
	$(PYTHON) scripts/sim_files.py eco/motion_estimator.json > $(GRADE_BENCH)/release12.part
	tail -1 $(GRADE_BENCH)/release12.part | grep -qx '$(ECO_TREE)/tb/motion_estimator_tb.sv'
	{ echo '+define+CASE_ROOT=\"$(GRADE_BENCH)/tree/tests/cases/\"'; sed '$$d' $(GRADE_BENCH)/release12.part; \
	  echo $(GRADE_BENCH)/tree/tb/motion_estimator_tb.sv; } > $(GRADE_BENCH)/files.f
	{ echo '+define+CASE_ROOT=\"$(ECO_TREE)/tests/cases/\"'; cat $(GRADE_BENCH)/release12.part; } > $(GRADE_BENCH)/released.f
	$(foreach run,$(GRADE_RUNS),$(call eco_run,$(GRADE_BENCH),$(GRADE_BENCH)/files.f,motion_estimator_tb,$(run),+test=$(run))$(newline))
	status=0; $(SIMULATE) $(call bench_run,$(GRADE_BENCH)/released.f,motion_estimator_tb,1) +test=reset_fetch \
	    +period_ns=6.667 > $(GRADE_BENCH)/released_reset_fetch.log 2>&1 || status=$$?; \
	failed=0; for run in $(GRADE_RUNS); do \
	    log=$(GRADE_BENCH)/$$run.log; \
	    if grep -qx pass $(GRADE_BENCH)/$$run.verdict && ! grep -q '^ERROR' $$log && grep -q 'clk period 7.272 ns' $$log; then \
	        echo "PASS $$run at 7.272 ns: $$(grep -E '^test .* cycles|vector words' $$log | tail -1)"; \
	    else echo "FAIL $$run at 7.272 ns: $$($(call errors_of,$$log) | head -1)"; failed=1; fi; \
	done; \
	if ! tail -1 $(GRADE_BENCH)/released_reset_fetch.log | grep -qx 'BENCH PASS'; then \
	    echo "FAIL as expected: the released bench's reset_fetch at 6.667 ns (exit $$status): $$(grep -m1 '^ERROR' $(GRADE_BENCH)/released_reset_fetch.log)"; \
	else echo "WRONG the released bench's reset_fetch passed at 6.667 ns"; failed=1; fi; \
	exit $$failed

# Continuous integration of the grade: its bench at both levels, the
# partition through placement with the proof of its netlist, and the early
# sign-off of both levels, the top's on its synthesized netlist
grade-ci: grade-source
	signoff run signoff/motion_estimator_150.toml --only lock,design,bench --out $(CI)/motion_estimator_150
	signoff run signoff/candidate_scorer_150.toml --only lock,design,bench --out $(CI)/candidate_scorer_150
	$(GRADE_MAKE_COMMAND) ci-flow scorer-views $(GRADE_TOP)/synth.v
	signoff run signoff/candidate_scorer_150.toml --early $(GRADE_SCORER)/placed.def --out $(CI)/candidate_scorer_150.early
	signoff run signoff/motion_estimator_150.toml --early $(GRADE_TOP)/synth.v --out $(CI)/motion_estimator_150.early

# Hand-off views of the grade: each level's views from the parasitics that
# its own sign-off judged, as ECO 1's recipe makes them, its GDS, netlist and
# SPEF, and each mode's SDC at each corner, in build/g150/handoff
GRADE_VIEWS := $(GRADE)/views
grade-handoff: grade-source
	$(GRADE_MAKE_COMMAND) handoff VIEW_SCORER=$(GRADE_SCORER) VIEW_TOP=$(GRADE_TOP) \
	    ECO_SCORER_SIGNOFF=$(GRADE)/signoff_scorer ECO_TOP_SIGNOFF=$(GRADE)/signoff_top \
	    ECO_VIEWS=$(GRADE_VIEWS)/candidate_scorer ECO_TOP_VIEWS=$(GRADE_VIEWS)/motion_estimator \
	    SCORER_HANDOFF_TARGET=eco-scorer-handoff TOP_HANDOFF_TARGET=eco-top-handoff \
	    SCORER_HANDOFF_DIR=$(GRADE_VIEWS)/candidate_scorer TOP_HANDOFF_DIR=$(GRADE_VIEWS)/motion_estimator \
	    HANDOFF_SCORER_BUILD=$(GRADE_SCORER) HANDOFF_TOP_BUILD=$(GRADE_TOP) \
	    HANDOFF_VIEWS=$(GRADE_VIEWS)/candidate_scorer SIGNOFF_HANDOFF=$(GRADE)/handoff

# No patch of the grade touches the model or a case, so the grade's tree has
# the ECO tree's model and cases, which make eco-cases-check compares with
# their generators
grade-cases-check: $(GRADE_SOURCE)/applied eco-cases-check
	! grep -n '^+++ b/\(model\|tests\)/' $(GRADE_PATCHES)
	diff -r $(ECO_TREE)/model $(GRADE_TREE)/model
	diff -r $(ECO_TREE)/tests $(GRADE_TREE)/tests
	echo "PASS the grade's model and cases are release 1.2's"
