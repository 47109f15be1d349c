# Motion estimator implementation

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all scorer synth floorplan place scan cts global-route route scorer-final scorer-handoff report picture early ci-flow equivalence clean-scorer FORCE \
    ci ci-model ci-function ci-early ci-qhd ci-resets ci-lane-release12 ci-lane-products sim

PYTHON ?= python3

# Kit views, as the open flow's platform holds them, because sign-off reads
# its layouts with that technology LEF and its via rule names
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
BANK := RM_IHPSG13_1P_256x64_c2_bm_bist
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(PLATFORM)/lef/$(BANK).lef
# The banks' Liberty gives their read data a capacitance limit of 6.4e-14
# against a pF unit, which no cell meets, so repair would buffer every read
# bit. The flow reads run-time copies that hold 0.064 pF there, the top of the
# pins' own delay tables, as the SDC does for sign-off.
KIT_COPY := build/kit
BANK_LIB = $(KIT_COPY)/$(BANK)_$(1).lib
export SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call BANK_LIB,slow_1p08V_125C)
export FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call BANK_LIB,fast_1p32V_m55C)
export PLATFORM_RC := $(PLATFORM)/setRC.tcl
export EXTRACTION_RULES := $(PLATFORM)/rcx_patterns.rules
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(PLATFORM_RC)
ROUTE_VIEWS := $(KIT_VIEWS) $(FAST_LIBS) $(EXTRACTION_RULES)

# Cells left out: clock gates other than the instantiated ones, hold and
# fill cells, the two-drive reset flop and, in synthesis, the scan flops,
# which the floorplan swaps in
export DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
SYNTH_DONT_USE := $(DONT_USE) sg13g2_sdf* sg13g2_dlygate*

# Partition
SCORER := build/scorer
SCORER_TOP := candidate_scorer
SCORER_RTL := rtl/candidate_scorer_pkg.sv rtl/candidate_scorer.sv \
    rtl/window_port.sv rtl/window_aligner.sv rtl/reference_buffer.sv \
    rtl/current_block_store.sv rtl/candidate_store.sv rtl/scorer_schedule.sv \
    rtl/pass1_accumulator.sv rtl/pass2_cost.sv rtl/gain_divider.sv rtl/local_best.sv \
    rtl/march_bist.sv rtl/sram_256x64.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/bit_sync.sv
SCORER_SDC := constraints/candidate_scorer.sdc
export SCORER_SETTINGS := flow/candidate_scorer.tcl
LAYOUT_COMMON := flow/read_design.tcl flow/checks.tcl flow/parasitics.tcl $(SCORER_SETTINGS) \
    $(SCORER_SDC) tools/tools.mk
STAMP = $(PYTHON) scripts/stamp.py

layout_env = BUILD_DIR=$(SCORER) FLOW_SDC=$(SCORER_SDC)

all: scorer
scorer: report picture

$(KIT_COPY)/$(BANK)_%.lib: $(PLATFORM)/lib/$(BANK)_%.lib
	@mkdir -p $(KIT_COPY)
	grep -q 'max_capacitance  : "6.4e-14"' $<
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# Synthesis
$(SCORER)/synth.stamp: $(SLOW_LIBS) $(FAST_LIBS) FORCE
	@$(STAMP) $@ $(SCORER_RTL) $(SCORER_SDC) tools/synth.tcl tools/tools.mk \
	    --text "$(KIT_VIEWS) $(SYNTH_DONT_USE)"

$(SCORER)/synth.v: $(SCORER)/synth.stamp
	rm -rf $(SCORER)/stages
	SYNTH_TOP=$(SCORER_TOP) SYNTH_NETLIST=$@.part SYNTH_RTL="$(SCORER_RTL)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(SCORER_SDC) SYNTH_STAGES=$(SCORER)/stages \
	    $(SYNTHESIZE) > $(SCORER)/synth.log 2>&1 || { tail -20 $(SCORER)/synth.log; exit 1; }
	mv $@.part $@

synth: $(SCORER)/synth.v

