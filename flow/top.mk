# Top level of the motion estimator, included by the Makefile

.PHONY: scorer-views top top-antenna top-synth top-floorplan top-place top-scan top-report top-picture top-early \
    top-modes top-congestion top-cts top-route top-route-congestion top-eco top-final top-quick top-handoff

TOP := build/top
TOP_DESIGN := motion_estimator
# The partition's hand-off views, from its routed database
VIEWS := $(HANDOFF)

scorer-views: scorer-handoff

# Thread count of the top's layout sessions, pinned
TOP_THREADS := 8
TOP_LAYOUT = $(subst -threads $(LAYOUT_THREADS),-threads $(TOP_THREADS),$(LAYOUT))

# Views by corner
# The field-row SRAM is not among the platform's macros, so it comes from the kit
FIELD := RM_IHPSG13_1P_256x32_c2_bm_bist
FIELD_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
cell_corner_slow := slow_1p08V_125C
cell_corner_fast := fast_1p32V_m40C
sram_corner_slow := slow_1p08V_125C
sram_corner_fast := fast_1p32V_m55C
corner_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(cell_corner_$(1)).lib \
    $(PLATFORM)/lib/$(BANK)_$(sram_corner_$(1)).lib

# Top synthesis
# The partitions are black boxes, linked by the slow view and the abstract
TOP_RTL := rtl/candidate_scorer_pkg.sv rtl/motion_estimator.sv rtl/block_sequencer.sv \
    rtl/broadcast_stage.sv rtl/candidate_generator.sv rtl/core_registers.sv \
    rtl/current_block_buffer.sv rtl/field_rows.sv rtl/response_buffer.sv rtl/ring_slave.sv \
    rtl/top_bist.sv rtl/march_bist.sv rtl/vector_output.sv rtl/window_loader.sv \
    rtl/winner_select.sv rtl/sram_256x64.sv rtl/sram_256x32.sv rtl/clock_gate.sv \
    rtl/reset_sync.sv rtl/bit_sync.sv
TOP_SDC := constraints/motion_estimator.sdc
# Each sign-off mode's constraints are STEM_MODE.sdc
TOP_SDC_STEM := constraints/motion_estimator
TOP_SLOW_LIBS := $(call corner_libs,slow) $(FIELD_VIEWS)/lib/$(FIELD)_$(sram_corner_slow).lib \
    $(VIEWS)/candidate_scorer_slow.lib
TOP_MACRO_LEFS := $(MACRO_LEFS) $(FIELD_VIEWS)/lef/$(FIELD).lef $(VIEWS)/candidate_scorer.lef

# The views are hashed, not made here: make scorer-handoff builds them
$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(VIEWS)/candidate_scorer_slow.lib $(VIEWS)/candidate_scorer.lef \
	    tools/synth.tcl tools/tools.mk --text "$(TOP_SLOW_LIBS) $(SYNTH_DONT_USE)"

$(TOP)/synth.v: $(TOP)/synth.stamp
	rm -rf $(TOP)/stages
	SYNTH_TOP=$(TOP_DESIGN) SYNTH_NETLIST=$@.part SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(TOP_SDC) SYNTH_STAGES=$(TOP)/stages \
	    $(SYNTHESIZE) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }
	mv $@.part $@

top-synth: $(TOP)/synth.v

# Top floorplan: outline, partitions, SRAMs, pins, rows, scan flops, grid
TOP_SETTINGS := flow/top_settings.tcl
TOP_LAYOUT_COMMON := flow/top_read_design.tcl flow/checks.tcl flow/parasitics.tcl flow/top_budgets.tcl $(TOP_SETTINGS) \
    $(TOP_SDC) tools/tools.mk tools/layout_hooks.tcl
TOP_FAST_LIBS := $(call corner_libs,fast) $(FIELD_VIEWS)/lib/$(FIELD)_$(sram_corner_fast).lib \
    $(VIEWS)/candidate_scorer_fast.lib
