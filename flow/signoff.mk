# Whole sign-off of both levels and the project's own checks, included by the Makefile

.PHONY: signoff signoff-release12 signoff-release20 signoff-release30 signoff-release40 signoff-release50 \
    signoff-lane-release20-release50 signoff-lane-release12-release40 signoff-lane-release30 product-layouts release-hashes \
    signoff-product signoff-scorer signoff-scorer-passed signoff-top scorer-views-check release drc-extra drc-extra-scorer drc-extra-top checks check-flat-timing check-current-density check-decap-spares \
    check-partition-fill check-floorplans check-cases handoff handoff-sdc

# Targets of the layout and verification flows that sign-off builds on
SCORER_FINAL_TARGET ?= scorer-final
SCORER_HANDOFF_TARGET ?= scorer-handoff
TOP_FINAL_TARGET ?= top-final
TOP_HANDOFF_TARGET ?= top-handoff
SCAN_CHECK_TARGET ?= scan-check
X_CHECK_TARGET ?= x-check

CHECKS := build/checks
SCORER_SIGNOFF ?= build/signoff_scorer
TOP_SIGNOFF ?= build/signoff_top
SCORER_FINAL_DEF ?= $(SCORER)/final.def
SCORER_FINAL_GDS ?= $(SCORER)/final.gds
TOP_FINAL_DEF ?= $(TOP)/final.def
TOP_FINAL_GDS ?= $(TOP)/final.gds
# An ECO's patch records, whose spare cells are in use
SCORER_PATCH ?=
TOP_PATCH ?=
# Set where the top's spare groups must each hold every type of its settings' list
TOP_SPARE_EVERY_TYPE ?=
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLAT_JOBS ?= 2

# Whole sign-off runs
# A run empties its folder first, so its log is kept beside it. Only SIGNOFF
# PASS passes here, because OPEN still has misses on the pending list.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES := 8
SCORER_CONFIG ?= signoff/candidate_scorer.toml
TOP_CONFIG ?= signoff/motion_estimator.toml

signoff-scorer:
	signoff run $(SCORER_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SCORER_SIGNOFF) 2>&1 \
	    | tee $(SCORER_SIGNOFF).log
	tail -1 $(SCORER_SIGNOFF).log | grep -q '^SIGNOFF PASS'