# Floorplan: outline, banks, pins, rows, scan flops, grid
$(SCORER)/floorplan.stamp: $(SCORER)/synth.v FORCE
	@$(STAMP) $@ $(SCORER)/synth.v scripts/floorplan.py scripts/flow_settings.py \
	    flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_COMMON) --text "$(KIT_VIEWS)"

$(SCORER)/floorplan.odb: $(SCORER)/floorplan.stamp
	$(PYTHON) scripts/floorplan.py --settings $(SCORER_SETTINGS) --netlist $(SCORER)/synth.v \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --out $(SCORER)/floorplan_plan.tcl
	$(layout_env) $(LAYOUT) flow/floorplan.tcl > $(SCORER)/floorplan.log 2>&1 \
	    || { tail -20 $(SCORER)/floorplan.log; exit 1; }

floorplan: $(SCORER)/floorplan.odb

# Global placement and repair
$(SCORER)/place.stamp: $(SCORER)/floorplan.odb FORCE
	@$(STAMP) $@ $(SCORER)/floorplan.odb flow/place.tcl $(LAYOUT_COMMON) --text "$(KIT_VIEWS) $(DONT_USE)"

$(SCORER)/place.odb: $(SCORER)/place.stamp
	$(layout_env) $(LAYOUT) flow/place.tcl > $(SCORER)/place.log 2>&1 \
	    || { tail -20 $(SCORER)/place.log; exit 1; }

place: $(SCORER)/place.odb

# Scan stitching by location
$(SCORER)/scan.stamp: $(SCORER)/place.odb FORCE
	@$(STAMP) $@ $(SCORER)/place.odb flow/scan.tcl $(LAYOUT_COMMON) --text "$(KIT_VIEWS) $(DONT_USE)"

$(SCORER)/scan.odb: $(SCORER)/scan.stamp
	$(layout_env) $(LAYOUT) flow/scan.tcl > $(SCORER)/scan.log 2>&1 \
	    || { tail -20 $(SCORER)/scan.log; exit 1; }

scan: $(SCORER)/scan.odb

# Clock tree and repair at both corners
$(SCORER)/cts.stamp: $(SCORER)/scan.odb FORCE
	@$(STAMP) $@ $(SCORER)/scan.odb flow/cts.tcl flow/read_corners.tcl flow/summary.tcl flow/bank_hold.tcl \
	    $(LAYOUT_COMMON) \
	    --text "$(ROUTE_VIEWS) $(DONT_USE)"

$(SCORER)/cts.odb: $(SCORER)/cts.stamp
	$(layout_env) $(LAYOUT) flow/cts.tcl > $(SCORER)/cts.log 2>&1 \
	    || { tail -20 $(SCORER)/cts.log; exit 1; }

cts: $(SCORER)/cts.odb

# Port diodes, spare cells, decap, global route, repair and antennas
$(SCORER)/global_route.stamp: $(SCORER)/cts.odb FORCE
	@$(STAMP) $@ $(SCORER)/cts.odb flow/global_route.tcl flow/read_corners.tcl flow/summary.tcl \
	    flow/bank_hold.tcl $(LAYOUT_COMMON) --text "$(ROUTE_VIEWS) $(DONT_USE)"

$(SCORER)/global_route.odb: $(SCORER)/global_route.stamp
	$(layout_env) $(LAYOUT) flow/global_route.tcl > $(SCORER)/global_route.log 2>&1 \
	    || { tail -20 $(SCORER)/global_route.log; exit 1; }

global-route: $(SCORER)/global_route.odb

# Fillers, detailed route, routed timing; the final database, DEF, netlist and SPEF
$(SCORER)/route.stamp: $(SCORER)/global_route.odb FORCE
	@$(STAMP) $@ $(SCORER)/global_route.odb flow/route.tcl flow/power_recovery.tcl flow/read_corners.tcl flow/summary.tcl \
	    $(LAYOUT_COMMON) --text "$(ROUTE_VIEWS) $(DONT_USE)"