top_env = BUILD_DIR=$(TOP) FLOW_SDC=$(TOP_SDC) TOP_SETTINGS=$(TOP_SETTINGS) TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
    TOP_FAST_LIBS="$(TOP_FAST_LIBS)" TOP_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
    SCORER_SLOW_LIB=$(VIEWS)/candidate_scorer_slow.lib SCORER_FAST_LIB=$(VIEWS)/candidate_scorer_fast.lib \
    EXTRACTION_RULES=$(PLATFORM)/rcx_patterns.rules PYTHON=$(PYTHON) SPEF_SCALE_SLOW=$(SPEF_SCALE_slow) \
    SPEF_SCALE_FAST=$(SPEF_SCALE_fast) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF)

$(TOP)/floorplan.stamp: $(TOP)/synth.v FORCE
	@$(STAMP) $@ $(TOP)/synth.v $(VIEWS)/candidate_scorer.lef scripts/top_floorplan.py \
	    scripts/flow_settings.py flow/top_floorplan.tcl flow/top_pdn.tcl $(TOP_LAYOUT_COMMON)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(PYTHON) scripts/top_floorplan.py --settings $(TOP_SETTINGS) --netlist $(TOP)/synth.v \
	    --lef $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS) --out $(TOP)/floorplan_plan.tcl
	$(top_env) $(TOP_LAYOUT) flow/top_floorplan.tcl > $(TOP)/floorplan.log 2>&1 \
	    || { tail -20 $(TOP)/floorplan.log; exit 1; }

top-floorplan: $(TOP)/floorplan.odb

# Top global placement and repair
$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/floorplan.odb flow/top_place.tcl $(TOP_LAYOUT_COMMON) --text "$(DONT_USE)"

$(TOP)/place.odb: $(TOP)/place.stamp
	$(top_env) $(TOP_LAYOUT) flow/top_place.tcl > $(TOP)/place.log 2>&1 \
	    || { tail -20 $(TOP)/place.log; exit 1; }

top-place: $(TOP)/place.odb

# Top scan stitching by location
$(TOP)/scan.stamp: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $(TOP)/place.odb flow/top_scan.tcl flow/top_scan_paths.tcl $(TOP_LAYOUT_COMMON) --text "$(DONT_USE)"

$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(top_env) $(TOP_LAYOUT) flow/top_scan.tcl > $(TOP)/scan.log 2>&1 \
	    || { tail -20 $(TOP)/scan.log; exit 1; }

top-scan: $(TOP)/scan.odb

# Placed timing, netlist and DEF of the top
$(TOP)/report.stamp: $(TOP)/scan.odb FORCE
	@$(STAMP) $@ $(TOP)/scan.odb flow/top_report.tcl flow/top_scan_paths.tcl $(TOP_LAYOUT_COMMON)

$(TOP)/placed.def: $(TOP)/report.stamp scripts/top_check_floorplan.py
	$(top_env) $(TOP_LAYOUT) flow/top_report.tcl > $(TOP)/report.log 2>&1 \
	    || { tail -20 $(TOP)/report.log; exit 1; }
	$(PYTHON) scripts/top_check_floorplan.py --settings $(TOP_SETTINGS) --def $@ \
	    --lef $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS)
	cat $(TOP)/reports/summary.txt

top-report: $(TOP)/placed.def

# Picture of the placed top
$(TOP)/placed.png: $(TOP)/placed.def flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(TOP_MACRO_LEFS)" DEF=$< IMAGE=$@ openroad -no_init -exit \
	    flow/top_picture.tcl > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }

top-picture: $(TOP)/placed.png

top: scorer-views top-report top-picture

# Early sign-off of the top on its placed DEF
top-early: $(TOP)/placed.def
	signoff run signoff/motion_estimator.toml --early $< --out build/top_early

# Timing of the placed top in the sign-off modes
$(TOP)/reports/summary_%.txt: $(TOP)/placed.def flow/top_mode_timing.tcl $(TOP_SDC_STEM)_%.sdc
	$(top_env) TIMING_MODE=$* TIMING_SDC=$(TOP_SDC_STEM)_$*.sdc $(TOP_LAYOUT) flow/top_mode_timing.tcl > $(TOP)/timing_$*.log 2>&1 \
	    || { tail -20 $(TOP)/timing_$*.log; exit 1; }
	cat $@

top-modes: $(TOP)/reports/summary_func.txt $(TOP)/reports/summary_scan_shift.txt