signoff-top:
	signoff run $(TOP_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(TOP_SIGNOFF) 2>&1 \
	    | tee $(TOP_SIGNOFF).log
	tail -1 $(TOP_SIGNOFF).log | grep -q '^SIGNOFF PASS'

# The release bars at both levels, on the layouts of the last make signoff,
# whose figures runs/signoff.csv must hold, since a release compares with them
RELEASE_SCORER ?= build/release_scorer
RELEASE_TOP ?= build/release_top

release:
	signoff run $(SCORER_CONFIG) --release -j $(SIGNOFF_CORES) --out $(RELEASE_SCORER) 2>&1 \
	    | tee $(RELEASE_SCORER).log
	tail -1 $(RELEASE_SCORER).log | grep -q '^SIGNOFF PASS'
	signoff run $(TOP_CONFIG) --release -j $(SIGNOFF_CORES) --out $(RELEASE_TOP) 2>&1 \
	    | tee $(RELEASE_TOP).log
	tail -1 $(RELEASE_TOP).log | grep -q '^SIGNOFF PASS'

# The kit's extra DRC rules, with the main rules (and density at the top), on
# the layouts of the last make signoff, whose partition report the top's run
# reads. They take hours on the top, so they stay out of make signoff; each
# run's folder keeps the sha256 of the GDS that it judged in report.json.
DRC_EXTRA_SCORER ?= build/drc_extra_scorer
DRC_EXTRA_TOP ?= build/drc_extra_top
SCORER_EXTRA_CONFIG ?= signoff/candidate_scorer_extra.toml
TOP_EXTRA_CONFIG ?= signoff/motion_estimator_extra.toml
DRC_EXTRA_CORES := 6

drc-extra: drc-extra-scorer drc-extra-top

drc-extra-scorer:
	signoff run $(SCORER_EXTRA_CONFIG) --only drc -j $(DRC_EXTRA_CORES) --out $(DRC_EXTRA_SCORER) 2>&1 \
	    | tee $(DRC_EXTRA_SCORER).log
	grep -q '^PASS  drc' $(DRC_EXTRA_SCORER).log

drc-extra-top:
	signoff run $(TOP_EXTRA_CONFIG) --only drc -j $(DRC_EXTRA_CORES) --out $(DRC_EXTRA_TOP) 2>&1 \
	    | tee $(DRC_EXTRA_TOP).log
	grep -q '^PASS  drc' $(DRC_EXTRA_TOP).log

# Flat timing of the top with the four partition copies, and the partition port budgets
flat_libs = $(call corner_libs,$(1)) $(FIELD_VIEWS)/lib/$(FIELD)_$(sram_corner_$(1)).lib

check-flat-timing:
	$(PYTHON) scripts/check_flat_timing.py --tool "$(FLAT_TIMING)" --jobs $(FLAT_JOBS) \
	    --config $(TOP_CONFIG) --partition-config $(SCORER_CONFIG) --settings $(CHECK_TOP_SETTINGS) \
	    --top-netlist $(TOP_SIGNOFF)/layout/final.v --partition-netlist $(SCORER_SIGNOFF)/layout/final.v \
	    --top-parasitics $(TOP_SIGNOFF)/parasitics --partition-parasitics $(SCORER_SIGNOFF)/parasitics \
	    --corner slow $(cell_corner_slow) "$(call flat_libs,slow)" \
	    --corner fast $(cell_corner_fast) "$(call flat_libs,fast)" \
	    $(FLAT_TIMING_MODES) --out $(CHECKS)/flat_timing

# Each of these checks both levels, and fails after the second if either missed
check-current-density:
	status=0; \
	$(PYTHON) scripts/check_current_density.py --level partition --run $(SCORER_SIGNOFF) \
	    --def $(SCORER_SIGNOFF)/layout/final.def --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS) || status=1; \
	$(PYTHON) scripts/check_current_density.py --level top --run $(TOP_SIGNOFF) \
	    --def $(TOP_SIGNOFF)/layout/final.def --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(TOP_MACRO_LEFS) || status=1; \
	exit $$status

check-decap-spares:
	status=0; \
	$(PYTHON) scripts/check_decap_spares.py --level partition --def $(SCORER_FINAL_DEF) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(if $(SCORER_PATCH),--patch $(SCORER_PATCH)) || status=1; \
	$(PYTHON) scripts/check_decap_spares.py --level top --def $(TOP_FINAL_DEF) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS) $(if $(TOP_PATCH),--patch $(TOP_PATCH)) \
	    $(if $(TOP_SPARE_EVERY_TYPE),--every-type $(CHECK_TOP_SETTINGS)) || status=1; \
	exit $$status

check-partition-fill:
	$(FILL_PYTHON) scripts/check_partition_fill.py --gds $(SCORER_FINAL_GDS) --top $(SCORER_TOP)

# Utilization, outline, channels, pins and chains, on the routed layouts
check-floorplans:
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --settings $(SCORER_SETTINGS) --def $(SCORER_FINAL_DEF) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) || status=1; \
	$(PYTHON) scripts/top_check_floorplan.py --settings $(CHECK_TOP_SETTINGS) --def $(TOP_FINAL_DEF) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS) || status=1; \
	exit $$status

PROJECT_CHECKS := check-flat-timing check-current-density check-decap-spares check-partition-fill check-floorplans

# run_step NAME COMMAND...: the command's output goes to NAME.log, in the
# folder given as the second argument or else in CHECKS, and a line to the
# summary. Under make -n each step's commands are printed instead, and
# nothing is written.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

define step_shell
failed=0; \
run_step() { \
    local name=$$1; shift; local started=$$(date +%s); \
    $(if $(dry_run),echo "# step $$name"; "$$@" || true; return;) \
    if "$$@" > $(or $(2),$(CHECKS))/$$name.log 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
    printf '%-22s %s  %4d s  %s\n' $$name $$result $$(( $$(date +%s) - started )) $(or $(2),$(CHECKS))/$$name.log \
        | tee -a $(1); \
}
endef

# sha256_check HASH FILE HASH FILE ...: every file against the SHA-256
# recorded for it, each reported, failing if any differs or is missing. A
# missing value leaves a line without a hash, which --strict fails too.
sha256_check = printf '%s  %s\n' $(1) | sha256sum --check --strict