$(SCORER)/final.odb: $(SCORER)/route.stamp
	$(layout_env) $(LAYOUT) flow/route.tcl > $(SCORER)/route.log 2>&1 \
	    || { tail -20 $(SCORER)/route.log; exit 1; }
	cat $(SCORER)/reports/route.txt

route: $(SCORER)/final.odb
	$(PYTHON) scripts/check_floorplan.py --settings $(SCORER_SETTINGS) --def $(SCORER)/final.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# GDS with the kit's cell and bank layouts, then fill on every layer the partition owns
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(BANK).gds
KIT_DRC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

$(SCORER)/gds.stamp: $(SCORER)/final.odb FORCE
	@$(STAMP) $@ $(SCORER)/final.def scripts/merge_gds.py scripts/fill_gds.py \
	    --text "$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(KIT_GDS) $(KIT_DRC_RULES)"

$(SCORER)/final.gds: $(SCORER)/gds.stamp
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(SCORER)/final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --gds $(KIT_GDS) --map $(PLATFORM)/sg13g2.map --top $(SCORER_TOP) --out $(SCORER)/merged.gds \
	    2> $(SCORER)/merge_gds.log
	$(KLAYOUT_PYTHON) scripts/fill_gds.py --gds $(SCORER)/merged.gds --def $(SCORER)/final.def \
	    --shapes $(PLATFORM)/fill.json --rules $(KIT_DRC_RULES) --workers $(LAYOUT_THREADS) --out $(SCORER)/filled.gds \
	    | tee $(SCORER)/fill_gds.log
	mv $(SCORER)/filled.gds $@

$(SCORER)/final.png: $(SCORER)/gds.stamp flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(SCORER)/final.def IMAGE=$@ openroad -no_init -exit flow/picture.tcl \
	    > $(SCORER)/final_picture.log 2>&1 || { tail -20 $(SCORER)/final_picture.log; exit 1; }

scorer-final: $(SCORER)/final.gds $(SCORER)/final.png

# Hand-off views of the routed partition for the top: abstract, Liberty of
# each corner (each in a session of its own), netlist, parasitics and SDC
HANDOFF := $(SCORER)/handoff
view_libs_slow := $(SLOW_LIBS)
view_libs_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call BANK_LIB,typ_1p20V_25C)
view_libs_fast := $(FAST_LIBS)

# Corner parasitics as sign-off times them: the slow and fast corners take
# the extracted capacitance at 1.12 and 0.88 of nominal, the resistance as
# extracted
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88

$(SCORER)/final_%.spef: $(SCORER)/final.odb scripts/spef_corner.py
	$(PYTHON) scripts/spef_corner.py --spef $(SCORER)/final.spef --capacitance-scale $(SPEF_SCALE_$*) --out $@

.SECONDARY: $(foreach corner,slow typ fast,$(SCORER)/final_$(corner).spef)

$(HANDOFF)/handoff.stamp: $(SCORER)/final.odb FORCE
	@$(STAMP) $@ $(SCORER)/final.def $(SCORER)/final.spef flow/handoff.tcl scripts/spef_corner.py $(LAYOUT_COMMON) \
	    --text "$(view_libs_slow) $(view_libs_typ) $(view_libs_fast) $(SPEF_SCALE_slow) $(SPEF_SCALE_typ) $(SPEF_SCALE_fast)"

# The views' SDC is the layout's without its driving cells, with each SDC of
# the project that it sources written out in place of the source line
sdc_inline = awk '/^source constraints\//{while ((getline line < $$2) > 0) print line; close($$2); next} {print}' $(1)

$(HANDOFF)/$(SCORER_TOP)_views.sdc: $(SCORER_SDC)
	@mkdir -p $(HANDOFF)
	$(call sdc_inline,$<) | sed '/^set_driving_cell/d' > $@

$(HANDOFF)/$(SCORER_TOP)_%.lib: $(HANDOFF)/handoff.stamp $(HANDOFF)/$(SCORER_TOP)_views.sdc $(SCORER)/final_%.spef \
    $(call BANK_LIB,typ_1p20V_25C)
	$(layout_env) HANDOFF_DIR=$(HANDOFF) VIEW_CORNER=$* VIEWS_SDC=$(HANDOFF)/$(SCORER_TOP)_views.sdc \
	VIEW_SPEF=$(SCORER)/final_$*.spef \
	CORNER_LIBS="$(view_libs_$*)" $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$*.log; exit 1; }