# Global-route congestion of the placed top, which must leave the arms without overflow
$(TOP)/reports/congestion.rpt: $(TOP)/placed.def flow/top_congestion.tcl
	$(top_env) $(TOP_LAYOUT) flow/top_congestion.tcl > $(TOP)/congestion.log 2>&1 \
	    || { tail -20 $(TOP)/congestion.log; exit 1; }

top-congestion: $(TOP)/reports/congestion.rpt scripts/top_congestion.py
	$(PYTHON) scripts/top_congestion.py --settings $(TOP_SETTINGS) --def $(TOP)/placed.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS) --report $<

# Clock trees with the partitions' and fetch port's branches, repair at both corners
TOP_CORNER_COMMON := flow/top_read_corners.tcl flow/top_scan_paths.tcl $(TOP_LAYOUT_COMMON) $(VIEWS)/candidate_scorer_fast.lib

$(TOP)/cts.stamp: $(TOP)/scan.odb FORCE
	@$(STAMP) $@ $(TOP)/scan.odb flow/top_cts.tcl $(TOP_CORNER_COMMON) --text "$(TOP_FAST_LIBS) $(DONT_USE)"

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(top_env) $(TOP_LAYOUT) flow/top_cts.tcl > $(TOP)/cts.log 2>&1 \
	    || { tail -20 $(TOP)/cts.log; exit 1; }
	cat $(TOP)/reports/clock_tree.txt

top-cts: $(TOP)/cts.odb

# Antennas, spares, TopMetal2 keep-outs, global route, decap in the rows, detailed route
$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $(TOP)/cts.odb flow/top_route.tcl $(TOP_CORNER_COMMON) --text "$(TOP_FAST_LIBS) $(DONT_USE)"

$(TOP)/route.odb: $(TOP)/route.stamp
	$(top_env) $(TOP_LAYOUT) flow/top_route.tcl > $(TOP)/route.log 2>&1 \
	    || { tail -20 $(TOP)/route.log; exit 1; }
	cat $(TOP)/reports/route.txt

top-route: $(TOP)/route.odb

# The arms' overflow at the route stage's own global route, after the clock
# tree, the partitions' diodes and repair
top-route-congestion: $(TOP)/route.odb $(TOP)/placed.def scripts/top_congestion.py
	$(PYTHON) scripts/top_congestion.py --settings $(TOP_SETTINGS) --def $(TOP)/placed.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS) --report $(TOP)/reports/route_congestion.rpt

# ECO on the routed database: load limits and the last timing misses
$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $(TOP)/route.odb flow/top_eco.tcl flow/top_extract.tcl flow/extract_def.tcl scripts/spef_corner.py $(TOP_CORNER_COMMON) \
	    --text "$(TOP_FAST_LIBS) $(DONT_USE) $(SPEF_SCALE_slow) $(SPEF_SCALE_fast)"

$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(top_env) $(TOP_LAYOUT) flow/top_eco.tcl > $(TOP)/eco.log 2>&1 \
	    || { tail -20 $(TOP)/eco.log; exit 1; }
	cat $(TOP)/reports/eco.txt

top-eco: $(TOP)/eco.odb

# A second ECO round on the first one's database, for a layout whose make
# sets TOP_ECO_ROUNDS = 2: the misses that the first round's routing leaves
TOP_ECO_ROUNDS ?= 1
TOP_ECO_LAST = $(TOP)/$(if $(filter 2,$(TOP_ECO_ROUNDS)),eco2,eco).odb

$(TOP)/eco2.stamp: $(TOP)/eco.odb FORCE
	@$(STAMP) $@ $(TOP)/eco.odb flow/top_eco.tcl flow/top_extract.tcl flow/extract_def.tcl scripts/spef_corner.py $(TOP_CORNER_COMMON) \
	    --text "$(TOP_FAST_LIBS) $(DONT_USE) $(SPEF_SCALE_slow) $(SPEF_SCALE_fast)"

$(TOP)/eco2.odb: $(TOP)/eco2.stamp
	ECO_INPUT=$(TOP)/eco.odb ECO_NAME=eco2 $(top_env) $(TOP_LAYOUT) flow/top_eco.tcl > $(TOP)/eco2.log 2>&1 \
	    || { tail -20 $(TOP)/eco2.log; exit 1; }
	cat $(TOP)/reports/eco2.txt