# The project's checks on the final layouts and both sign-off runs, with the
# scan-shift and reset checks on the signed-off netlists. Every check runs
# even after a failure, so that the summary is complete.
checks:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/checks_summary.txt
	@$(call step_shell,$(CHECKS)/checks_summary.txt); \
	for check in $(PROJECT_CHECKS); do run_step $$check $(MAKE) $$check; done; \
	run_step scan-check $(MAKE) $(SCAN_CHECK_TARGET) PARTITION_NETLIST=$(SCORER_SIGNOFF)/layout/final.v \
	    TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v; \
	run_step x-check $(MAKE) $(X_CHECK_TARGET) PARTITION_NETLIST=$(SCORER_SIGNOFF)/layout/final.v \
	    TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v; \
	run_step bist-faults $(MAKE) bist-faults FAULT_PARTITION_NETLIST=$(SCORER_SIGNOFF)/layout/final.v \
	    FAULT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v; \
	$(if $(dry_run),,{ grep -h '^FAIL' $(CHECKS)/check-*.log 2>/dev/null || true; } | tee -a $(CHECKS)/checks_summary.txt;) \
	exit $$failed

# A product from a clean checkout: the layouts that it builds on, both levels
# to GDS, each level's whole sign-off and then its hand-off views, then the
# checks. The target fails at the end if any step failed. Each product runs it
# in its own make and folders: release 1.2 at the top level, the 150 MHz grade
# (release 2.0), the four-column derivative (release 3.0), the low-power part
# (release 4.0) and the QHD part (release 5.0) in theirs.
SIGNOFF_BASE_TARGETS ?=
SCORER_SIGNOFF_TARGET ?= signoff-scorer
# Release 1.1's layouts and release 1.2's partition, which the others' frozen checks read
RELEASE12_LAYOUTS = $(SIGNOFF_BASE_TARGETS) $(SCORER_FINAL_TARGET)

signoff-release12: signoff-product
signoff-release20: grade-signoff-product
signoff-release30: col4-signoff-product
signoff-release40: lp-signoff-product

signoff-product:
	rm -rf $(CHECKS)
	mkdir -p $(CHECKS)
	@$(call step_shell,$(CHECKS)/summary.txt); \
	$(if $(strip $(SIGNOFF_BASE_TARGETS)),run_step base-layouts $(MAKE) $(SIGNOFF_BASE_TARGETS);) \
	run_step partition-layout $(MAKE) $(SCORER_FINAL_TARGET); \
	run_step partition-signoff $(MAKE) $(SCORER_SIGNOFF_TARGET); \
	run_step partition-views $(MAKE) $(SCORER_HANDOFF_TARGET); \
	run_step top-layout $(MAKE) $(TOP_FINAL_TARGET); \
	run_step top-signoff $(MAKE) signoff-top; \
	run_step top-views $(MAKE) $(TOP_HANDOFF_TARGET); \
	$(if $(dry_run),,{ grep -h '^SIGNOFF' $(SCORER_SIGNOFF).log $(TOP_SIGNOFF).log 2>/dev/null || true; } \
	    | tee -a $(CHECKS)/summary.txt;) \
	$(MAKE) checks || failed=1; \
	$(if $(dry_run),,cat $(CHECKS)/checks_summary.txt >> $(CHECKS)/summary.txt;) \
	exit $$failed

# The verdict of the partition's last whole sign-off, for a product that
# shares the partition's configuration and folder with the product signed off
# just before it. The run must be younger than the GDS that it judged.
signoff-scorer-passed:
	test $(SCORER_SIGNOFF).log -nt $(SCORER_FINAL_GDS)
	tail -1 $(SCORER_SIGNOFF).log | grep '^SIGNOFF PASS'

# The partition's views for a top whose partition another make built
scorer-views-check:
	for view in $(VIEWS)/$(SCORER_TOP).lef $(foreach corner,slow typ fast,$(VIEWS)/$(SCORER_TOP)_$(corner).lib); do \
	    test $$view -nt $(SCORER)/final.odb || { echo "FAIL $$view is missing or older than $(SCORER)/final.odb"; exit 1; }; \
	done
	echo "PASS the views in $(VIEWS) are younger than $(SCORER)/final.odb"

