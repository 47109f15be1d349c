# The four-column derivative (release 3.0), included by the Makefile after grade.mk
#
# The derivative runs release 1.2's flow in a make of its own, as the grade
# does, with its sources, settings and build folders given on its command
# line. Its constraints are release 1.2's, since clock, ports and budgets are.

.PHONY: col4-source col4-ci col4-handoff col4-bench-release12 release30-hashes

COL4 := build/col4
COL4_SOURCE := $(COL4)/src
COL4_TREE := $(COL4_SOURCE)/tree
COL4_PATCHES := $(sort $(wildcard col4/*.patch))

# Release 1.2's patched sources with the derivative's patches on top, in order of name
$(COL4_SOURCE)/source.stamp: $(ECO_SOURCE)/applied FORCE
	@mkdir -p $(COL4_SOURCE)
	@$(STAMP) $@ $(ECO_SOURCE)/source.stamp $(COL4_PATCHES)

$(COL4_SOURCE)/applied: $(COL4_SOURCE)/source.stamp
	rm -rf $(COL4_TREE)
	cp -r $(ECO_TREE) $(COL4_TREE)
	for patch in $(COL4_PATCHES); do patch -d $(COL4_TREE) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

col4-source: $(COL4_SOURCE)/applied

# The derivative's make: every level, configuration and check folder of its own
COL4_SCORER := $(COL4)/scorer
COL4_TOP := $(COL4)/top
col4_vars = SCORER=$(COL4_SCORER) SCORER_RTL="$(addprefix $(COL4_TREE)/,$(SCORER_RTL))" \
    SCORER_SETTINGS=flow/candidate_scorer_col4.tcl \
    TOP=$(COL4_TOP) TOP_RTL="$(addprefix $(COL4_TREE)/,$(TOP_RTL))" TOP_SETTINGS=flow/top_settings_col4.tcl \
    TOP_SDC=constraints/motion_estimator_col4_layout.sdc TOP_SDC_STEM=constraints/motion_estimator \
    SCORER_CONFIG=signoff/candidate_scorer_col4.toml TOP_CONFIG=signoff/motion_estimator_col4.toml \
    SCORER_EXTRA_CONFIG=signoff/candidate_scorer_col4_extra.toml TOP_EXTRA_CONFIG=signoff/motion_estimator_col4_extra.toml \
    SCORER_SIGNOFF=$(COL4)/signoff_scorer TOP_SIGNOFF=$(COL4)/signoff_top \
    SCORER_FINAL_DEF=$(COL4_SCORER)/final.def SCORER_FINAL_GDS=$(COL4_SCORER)/final.gds \
    TOP_FINAL_DEF=$(COL4_TOP)/final.def TOP_FINAL_GDS=$(COL4_TOP)/final.gds \
    CHECKS=$(COL4)/checks RELEASE_SCORER=$(COL4)/release_scorer RELEASE_TOP=$(COL4)/release_top \
    DRC_EXTRA_SCORER=$(COL4)/drc_extra_scorer DRC_EXTRA_TOP=$(COL4)/drc_extra_top \
    SCORER_PATCH= TOP_PATCH= TOP_SPARE_EVERY_TYPE=1 BENCH_PERIOD=7.272 \
    VERIFY=$(COL4)/verify FAULTS=$(COL4)/faults REPORTS=$(COL4)/reports \
    X_BENCH=$(COL4_TREE)/tb/reset_x_tb.sv X_TOP_DESIGN=col4/motion_estimator.json \
    X_PARTITION_DESIGN=col4/candidate_scorer.json X_DEFINES=BENCH_COLUMNS=4 \
    FAULT_BENCH=$(COL4_TREE)/tb/bist_fault_tb.sv FAULT_MODEL=$(COL4_TREE)/tb/sram_fault_model.sv \
    FAULT_DESIGN=col4/motion_estimator.json FAULT_TOP_NETLIST=$(COL4_TOP)/final.v \
    FAULT_PARTITION_NETLIST=$(COL4_SCORER)/final.v \
    SIGNOFF_BASE_TARGETS= SCORER_FINAL_TARGET="scorer-final release30-scorer-hashes" \
    SCORER_HANDOFF_TARGET=scorer-handoff TOP_FINAL_TARGET=top-final TOP_HANDOFF_TARGET=top-handoff
COL4_MAKE_COMMAND = $(MAKE) --no-print-directory $(col4_vars)

# Release 3.0's partition, rebuilt by the derivative's make, must match the
# files that R8 signed off byte for byte. The netlist's value is that of R8's
# hand-off manifest, whose netlist is a copy of this final.v. The top's values
# are those of run R19.
RELEASE30_SCORER_GDS_SHA256 := b95970e70d24e6f75eaf9f45a319ec0e2175ca48ba87d28379a67bbc898abc25
RELEASE30_SCORER_NETLIST_SHA256 := 38f49b7bbb16adb3b66412f1f4498658ea0ae52ce24c4bb0ad05c0075db8f45d
RELEASE30_TOP_GDS_SHA256 := 05b5f04d65457d2c119df4ec2ebbea6487e09f41d914833c2be15c8c67efbfa4
RELEASE30_TOP_NETLIST_SHA256 := d2fb2e60a5aae825acc831415e97c36d45c813bdb51139fedd7bd587ffd9097d
RELEASE30_SCORER_HASHES = $(RELEASE30_SCORER_GDS_SHA256) $(COL4_SCORER)/final.gds \
    $(RELEASE30_SCORER_NETLIST_SHA256) $(COL4_SCORER)/final.v
RELEASE30_HASHES = $(RELEASE30_SCORER_HASHES) \
    $(RELEASE30_TOP_GDS_SHA256) $(COL4_TOP)/final.gds $(RELEASE30_TOP_NETLIST_SHA256) $(COL4_TOP)/final.v

.PHONY: release30-scorer-hashes
release30-scorer-hashes:
	$(call sha256_check,$(RELEASE30_SCORER_HASHES))

release30-hashes:
	$(call sha256_check,$(RELEASE30_HASHES))

# Any target of release 1.2's flow, built for the derivative: make col4-TARGET,
# such as col4-scorer-final, col4-top-final or col4-signoff-top
col4-%: col4-source
	$(COL4_MAKE_COMMAND) $*

# Continuous integration of the derivative: its bench at both levels, the
# partition through placement with the proof of its netlist, and the early
# sign-off of both levels, the top's on its synthesized netlist
col4-ci: col4-source
	signoff run signoff/motion_estimator_col4.toml --only lock,design,bench --out $(CI)/motion_estimator_col4
	signoff run signoff/candidate_scorer_col4.toml --only lock,design,bench --out $(CI)/candidate_scorer_col4
	$(COL4_MAKE_COMMAND) ci-flow scorer-views $(COL4_TOP)/synth.v
	signoff run signoff/candidate_scorer_col4.toml --early $(COL4_SCORER)/placed.def --out $(CI)/candidate_scorer_col4.early
	signoff run signoff/motion_estimator_col4.toml --early $(COL4_TOP)/synth.v --out $(CI)/motion_estimator_col4.early

# Hand-off views of the derivative, as the grade makes its own
COL4_VIEWS := $(COL4)/views
col4-handoff: col4-source
	$(COL4_MAKE_COMMAND) handoff VIEW_SCORER=$(COL4_SCORER) VIEW_TOP=$(COL4_TOP) \
	    ECO_SCORER_SIGNOFF=$(COL4)/signoff_scorer ECO_TOP_SIGNOFF=$(COL4)/signoff_top \
	    ECO_VIEWS=$(COL4_VIEWS)/candidate_scorer ECO_TOP_VIEWS=$(COL4_VIEWS)/motion_estimator \
	    SCORER_HANDOFF_TARGET=eco-scorer-handoff TOP_HANDOFF_TARGET=eco-top-handoff \
	    SCORER_HANDOFF_DIR=$(COL4_VIEWS)/candidate_scorer TOP_HANDOFF_DIR=$(COL4_VIEWS)/motion_estimator \
	    HANDOFF_SCORER_BUILD=$(COL4_SCORER) HANDOFF_TOP_BUILD=$(COL4_TOP) \
	    HANDOFF_VIEWS=$(COL4_VIEWS)/candidate_scorer SIGNOFF_HANDOFF=$(COL4)/handoff

# The derivative's bench at 8 columns on release 1.2's RTL and cases, every
# run of the top's list, with the column count left at its default and then
# given as 8
COL4_BENCH := $(COL4)/bench_work
COL4_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p[len("+test="):] for p in \
    json.load(open("col4/motion_estimator.json"))["bench"]["plusargs"]))')

col4-bench-release12: $(COL4_SOURCE)/applied
	rm -rf $(COL4_BENCH) && mkdir -p $(COL4_BENCH)
	$(PYTHON) scripts/sim_files.py eco/motion_estimator.json > $(COL4_BENCH)/release12.part
	tail -1 $(COL4_BENCH)/release12.part | grep -qx '$(ECO_TREE)/tb/motion_estimator_tb.sv'
	{ echo '+define+CASE_ROOT=\"$(ECO_TREE)/tests/cases/\"'; sed '$$d' $(COL4_BENCH)/release12.part; \
	  echo $(COL4_TREE)/tb/motion_estimator_tb.sv; } > $(COL4_BENCH)/default.f
	{ echo '+define+BENCH_COLUMNS=8'; cat $(COL4_BENCH)/default.f; } > $(COL4_BENCH)/columns8.f
	$(foreach list,default columns8,$(foreach run,$(COL4_RUNS),\
	    $(call eco_run,$(COL4_BENCH),$(COL4_BENCH)/$(list).f,motion_estimator_tb,$(list)_$(run),+test=$(run))$(newline)))
	failed=0; for list in default columns8; do for run in $(COL4_RUNS); do \
	    log=$(COL4_BENCH)/$${list}_$$run.log; \
	    if grep -qx pass $(COL4_BENCH)/$${list}_$$run.verdict && ! grep -q '^ERROR' $$log; then \
	        echo "PASS $$run ($$list): $$(grep -E '^test .* cycles|vector words' $$log | tail -1)"; \
	    else echo "FAIL $$run ($$list): $$($(call errors_of,$$log) | head -1)"; failed=1; fi; \
	done; done; exit $$failed