# Antennas on the last round's routes, for a layout whose settings give
# antenna_route_margin; release 1.1's top, which gives none, passes its last
# round's database on unchanged
$(TOP)/antenna.stamp: $(TOP_ECO_LAST) FORCE
	@$(STAMP) $@ $(TOP_ECO_LAST) flow/top_antenna.tcl flow/antenna_repair.tcl $(TOP_CORNER_COMMON)

$(TOP)/antenna.odb: $(TOP)/antenna.stamp
	if grep -q '^set antenna_route_margin ' $(TOP_SETTINGS); then \
	    ANTENNA_INPUT=$(TOP_ECO_LAST) $(top_env) $(TOP_LAYOUT) flow/top_antenna.tcl > $(TOP)/antenna.log 2>&1 \
	        || { tail -20 $(TOP)/antenna.log; exit 1; }; \
	    cat $(TOP)/reports/antenna.txt; \
	else cp $(TOP_ECO_LAST) $@; fi

top-antenna: $(TOP)/antenna.odb

# Final database, DEF, netlist and routed timing
$(TOP)/final.stamp: $(TOP)/antenna.odb FORCE
	@$(STAMP) $@ $(TOP)/antenna.odb flow/top_final.tcl flow/top_extract.tcl flow/extract_def.tcl scripts/spef_corner.py $(TOP_CORNER_COMMON) \
	    --text "$(TOP_FAST_LIBS) $(SPEF_SCALE_slow) $(SPEF_SCALE_fast)"

$(TOP)/final.def: $(TOP)/final.stamp
	FINAL_INPUT=$(TOP)/antenna.odb $(top_env) $(TOP_LAYOUT) flow/top_final.tcl > $(TOP)/final.log 2>&1 \
	    || { tail -20 $(TOP)/final.log; exit 1; }
	cat $(TOP)/reports/final.txt

# Hand-off views of the routed top: abstract, Liberty of each corner (each in
# a session of its own), netlist, parasitics and SDC
TOP_HANDOFF := $(TOP)/handoff
top_view_libs_slow := $(TOP_SLOW_LIBS)
top_view_libs_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call BANK_LIB,typ_1p20V_25C) \
    $(FIELD_VIEWS)/lib/$(FIELD)_typ_1p20V_25C.lib $(VIEWS)/candidate_scorer_typ.lib
top_view_libs_fast := $(TOP_FAST_LIBS)

$(TOP)/final_%.spef: $(TOP)/final.def scripts/spef_corner.py
	$(PYTHON) scripts/spef_corner.py --spef $(TOP)/final.spef --capacitance-scale $(SPEF_SCALE_$*) --out $@

.SECONDARY: $(foreach corner,slow typ fast,$(TOP)/final_$(corner).spef)

$(TOP_HANDOFF)/handoff.stamp: $(TOP)/final.def FORCE
	@mkdir -p $(TOP_HANDOFF)
	@$(STAMP) $@ $(TOP)/final.def $(TOP)/final.spef flow/top_handoff.tcl scripts/spef_corner.py \
	    --text "$(top_view_libs_slow) $(top_view_libs_typ) $(top_view_libs_fast) $(SPEF_SCALE_slow) $(SPEF_SCALE_typ) $(SPEF_SCALE_fast)"

$(TOP_HANDOFF)/$(TOP_DESIGN)_views.sdc: $(TOP_SDC) $(TOP_SDC_STEM)_func.sdc
	@mkdir -p $(TOP_HANDOFF)
	{ $(call sdc_inline,$(TOP_SDC)) | sed '/^set_driving_cell/d'; grep -v '^source' $(TOP_SDC_STEM)_func.sdc; } > $@

$(TOP_HANDOFF)/$(TOP_DESIGN)_%.lib: $(TOP_HANDOFF)/handoff.stamp $(TOP_HANDOFF)/$(TOP_DESIGN)_views.sdc \
    $(TOP)/final_%.spef $(call BANK_LIB,typ_1p20V_25C)
	$(top_env) HANDOFF_DIR=$(TOP_HANDOFF) VIEW_CORNER=$* VIEWS_SDC=$(TOP_HANDOFF)/$(TOP_DESIGN)_views.sdc \
	VIEW_SPEF=$(TOP)/final_$*.spef \
	CORNER_LIBS="$(top_view_libs_$*)" $(TOP_LAYOUT) flow/top_handoff.tcl > $(TOP_HANDOFF)/$*.log 2>&1 \
	    || { tail -20 $(TOP_HANDOFF)/$*.log; exit 1; }