# Release 5.0, the QHD part. Its partition is release 2.0's, so the grade's
# make builds it with its views, and the part's own make lays out only the
# top: its partition steps compare the partition with R7's hashes and check
# the views, and build nothing. The partition's sign-off is release 2.0's,
# whose verdict the part takes when the grade's product has just run it, and
# which it runs itself otherwise.
RELEASE50_SCORER_SIGNOFF ?= signoff-scorer
release50_vars = $(or $(qhd_vars),$(error flow/qhd.mk defines no qhd_vars)) SIGNOFF_BASE_TARGETS= \
    SCORER_FINAL_TARGET=release20-scorer-hashes SCORER_HANDOFF_TARGET=scorer-views-check \
    SCORER_SIGNOFF_TARGET=$(RELEASE50_SCORER_SIGNOFF)

signoff-release50:
	$(MAKE) -j1 grade-scorer-final grade-scorer-handoff grade-top-final qhd-source
	$(MAKE) --no-print-directory -j1 $(release50_vars) signoff-product

# A product's layouts alone, each level to GDS, with the partition's hash
# comparison
product-layouts:
	$(MAKE) $(SIGNOFF_BASE_TARGETS) $(SCORER_FINAL_TARGET) $(SCORER_HANDOFF_TARGET) $(TOP_FINAL_TARGET)

# Every recorded hash against the layouts in build/
release-hashes: release11-hashes release12-hashes release20-hashes release30-hashes release40-hashes release50-hashes

# The release run: every product's two levels from a clean checkout to GDS,
# each level's whole sign-off and the project's checks. The partitions are
# those of the earlier releases, and make compares each with the SHA-256 that
# its release recorded before anything is built on it. The sources and
# release 1.2's layouts come first, in one make, since the other products'
# frozen checks read release 1.1's top and release 1.2's partition. Then
# three lanes of one product at a time: release 2.0 and then the QHD part,
# release 1.2 and then 4.0, and release 3.0. The QHD part takes the verdict of
# the partition sign-off that release 2.0's product has just made, whose
# configuration and folder it shares. Five top sign-offs side by side ran out
# of memory on 48 GB. Each lane runs its steps with -j1, so that no step
# inherits the lanes' job slots, and goes on after a failed product, so that
# every summary is complete.
KIT_COPIES = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(call BANK_LIB,$(corner)))
PRODUCT_SOURCES = eco-source grade-source col4-source lp-source qhd-source $(KIT_COPIES)
SIGNOFF_LANES := signoff-lane-release20-release50 signoff-lane-release12-release40 signoff-lane-release30

# Three sign-off runs side by side share the cores
signoff: SIGNOFF_CORES := 5
signoff:
	$(MAKE) $(PRODUCT_SOURCES)
	$(MAKE) -j1 $(RELEASE12_LAYOUTS)
	$(MAKE) -j3 $(SIGNOFF_LANES) SIGNOFF_CORES=$(SIGNOFF_CORES)

signoff-lane-release20-release50:
	failed=0; \
	$(MAKE) -j1 signoff-release20 || failed=1; \
	$(MAKE) -j1 signoff-release50 RELEASE50_SCORER_SIGNOFF=signoff-scorer-passed || failed=1; \
	exit $$failed

signoff-lane-release12-release40:
	failed=0; \
	$(MAKE) -j1 signoff-release12 || failed=1; \
	$(MAKE) -j1 signoff-release40 || failed=1; \
	exit $$failed

signoff-lane-release30:
	$(MAKE) -j1 signoff-release30

# Each check on its own cases: it must pass the good ones and fail the bad ones,
# for the reason the case was made for. The current and flat-timing cases need
# the sign-off runs (or other inputs named on the command line) and fail
# without them.
CASES := $(CHECKS)/cases
CASE_PLACED_DEF ?= $(SCORER)/placed.def
CASE_RUN ?= $(SCORER_SIGNOFF)
CASE_RUN_DEF ?= $(CASE_RUN)/layout/final.def

