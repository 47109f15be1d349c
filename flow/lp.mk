# The low-power part (release 4.0), included by the Makefile after col4.mk
#
# The part runs release 1.2's flow in a make of its own, as the grade does,
# with its sources, constraints, settings and build folders given on its
# command line. Its sources are release 1.2's with the part's patches on top.

.PHONY: lp-source lp-bench-tree lp-clock-reports lp-ci lp-power-baseline lp-power-compare lp-handoff lp-power-table-check

LP := build/lp
LP_SOURCE := $(LP)/src
LP_TREE := $(LP_SOURCE)/tree
LP_PATCHES := $(sort $(wildcard lowpower/*.patch))

# Release 1.2's patched sources with the part's patches on top, in order of name
$(LP_SOURCE)/source.stamp: $(ECO_SOURCE)/applied FORCE
	@mkdir -p $(LP_SOURCE)
	@$(STAMP) $@ $(ECO_SOURCE)/source.stamp $(LP_PATCHES)

$(LP_SOURCE)/applied: $(LP_SOURCE)/source.stamp
	rm -rf $(LP_TREE)
	cp -r $(ECO_TREE) $(LP_TREE)
	for patch in $(LP_PATCHES); do patch -d $(LP_TREE) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

lp-source: $(LP_SOURCE)/applied

# Every run of the top's list and the reset X bench on a given tree:
# make lp-bench-tree LP_BENCH_TREE=FOLDER LP_BENCH_OUT=FOLDER. The tree holds
# rtl/, tb/ and tests/ as the part's source tree does, and every file that
# the part's top design file names under build/lp/src/tree is taken from it.
# LP_BENCH_EXTRA adds files of the tree that the design file doesn't name yet.
LP_BENCH_TREE ?= $(LP_TREE)
LP_BENCH_OUT ?= $(LP)/bench_tree
LP_BENCH_EXTRA ?=
LP_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p[len("+test="):] for p in \
    json.load(open("lowpower/motion_estimator.json"))["bench"]["plusargs"]))')

define lp_files
	$(PYTHON) scripts/sim_files.py lowpower/motion_estimator.json > $(1).part
	tail -1 $(1).part | grep -q 'tb/motion_estimator_tb.sv$$'
	{ echo '+define+CASE_ROOT=\"$(2)/tests/cases/\"'; sed -e '$$d' -e 's#^$(LP_TREE)/#$(2)/#' $(1).part; \
	  for file in $(LP_BENCH_EXTRA); do echo $(2)/$$file; done; echo $(3); } > $(1)
	rm $(1).part
endef

lp-bench-tree: $(if $(filter $(LP_TREE),$(LP_BENCH_TREE)),$(LP_SOURCE)/applied)
	test -d $(LP_BENCH_TREE)/rtl && test -d $(LP_BENCH_TREE)/tb
	rm -rf $(LP_BENCH_OUT) && mkdir -p $(LP_BENCH_OUT)
	$(call lp_files,$(LP_BENCH_OUT)/files.f,$(abspath $(LP_BENCH_TREE)),$(abspath $(LP_BENCH_TREE))/tb/motion_estimator_tb.sv)
	$(call lp_files,$(LP_BENCH_OUT)/x_files.f,$(abspath $(LP_BENCH_TREE)),$(abspath $(LP_BENCH_TREE))/tb/reset_x_tb.sv)
	$(foreach run,$(LP_RUNS),$(call eco_run,$(LP_BENCH_OUT),$(LP_BENCH_OUT)/files.f,motion_estimator_tb,$(run),+test=$(run))$(newline))
	$(call eco_run,$(LP_BENCH_OUT),$(LP_BENCH_OUT)/x_files.f,reset_x_tb,reset_x,)
	failed=0; for run in $(LP_RUNS) reset_x; do \
	    log=$(LP_BENCH_OUT)/$$run.log; \
	    if grep -qx pass $(LP_BENCH_OUT)/$$run.verdict && ! grep -q '^ERROR' $$log; then \
	        echo "PASS $$run: $$(grep -E '^test .* cycles|vector words' $$log | tail -1)"; \
	    else echo "FAIL $$run: $$($(call errors_of,$$log) | head -1)"; failed=1; fi; \
	done; exit $$failed

# The part's make: every level, configuration and check folder of its own
LP_SCORER := $(LP)/scorer
LP_TOP := $(LP)/top
# Release 1.2's file lists with the part's own new files
LP_SCORER_NEW :=
LP_TOP_NEW := rtl/gated_stage.sv
LP_SCORER_RTL := $(addprefix $(LP_TREE)/,$(SCORER_RTL) $(LP_SCORER_NEW))
LP_TOP_RTL := $(addprefix $(LP_TREE)/,$(TOP_RTL) $(LP_TOP_NEW))
lp_vars = SCORER=$(LP_SCORER) SCORER_RTL="$(LP_SCORER_RTL)" \
    SCORER_SDC=constraints/candidate_scorer_lp.sdc SCORER_SETTINGS=flow/candidate_scorer_lp.tcl \
    TOP=$(LP_TOP) TOP_RTL="$(LP_TOP_RTL)" \
    TOP_SDC=constraints/motion_estimator_lp.sdc TOP_SDC_STEM=constraints/motion_estimator_lp TOP_SETTINGS=flow/top_settings_lp.tcl \
    TOP_ECO_ROUNDS=2 \
    SCORER_CONFIG=signoff/candidate_scorer_lp.toml TOP_CONFIG=signoff/motion_estimator_lp.toml \
    SCORER_EXTRA_CONFIG=signoff/candidate_scorer_lp_extra.toml TOP_EXTRA_CONFIG=signoff/motion_estimator_lp_extra.toml \
    SCORER_SIGNOFF=$(LP)/signoff_scorer TOP_SIGNOFF=$(LP)/signoff_top \
    SCORER_FINAL_DEF=$(LP_SCORER)/final.def SCORER_FINAL_GDS=$(LP_SCORER)/final.gds \
    TOP_FINAL_DEF=$(LP_TOP)/final.def TOP_FINAL_GDS=$(LP_TOP)/final.gds \
    CHECKS=$(LP)/checks RELEASE_SCORER=$(LP)/release_scorer RELEASE_TOP=$(LP)/release_top \
    DRC_EXTRA_SCORER=$(LP)/drc_extra_scorer DRC_EXTRA_TOP=$(LP)/drc_extra_top \
    SCORER_PATCH= TOP_PATCH= TOP_SPARE_EVERY_TYPE=1 BENCH_PERIOD=7.272 \
    VERIFY=$(LP)/verify FAULTS=$(LP)/faults REPORTS=$(LP)/reports \
    X_BENCH=$(LP_TREE)/tb/reset_x_tb.sv X_TOP_DESIGN=lowpower/motion_estimator.json \
    X_PARTITION_DESIGN=lowpower/candidate_scorer.json \
    FAULT_BENCH=$(LP_TREE)/tb/bist_fault_tb.sv FAULT_MODEL=$(LP_TREE)/tb/sram_fault_model.sv \
    FAULT_DESIGN=lowpower/motion_estimator.json FAULT_TOP_NETLIST=$(LP_TOP)/final.v \
    FAULT_PARTITION_NETLIST=$(LP_SCORER)/final.v \
    SIGNOFF_BASE_TARGETS= SCORER_FINAL_TARGET="scorer-final release40-scorer-hashes" \
    SCORER_HANDOFF_TARGET=scorer-handoff TOP_FINAL_TARGET=top-final TOP_HANDOFF_TARGET=top-handoff
LP_MAKE_COMMAND = $(MAKE) --no-print-directory $(lp_vars)

# Release 4.0's partition, rebuilt by the part's make, must match the files
# that R12 signed off and R13 built again byte for byte. The values are those
# of R13's hand-off manifest, whose netlist is a copy of this final.v. The
# top's values are those of run R19.
RELEASE40_SCORER_GDS_SHA256 := f2408446a55825ee0fd21f4aef4a30f1358ab24bf30ea4fb3adf602a06d572de
RELEASE40_SCORER_NETLIST_SHA256 := be81706dc47103bd85a9364bf042e2e7dc38d0f430cdef6da25fa49cb318a5a5
RELEASE40_TOP_GDS_SHA256 := 963facc5e4f37f496a56ddd90b71166d65d67487f58f70fb3149840203b0b198
RELEASE40_TOP_NETLIST_SHA256 := 2d6a596b9d01b5023594cb4204feb080aac4a9898a61bdd4e165d968bd0371f3
RELEASE40_SCORER_HASHES = $(RELEASE40_SCORER_GDS_SHA256) $(LP_SCORER)/final.gds \
    $(RELEASE40_SCORER_NETLIST_SHA256) $(LP_SCORER)/final.v
RELEASE40_HASHES = $(RELEASE40_SCORER_HASHES) \
    $(RELEASE40_TOP_GDS_SHA256) $(LP_TOP)/final.gds $(RELEASE40_TOP_NETLIST_SHA256) $(LP_TOP)/final.v

.PHONY: release40-scorer-hashes release40-hashes
release40-scorer-hashes:
	$(call sha256_check,$(RELEASE40_SCORER_HASHES))

release40-hashes:
	$(call sha256_check,$(RELEASE40_HASHES))

# Any target of release 1.2's flow, built for the part: make lp-TARGET, such
# as lp-scorer-final, lp-top-final or lp-signoff-top
lp-%: lp-source
	$(LP_MAKE_COMMAND) $*

# Clock arrival at the gated and ungated registers of each routed level
$(LP_SCORER)/reports/clock.txt: $(LP_SCORER)/final.odb flow/clock_report.tcl
	CLOCK_REPORT_SETTINGS=flow/candidate_scorer_lp.tcl CLOCK_REPORT_LIBS="$(SLOW_LIBS)" \
	CLOCK_REPORT_DB=$(LP_SCORER)/final.odb CLOCK_REPORT_SPEF=$(LP_SCORER)/final.spef \
	FLOW_SDC=constraints/candidate_scorer_lp.sdc CLOCK_REPORT_OUT=$@.part \
	    $(LAYOUT) flow/clock_report.tcl > $(LP_SCORER)/clock_report.log 2>&1 || { tail -20 $(LP_SCORER)/clock_report.log; exit 1; }
	mv $@.part $@

$(LP_TOP)/reports/clock.txt: $(LP_TOP)/final.def flow/clock_report.tcl
	CLOCK_REPORT_SETTINGS=flow/top_settings_lp.tcl \
	CLOCK_REPORT_LIBS="$(call corner_libs,slow) $(FIELD_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(LP_SCORER)/handoff/candidate_scorer_slow.lib" \
	CLOCK_REPORT_DB=$(LP_TOP)/final.odb CLOCK_REPORT_SPEF=$(LP_TOP)/final.spef \
	FLOW_SDC=constraints/motion_estimator_lp.sdc CLOCK_REPORT_OUT=$@.part \
	    $(LAYOUT) flow/clock_report.tcl > $(LP_TOP)/clock_report.log 2>&1 || { tail -20 $(LP_TOP)/clock_report.log; exit 1; }
	mv $@.part $@

lp-clock-reports: $(LP_SCORER)/reports/clock.txt $(LP_TOP)/reports/clock.txt
	cat $^

# Continuous integration of the part: its lock, design and bench checks at
# both levels, the port identity with its negative case, its bench patch on
# release 1.2's RTL, the partition through placement with the proof of its
# netlist, and the early sign-off of both levels, the top's on its
# synthesized netlist
lp-ci: lp-source
	signoff run signoff/motion_estimator_lp.toml --only lock,design,bench --out $(CI)/motion_estimator_lp
	signoff run signoff/candidate_scorer_lp.toml --only lock,design,bench --out $(CI)/candidate_scorer_lp
	$(MAKE) $(LP_IDENTITY_CI) lp-bench-release12 lp-power-table-check
	$(LP_MAKE_COMMAND) ci-flow scorer-views $(LP_TOP)/synth.v
	signoff run signoff/candidate_scorer_lp.toml --early $(LP_SCORER)/placed.def --out $(CI)/candidate_scorer_lp.early
	signoff run signoff/motion_estimator_lp.toml --early $(LP_TOP)/synth.v --out $(CI)/motion_estimator_lp.early

# Power by unit and class: release 1.2's sign-off runs (the baseline, R6's
# layouts), and the part's sign-off runs against them
lp-power-baseline:
	$(PYTHON) scripts/power_breakdown.py $(ECO)/signoff_scorer
	$(PYTHON) scripts/power_breakdown.py $(ECO)/signoff_top

lp-power-compare:
	$(PYTHON) scripts/power_breakdown.py $(LP)/signoff_scorer --before $(ECO)/signoff_scorer
	$(PYTHON) scripts/power_breakdown.py $(LP)/signoff_top --before $(ECO)/signoff_top

# Hand-off views of the part, as the derivative makes its own: each level's
# views from the parasitics that its own sign-off judged
LP_VIEWS := $(LP)/views
lp-handoff: lp-source
	$(LP_MAKE_COMMAND) handoff VIEW_SCORER=$(LP_SCORER) VIEW_TOP=$(LP_TOP) \
	    ECO_SCORER_SIGNOFF=$(LP)/signoff_scorer ECO_TOP_SIGNOFF=$(LP)/signoff_top \
	    ECO_VIEWS=$(LP_VIEWS)/candidate_scorer ECO_TOP_VIEWS=$(LP_VIEWS)/motion_estimator \
	    SCORER_HANDOFF_TARGET=eco-scorer-handoff TOP_HANDOFF_TARGET=eco-top-handoff \
	    SCORER_HANDOFF_DIR=$(LP_VIEWS)/candidate_scorer TOP_HANDOFF_DIR=$(LP_VIEWS)/motion_estimator \
	    HANDOFF_SCORER_BUILD=$(LP_SCORER) HANDOFF_TOP_BUILD=$(LP_TOP) \
	    HANDOFF_VIEWS=$(LP_VIEWS)/candidate_scorer SIGNOFF_HANDOFF=$(LP)/handoff

# The part's [power] tables hold only the supply sources, and a table that
# sets a corner or a partition's power must be refused
LP_POWER_CASES := tests/cases/lp_power
lp-power-table-check:
	$(PYTHON) scripts/check_power_table.py signoff/candidate_scorer_lp.toml signoff/motion_estimator_lp.toml
	! signoff validate $(LP_POWER_CASES)/corner_slow.toml
	{ signoff validate $(LP_POWER_CASES)/corner_slow.toml 2>&1 || true; } | grep -q 'power.corner is already set'
	! $(PYTHON) scripts/check_power_table.py $(LP_POWER_CASES)/corner_slow.toml
	! $(PYTHON) scripts/check_power_table.py $(LP_POWER_CASES)/partition_macro_mw.toml
	{ $(PYTHON) scripts/check_power_table.py $(LP_POWER_CASES)/partition_macro_mw.toml || true; } | grep -q 'sets macro_mw'
	echo "PASS the part's power tables hold only sources, and both cases are refused"