$(HANDOFF)/$(SCORER_TOP).lef: $(HANDOFF)/$(SCORER_TOP)_slow.lib
	test -s $@

$(HANDOFF)/$(SCORER_TOP).v: $(HANDOFF)/handoff.stamp
	cp $(SCORER)/final.v $@

$(HANDOFF)/$(SCORER_TOP)_%.spef: $(HANDOFF)/handoff.stamp $(SCORER)/final_%.spef
	cp $(SCORER)/final_$*.spef $@

scorer-handoff: $(HANDOFF)/$(SCORER_TOP).lef $(HANDOFF)/$(SCORER_TOP)_typ.lib $(HANDOFF)/$(SCORER_TOP)_fast.lib \
    $(HANDOFF)/$(SCORER_TOP).v $(foreach corner,slow typ fast,$(HANDOFF)/$(SCORER_TOP)_$(corner).spef)

# Placed timing, netlist and DEF
$(SCORER)/report.stamp: $(SCORER)/scan.odb FORCE
	@$(STAMP) $@ $(SCORER)/scan.odb flow/report.tcl scripts/check_floorplan.py $(LAYOUT_COMMON) \
	    --text "$(KIT_VIEWS)"

$(SCORER)/placed.def: $(SCORER)/report.stamp
	$(layout_env) $(LAYOUT) flow/report.tcl > $(SCORER)/report.log 2>&1 \
	    || { tail -20 $(SCORER)/report.log; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --settings $(SCORER_SETTINGS) --def $@ \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
	cat $(SCORER)/reports/summary.txt

report: $(SCORER)/placed.def

# Picture of the placed partition
$(SCORER)/picture.stamp: $(SCORER)/placed.def FORCE
	@$(STAMP) $@ $(SCORER)/placed.def flow/picture.tcl --text "$(KIT_VIEWS)"

$(SCORER)/placed.png: $(SCORER)/picture.stamp
	QT_QPA_PLATFORM=offscreen DEF=$(SCORER)/placed.def IMAGE=$@ openroad -no_init -exit flow/picture.tcl \
	    > $(SCORER)/picture.log 2>&1 || { tail -20 $(SCORER)/picture.log; exit 1; }

picture: $(SCORER)/placed.png

# Early sign-off on the placed DEF
early: $(SCORER)/placed.def
	signoff run signoff/candidate_scorer.toml --early $<

# Equivalence of the placed netlist with the RTL in functional mode, with
# scan_en and test_mode held low and the scan outputs left out. The reset
# bypass mux is built of gates, so with test_mode free the checker reports
# a possible pulse on the resets.
$(SCORER)/equivalence.stamp: $(SCORER)/placed.def FORCE
	@$(STAMP) $@ $(SCORER)/placed_without_scan_out.v $(SCORER_RTL) tools/tools.mk --text "$(SLOW_LIBS)"

$(SCORER)/equivalence.pass: $(SCORER)/equivalence.stamp
	$(call equivalence_check,$(realpath $(SCORER))/equivalence,$(SCORER_TOP),$(SCORER_RTL),$(realpath $(SLOW_LIBS)),$(SCORER)/placed_without_scan_out.v,$(SCORER)/stages,scan_out,clk,scan_en test_mode)
	touch $@

equivalence: $(SCORER)/equivalence.pass

# Four-state simulation of one bench run: make sim TEST=workload SEED=1
TEST ?= workload
SEED ?= 1

sim:
	mkdir -p build/sim
	$(PYTHON) scripts/sim_files.py design.json > build/sim/files.f
	$(SIMULATE) $(call bench_run,build/sim/files.f,motion_estimator_tb,$(SEED)) +test=$(TEST) +period_ns=7.272 \
	    > build/sim/$(TEST).log 2>&1 || { tail -20 build/sim/$(TEST).log; exit 1; }
	tail -3 build/sim/$(TEST).log

# Continuous integration: through global placement and scan, then equivalence
ci-flow: $(SCORER)/placed.def $(SCORER)/equivalence.pass

# Continuous integration: the model's own test, the bench and coverage at both
# levels, mutants over the whole RTL, ECO 1's model test and bench, the
# partition through placement with its proof, the early sign-off of both
# levels' constraints, and the same for the 150 MHz grade (grade-ci), the
# four-column derivative (col4-ci) and the low-power part (lp-ci), then the
# QHD part's own checks (ci-qhd), and the antenna check of the final GDS on
# its two cases (antenna-gds-cases)
CI := build/ci

ci-model: eco-source
	$(PYTHON) model/test_motion_model.py
	$(PYTHON) $(ECO_TREE)/model/test_motion_model.py

# Release 1.1's bench on its RTL, then ECO 1's on the patched copy
ci-function: eco-source
	signoff run signoff/motion_estimator.toml --only lock,design,bench,coverage,mutants --out $(CI)/motion_estimator
	signoff run signoff/candidate_scorer.toml --only lock,design,bench,coverage --out $(CI)/candidate_scorer
	signoff run signoff/motion_estimator_eco1.toml --only lock,design,bench --out $(CI)/motion_estimator_eco1
	signoff run signoff/candidate_scorer_eco1.toml --only lock,design,bench --out $(CI)/candidate_scorer_eco1

# The top's synthesis hashes the partition's views without making them, so
# they come first
ci-early: scorer-views $(SCORER)/placed.def build/top/synth.v
	signoff run signoff/candidate_scorer.toml --early $(SCORER)/placed.def --out $(CI)/candidate_scorer.early
	signoff run signoff/motion_estimator.toml --early build/top/synth.v --out $(CI)/motion_estimator.early

# The QHD part's partition is release 2.0's: grade-ci has run its bench,
# placement, proof and early sign-off on the same files, and built the views
# that the part's top synthesis reads, so they are not run again here.
QHD_CI_CHECKS := qhd-model-copies qhd-cases-check qhd-bench-release20

ci-qhd: qhd-source
	signoff run signoff/motion_estimator_qhd.toml --only lock,design,bench --out $(CI)/motion_estimator_qhd
	$(MAKE) $(QHD_CI_CHECKS)
	$(MAKE) grade-scorer-views qhd-top-synth
	signoff run signoff/motion_estimator_qhd.toml --early $(QHD_TOP)/synth.v --out $(CI)/motion_estimator_qhd.early

# Two lanes after the sources and the bank's Liberty copies: release 1.1's and
# 1.2's function checks with the mutants beside the products' flows. Each lane
# runs its targets one at a time, in their folders alone, and the grade's
# partition views come before the part's top synthesis in the second.
ci:
	$(MAKE) $(PRODUCT_SOURCES)
	$(MAKE) -j2 ci-lane-release12 ci-lane-products

ci-lane-release12:
	$(MAKE) -j1 ci-model ci-function ci-flow ci-early ci-resets antenna-gds-cases

ci-lane-products:
	$(MAKE) -j1 grade-ci col4-ci lp-ci ci-qhd

# Every product's top against ring and core resets: the reset crossing bench,
# and the reset-domain crossing listing with its failing case
ci-resets:
	$(MAKE) reset-bench
	$(MAKE) reset-crossings-case reset-crossings

clean-scorer:
	rm -rf $(SCORER)

FORCE:
include flow/top.mk
include flow/verify.mk
include flow/signoff.mk
include flow/reports.mk
include flow/faults.mk
include flow/eco.mk
include flow/eco_bench.mk
include flow/grade.mk
include flow/col4.mk
include flow/col4_cases.mk
include flow/lp.mk
include flow/lp_identity.mk
include flow/lp_bench.mk
include flow/qhd.mk
include flow/qhd_bench.mk
include flow/reset_bench.mk
include flow/reset_crossings.mk
include flow/antenna.mk