check-cases: $(CASE_PLACED_DEF)
	rm -rf $(CASES)
	mkdir -p $(CASES)
	$(FILL_PYTHON) tests/cases/checks/make_inputs.py --out $(CASES) --gds --placed-def $(CASE_PLACED_DEF) \
	    --ir $(CASE_RUN)/ir
	$(FILL_PYTHON) scripts/check_partition_fill.py --gds $(CASES)/fill_pass.gds > $(CASES)/fill_pass.log
	! $(FILL_PYTHON) scripts/check_partition_fill.py --gds $(CASES)/fill_sparse.gds > $(CASES)/fill_sparse.log
	grep -q '^FAIL M1.j' $(CASES)/fill_sparse.log
	$(PYTHON) scripts/check_decap_spares.py --level partition --def $(CASES)/spares_pass.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) > $(CASES)/spares_pass.log
	! $(PYTHON) scripts/check_decap_spares.py --level partition --def $(CASES)/spares_far.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) > $(CASES)/spares_far.log
	grep -q 'from the nearest spare group' $(CASES)/spares_far.log
	! $(PYTHON) scripts/check_decap_spares.py --level partition --def $(CASE_PLACED_DEF) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) > $(CASES)/spares_none.log
	grep -q 'no spare cells' $(CASES)/spares_none.log
	! $(PYTHON) scripts/check_decap_spares.py --level top --def $(ECO_TOP)/final.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS) --patch $(ECO_TOP)/reports/patch.tsv \
	    --every-type flow/top_settings_150.tcl > $(CASES)/spares_types.log
	grep -q 'spare groups lack a type' $(CASES)/spares_types.log
	$(PYTHON) scripts/check_current_density.py --level partition --run $(CASE_RUN) --def $(CASE_RUN_DEF) \
	    --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS) > $(CASES)/current.log
	! $(PYTHON) scripts/check_current_density.py --level partition --run $(CASES)/current_high --def $(CASE_RUN_DEF) \
	    --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS) > $(CASES)/current_high.log
	grep -q 'times 70% of its limit' $(CASES)/current_high.log
	! $(MAKE) check-flat-timing CHECKS=$(CASES) \
	    FLAT_TIMING_MODES="--mode func=tests/cases/checks/flat_tight_func.sdc" > $(CASES)/flat_tight.log 2>&1
	grep -q '^FAIL func slow: setup slack -' $(CASES)/flat_tight.log
	tail -n 2 $(CASES)/*.log

# Hand-off views of both levels, with each mode's constraints at each corner
# as the timer resolves them on the routed layout, and a manifest of the files
# with the commit and run that made them
SIGNOFF_HANDOFF := build/handoff
SCORER_HANDOFF_DIR ?= $(HANDOFF)
TOP_HANDOFF_DIR ?= $(TOP)/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_SCORER_BUILD ?= $(SCORER)
HANDOFF_TOP_BUILD ?= $(TOP)
HANDOFF_VIEWS ?= $(VIEWS)
HANDOFF_MODES := func scan_shift bist
HANDOFF_CORNERS := slow typ fast
HANDOFF_JOBS ?= 2
HANDOFF_SDCS := $(foreach level,$(SCORER_TOP) $(TOP_DESIGN),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))

# Each SDC is read back by the open timer with its corner's hand-off views. A
# reference pin must lie within 5 ps, a tenth of the hold uncertainty, of the
# mean clock arrival at the block's own registers in that session.
TIMER := sta -no_init -no_splash -exit
HANDOFF_TOLERANCE := 0.005

# Each level's mode constraints are STEM_MODE.sdc
SDC_STEM_$(SCORER_TOP) := $(basename $(SCORER_SDC))
SDC_STEM_$(TOP_DESIGN) := $(TOP_SDC_STEM)

# handoff_sdc LEVEL STEM DATABASE LIBS READ_LIBS MACROS ENV: the SDC of one
# mode and corner (STEM, such as func_fast), written in a session of its own
# with the hand-off SPEF of that corner and then read back
handoff_mode = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))
handoff_corner = $(lastword $(subst _, ,$(1)))
define handoff_sdc
	$(7) SIGNOFF_MODE=$(call handoff_mode,$(2)) CORNER_LIBS="$(4)" MODE_DB=$(3) \
	MODE_SPEF=$(SIGNOFF_HANDOFF)/$(1)/$(1)_$(call handoff_corner,$(2)).spef \
	MODE_SDC=$(SDC_STEM_$(1))_$(if $(filter scan_shift,$(call handoff_mode,$(2))),scan_shift,func).sdc \
	MODE_OUT=$@.part $(LAYOUT) flow/mode_sdc.tcl > $(SIGNOFF_HANDOFF)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(SIGNOFF_HANDOFF)/$(1)_$(2).log; exit 1; }
	CHECK_LIBS="$(5)" CHECK_NETLIST=$(SIGNOFF_HANDOFF)/$(1)/$(1).v CHECK_TOP=$(1) \
	CHECK_SPEF=$(SIGNOFF_HANDOFF)/$(1)/$(1)_$(call handoff_corner,$(2)).spef CHECK_SDC=$@.part \
	CHECK_MACROS="$(6)" CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	    $(TIMER) flow/handoff_sdc_check.tcl > $(SIGNOFF_HANDOFF)/$(1)_$(2)_read.log 2>&1 \
	    || { tail -20 $(SIGNOFF_HANDOFF)/$(1)_$(2)_read.log; exit 1; }
	mv $@.part $@
endef

$(SIGNOFF_HANDOFF)/$(SCORER_TOP)/$(SCORER_TOP)_%.sdc:
	$(call handoff_sdc,$(SCORER_TOP),$*,$(HANDOFF_SCORER_BUILD)/final.odb,$(view_libs_$(call handoff_corner,$*)),\
	    $(view_libs_$(call handoff_corner,$*)),,$(layout_env))

$(SIGNOFF_HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN)_%.sdc:
	$(call handoff_sdc,$(TOP_DESIGN),$*,$(HANDOFF_TOP_BUILD)/final.odb,\
	    $(subst $(VIEWS)/,$(HANDOFF_VIEWS)/,$(top_view_libs_$(call handoff_corner,$*))),\
	    $(subst $(VIEWS)/,$(SIGNOFF_HANDOFF)/$(SCORER_TOP)/,$(top_view_libs_$(call handoff_corner,$*))),$(SCORER_TOP),$(top_env))

handoff-sdc: $(HANDOFF_SDCS)
	grep -h '^latency' $(foreach sdc,$(HANDOFF_SDCS),$(SIGNOFF_HANDOFF)/$(basename $(notdir $(sdc)))_read.log) \
	    > $(SIGNOFF_HANDOFF)/latencies.txt
	cat $(SIGNOFF_HANDOFF)/latencies.txt

handoff:
	$(MAKE) $(SCORER_HANDOFF_TARGET) $(TOP_HANDOFF_TARGET) $(SCORER_FINAL_TARGET) $(TOP_FINAL_TARGET) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SCORER_BUILD)/final_$(corner).spef $(HANDOFF_TOP_BUILD)/final_$(corner).spef)
	rm -rf $(SIGNOFF_HANDOFF)
	mkdir -p $(SIGNOFF_HANDOFF)/$(SCORER_TOP) $(SIGNOFF_HANDOFF)/$(TOP_DESIGN)
	cp $(SCORER_FINAL_GDS) $(SIGNOFF_HANDOFF)/$(SCORER_TOP)/$(SCORER_TOP).gds
	cp $(TOP_FINAL_GDS) $(SIGNOFF_HANDOFF)/$(TOP_DESIGN)/$(TOP_DESIGN).gds
	cp $(SCORER_HANDOFF_DIR)/$(SCORER_TOP).lef $(SCORER_HANDOFF_DIR)/$(SCORER_TOP)_*.lib \
	    $(SCORER_HANDOFF_DIR)/$(SCORER_TOP).v $(SCORER_HANDOFF_DIR)/$(SCORER_TOP)_*.spef $(SIGNOFF_HANDOFF)/$(SCORER_TOP)/
	cp $(TOP_HANDOFF_DIR)/$(TOP_DESIGN).lef $(TOP_HANDOFF_DIR)/$(TOP_DESIGN)_*.lib \
	    $(TOP_HANDOFF_DIR)/$(TOP_DESIGN).v $(TOP_HANDOFF_DIR)/$(TOP_DESIGN)_*.spef $(SIGNOFF_HANDOFF)/$(TOP_DESIGN)/
	$(MAKE) -j $(HANDOFF_JOBS) handoff-sdc
	$(PYTHON) scripts/handoff_manifest.py --folder $(SIGNOFF_HANDOFF) --run $(HANDOFF_RUN) \
	    --levels $(SCORER_TOP) $(TOP_DESIGN) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	    > $(SIGNOFF_HANDOFF)/manifest.txt
	cat $(SIGNOFF_HANDOFF)/manifest.txt