$(TOP_HANDOFF)/$(TOP_DESIGN).lef: $(TOP_HANDOFF)/$(TOP_DESIGN)_slow.lib
	test -s $@

$(TOP_HANDOFF)/$(TOP_DESIGN).v: $(TOP_HANDOFF)/handoff.stamp
	cp $(TOP)/final.v $@

$(TOP_HANDOFF)/$(TOP_DESIGN)_%.spef: $(TOP_HANDOFF)/handoff.stamp $(TOP)/final_%.spef
	cp $(TOP)/final_$*.spef $@

top-handoff: $(TOP_HANDOFF)/$(TOP_DESIGN).lef $(TOP_HANDOFF)/$(TOP_DESIGN)_typ.lib \
    $(TOP_HANDOFF)/$(TOP_DESIGN)_fast.lib $(TOP_HANDOFF)/$(TOP_DESIGN).v \
    $(foreach corner,slow typ fast,$(TOP_HANDOFF)/$(TOP_DESIGN)_$(corner).spef)

# GDS with the kit's cells, the SRAMs and the partition's own filled GDS, then
# the top's fill
SCORER_GDS := $(SCORER)/final.gds
TOP_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(BANK).gds \
    $(FIELD_VIEWS)/gds/$(FIELD).gds $(SCORER_GDS)

$(TOP)/gds.stamp: $(TOP)/final.def FORCE
	@$(STAMP) $@ $(TOP)/final.def $(SCORER_GDS) scripts/merge_gds.py scripts/top_fill.py \
	    --text "$(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS) $(TOP_GDS) $(KIT_DRC_RULES)"

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(TOP)/final.def --lef $(TECH_LEF) $(CELL_LEF) $(abspath $(TOP_MACRO_LEFS)) \
	    --gds $(abspath $(TOP_GDS)) --map $(PLATFORM)/sg13g2.map --top $(TOP_DESIGN) --out $(TOP)/merged.gds \
	    2> $(TOP)/merge_gds.log
	$(KLAYOUT_PYTHON) scripts/top_fill.py --gds $(TOP)/merged.gds --rules $(PLATFORM)/fill.json \
	    --kit-rules $(KIT_DRC_RULES) --workers $(TOP_THREADS) --out $(TOP)/filled.gds \
	    > $(TOP)/fill_gds.log || { cat $(TOP)/fill_gds.log; exit 1; }
	cat $(TOP)/fill_gds.log
	mv $(TOP)/filled.gds $@

# Picture of the routed top
$(TOP)/final.png: $(TOP)/final.def flow/top_final_picture.tcl
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(TOP_MACRO_LEFS)" DEF=$< IMAGE=$@ openroad -no_init -exit \
	    flow/top_final_picture.tcl > $(TOP)/final_picture.log 2>&1 || { tail -20 $(TOP)/final_picture.log; exit 1; }

top-final: $(TOP)/final.gds $(TOP)/final.png

# Quick sign-off between layouts
top-quick: $(TOP)/final.def
	signoff run signoff/motion_estimator.toml --only slack,electrical,clocks --out build/signoff_top_quick

# The top's slack at the partition pins in the functional mode, with the
# partitions' timing views of INTERFACE_VIEWS
INTERFACE_VIEWS ?= $(VIEWS)
interface-slack: $(TOP)/final_slow.spef $(TOP)/final_fast.spef
	$(top_env) TOP_SLOW_LIBS="$(subst $(VIEWS)/,$(INTERFACE_VIEWS)/,$(TOP_SLOW_LIBS))" \
	TOP_FAST_LIBS="$(subst $(VIEWS)/,$(INTERFACE_VIEWS)/,$(TOP_FAST_LIBS))" INTERFACE_OUT=$(TOP)/interface_slack.tsv INTERFACE_SDC=$(TOP_SDC_STEM)_func.sdc \
	$(TOP_LAYOUT) flow/interface_slack.tcl > $(TOP)/interface_slack.log 2>&1 || { tail -20 $(TOP)/interface_slack.log; exit 1; }
	printf 'partition\tsetup_in\tsetup_out\thold_in\thold_out\n'; cat $(TOP)/interface_slack.tsv
