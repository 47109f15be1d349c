# ECO 1 on release 1.1's layouts, included by the Makefile

ECO := build/eco1
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model doc tests

# Release 1.1's sources with every patch of eco/ applied, in order of name
$(ECO_SOURCE)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(shell git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/source.stamp
	rm -rf $(ECO_SOURCE)/tree
	mkdir -p $(ECO_SOURCE)/tree
	cp -r $(ECO_TREES) $(ECO_SOURCE)/tree/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE)/tree -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

eco-source: $(ECO_SOURCE)/applied

# Release 1.1's layouts, rebuilt from the unchanged sources, must match its
# signed-off GDS and netlists byte for byte before the ECO starts from them.
# The netlists' values are those of R5's hand-off manifest, whose netlists
# are copies of these final.v files.
RELEASE_SCORER_GDS_SHA256 := 7fdc09596535c4a712a7ba7376944161bd6c8c76d5aa8089343bc6b4db634c3a
RELEASE_TOP_GDS_SHA256 := 145c5a974695246ecebcddda754b7cd69955e05aebf28c9f8961a1aa0865f9fe
RELEASE_SCORER_NETLIST_SHA256 := 1c4fa8433efc1eac812ade21b08b9fc78b7abda2f48f301a77b60833c0c60a10
RELEASE_TOP_NETLIST_SHA256 := f6431336aee103eec8dbd44721de15be994438355d06382df413ba05490b1a15
RELEASE11_HASHES = $(RELEASE_SCORER_GDS_SHA256) $(SCORER)/final.gds $(RELEASE_SCORER_NETLIST_SHA256) $(SCORER)/final.v \
    $(RELEASE_TOP_GDS_SHA256) $(TOP)/final.gds $(RELEASE_TOP_NETLIST_SHA256) $(TOP)/final.v

$(ECO)/base.pass: $(SCORER)/final.gds $(TOP)/final.gds
	@mkdir -p $(ECO)
	$(call sha256_check,$(RELEASE11_HASHES))
	touch $@

eco-base: $(ECO)/base.pass

# The same comparison on the layouts in build/, whenever it is asked for
.PHONY: release11-hashes release12-hashes
release11-hashes:
	$(call sha256_check,$(RELEASE11_HASHES))

# Partition: the patch on spare cells, the changed nets routed on Metal2 to
# Metal4, then the GDS and fill as release 1.1 made them
ECO_SCORER := $(ECO)/scorer
ECO_LAYERS := Metal2-Metal4
ECO_SCORER_PINS := u_divider.flat$$_DFFE_PP_/D

$(ECO_SCORER)/layout.stamp: $(ECO)/base.pass FORCE
	@$(STAMP) $@ $(SCORER)/final.def eco/candidate_scorer_gates.tcl flow/eco_layout.tcl flow/read_corners.tcl \
	    $(LAYOUT_COMMON) tools/layout_hooks.tcl --text "$(ROUTE_VIEWS) $(ECO_LAYERS)"

$(ECO_SCORER)/final.def: $(ECO_SCORER)/layout.stamp
	BUILD_DIR=$(ECO_SCORER) FLOW_SDC=$(SCORER_SDC) ECO_READ=flow/read_corners.tcl ECO_BASE=$(SCORER)/final.odb \
	ECO_GATES=eco/candidate_scorer_gates.tcl ECO_LAYERS=$(ECO_LAYERS) \
	    $(LAYOUT) flow/eco_layout.tcl > $(ECO_SCORER)/layout.log 2>&1 || { tail -20 $(ECO_SCORER)/layout.log; exit 1; }
	cat $(ECO_SCORER)/reports/patch.tsv

$(ECO_SCORER)/final_%.spef: $(ECO_SCORER)/final.def scripts/spef_corner.py
	$(PYTHON) scripts/spef_corner.py --spef $(ECO_SCORER)/final.spef --capacitance-scale $(SPEF_SCALE_$*) --out $@

$(ECO_SCORER)/timing.tsv: $(ECO_SCORER)/final_slow.spef $(ECO_SCORER)/final_fast.spef $(SCORER)/final_slow.spef \
    $(SCORER)/final_fast.spef flow/eco_timing.tcl
	BUILD_DIR=$(ECO_SCORER) FLOW_SDC=$(SCORER_SDC) ECO_READ=flow/read_corners.tcl TIMING_DB=$(SCORER)/final.odb \
	TIMING_SPEF=$(SCORER)/final_CORNER.spef TIMING_PINS='$(ECO_SCORER_PINS)' TIMING_OUT=$(ECO_SCORER)/timing_base.tsv \
	TIMING_SIDE=base TIMING_PATCH=$(ECO_SCORER)/reports/patch.tsv \
	    $(LAYOUT) flow/eco_timing.tcl > $(ECO_SCORER)/timing_base.log 2>&1 || { tail -20 $(ECO_SCORER)/timing_base.log; exit 1; }
	BUILD_DIR=$(ECO_SCORER) FLOW_SDC=$(SCORER_SDC) ECO_READ=flow/read_corners.tcl TIMING_DB=$(ECO_SCORER)/final.odb \
	TIMING_SPEF=$(ECO_SCORER)/final_CORNER.spef TIMING_PINS='$(ECO_SCORER_PINS)' TIMING_OUT=$@.part \
	TIMING_SIDE=eco TIMING_PATCH=$(ECO_SCORER)/reports/patch.tsv \
	    $(LAYOUT) flow/eco_timing.tcl > $(ECO_SCORER)/timing.log 2>&1 || { tail -20 $(ECO_SCORER)/timing.log; exit 1; }
	{ echo '# release 1.1'; cat $(ECO_SCORER)/timing_base.tsv; echo '# ECO 1'; cat $@.part; } > $@
	rm $@.part
	cat $@

# Netlists of the patched RTL, which sign-off's equivalence proves the changed
# layouts against
ECO_TREE := $(ECO_SOURCE)/tree
ECO_SCORER_RTL := $(addprefix $(ECO_TREE)/,$(SCORER_RTL))

$(ECO_SCORER)/synth.stamp: $(ECO_SOURCE)/applied FORCE
	@$(STAMP) $@ $(ECO_SCORER_RTL) $(SCORER_SDC) tools/synth.tcl tools/tools.mk --text "$(KIT_VIEWS) $(SYNTH_DONT_USE)"

$(ECO_SCORER)/synth.v: $(ECO_SCORER)/synth.stamp
	rm -rf $(ECO_SCORER)/stages
	SYNTH_TOP=$(SCORER_TOP) SYNTH_NETLIST=$@.part SYNTH_RTL="$(ECO_SCORER_RTL)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(SCORER_SDC) SYNTH_STAGES=$(ECO_SCORER)/stages \
	    $(SYNTHESIZE) > $(ECO_SCORER)/synth.log 2>&1 || { tail -20 $(ECO_SCORER)/synth.log; exit 1; }
	mv $@.part $@

$(ECO_SCORER)/final.gds: $(ECO_SCORER)/final.def scripts/merge_gds.py scripts/fill_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_SCORER)/final.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --gds $(KIT_GDS) --map $(PLATFORM)/sg13g2.map --top $(SCORER_TOP) --out $(ECO_SCORER)/merged.gds \
	    2> $(ECO_SCORER)/merge_gds.log
	$(KLAYOUT_PYTHON) scripts/fill_gds.py --gds $(ECO_SCORER)/merged.gds --def $(ECO_SCORER)/final.def \
	    --shapes $(PLATFORM)/fill.json --rules $(KIT_DRC_RULES) --workers $(LAYOUT_THREADS) --out $(ECO_SCORER)/filled.gds \
	    | tee $(ECO_SCORER)/fill_gds.log
	mv $(ECO_SCORER)/filled.gds $@

# Equivalence of the changed layout's netlist with the patched RTL, as for
# release 1.1's placed netlist
$(ECO_SCORER)/equivalence.pass: $(ECO_SCORER)/final.def $(ECO_SCORER)/synth.v
	$(call equivalence_check,$(realpath $(ECO_SCORER))/equivalence,$(SCORER_TOP),$(ECO_SCORER_RTL),$(realpath $(SLOW_LIBS)),$(ECO_SCORER)/without_scan_out.v,$(ECO_SCORER)/stages,scan_out,clk,scan_en test_mode)
	touch $@

# Masks that differ from release 1.1's GDS; only Metal1 to Metal4 and Via1
# to Via3 may
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_MASKS := Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

$(ECO)/%/masks.txt: $(ECO)/%/final.gds scripts/gds_layer_diff.py
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --before build/$*/final.gds --after $< --layers $(KIT_LAYERS) \
	    --allowed $(ECO_MASKS) --threads $(LAYOUT_THREADS) > $@.part
	mv $@.part $@
	cat $@

eco-scorer: $(ECO_SCORER)/final.gds $(ECO_SCORER)/synth.v $(ECO_SCORER)/equivalence.pass $(ECO_SCORER)/timing.tsv \
    $(ECO_SCORER)/masks.txt

# Top: release 1.2's top is laid out afresh by the top's flow, from synthesis of
# the patched RTL to filled GDS, on release 1.1's outline and pins with its own
# constraints and settings,
# with the changed partition's views and GDS. ECO 1's patch of release 1.1's
# routed top (eco/motion_estimator_gates.tcl) is no longer part of the build.
ECO_TOP := $(ECO)/top
ECO_TOP_RTL := $(addprefix $(ECO_TREE)/,$(TOP_RTL))
ECO_TOP_SETTINGS := flow/top_settings_eco1.tcl
eco_top_vars = TOP=$(ECO_TOP) TOP_RTL="$(ECO_TOP_RTL)" SCORER=$(ECO_SCORER) TOP_SETTINGS=$(ECO_TOP_SETTINGS) \
    TOP_SDC=constraints/motion_estimator_eco1.sdc

eco-top: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory $(eco_top_vars) top-final

# Each corner's copy of the top's own extraction, which the hand-off's SDCs read
$(ECO_TOP)/final_%.spef: $(ECO_TOP)/final.def scripts/spef_corner.py
	$(PYTHON) scripts/spef_corner.py --spef $(ECO_TOP)/final.spef --capacitance-scale $(SPEF_SCALE_$*) --out $@

# Release 1.2's partition, made by the ECO stages, must match the files that
# R6 signed off byte for byte, so that a change to an input that only the ECO
# reads cannot alter its masks or its netlist unseen. The netlist's value is
# that of R6's hand-off manifest, whose netlist is a copy of the ECO's final.v.
# The top's values are those of run R19.
RELEASE12_SCORER_GDS_SHA256 := 67f653cd0bb9173399dd15d9e93e11faea763a8341b41aefa8f9991d114d844d
RELEASE12_SCORER_NETLIST_SHA256 := 00b139c7934fd8f6f8d47b214639e3e7d503402ff0508ba29159c6469ac8eb44
RELEASE12_TOP_GDS_SHA256 := 626af9f76431d86339c9d61ee5953c6724e64d7c83627f53216a6925b537ac3d
RELEASE12_TOP_NETLIST_SHA256 := bbad4b67cf3e08d8e6b1deed20f6255f2e815f984b01a9811e12e6ebe73b60fa
RELEASE12_SCORER_HASHES = $(RELEASE12_SCORER_GDS_SHA256) $(ECO_SCORER)/final.gds \
    $(RELEASE12_SCORER_NETLIST_SHA256) $(ECO_SCORER)/final.v
RELEASE12_HASHES = $(RELEASE12_SCORER_HASHES) \
    $(RELEASE12_TOP_GDS_SHA256) $(ECO_TOP)/final.gds $(RELEASE12_TOP_NETLIST_SHA256) $(ECO_TOP)/final.v

$(ECO)/release12.pass: $(ECO_SCORER)/final.gds
	$(call sha256_check,$(RELEASE12_SCORER_HASHES))
	touch $@

eco-release12: $(ECO)/release12.pass

release12-hashes:
	$(call sha256_check,$(RELEASE12_HASHES))

# Partition views for the changed top, from the parasitics that the
# partition's own sign-off judged, so that their clock arrivals are sign-off's.
# The typical corner takes the nominal capacitance of the same extraction.
# The layouts whose views these are; the 150 MHz grade's make gives its own
VIEW_SCORER := $(ECO_SCORER)
VIEW_TOP := $(ECO_TOP)
ECO_VIEWS := $(ECO_SCORER)/handoff
ECO_SCORER_SIGNOFF := $(ECO)/signoff_scorer
signoff_spef_slow := $(ECO_SCORER_SIGNOFF)/parasitics/slow_1p08V_125C.spef
signoff_spef_fast := $(ECO_SCORER_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
signoff_spef_typ := $(VIEW_SCORER)/signoff_typ.spef

$(VIEW_SCORER)/signoff_typ.spef: $(ECO_SCORER_SIGNOFF)/report.json scripts/spef_corner.py
	grep -q '^\*C_UNIT 1.12 PF' $(signoff_spef_slow)
	$(PYTHON) scripts/spef_corner.py --spef $(signoff_spef_slow) --capacitance-scale $$(echo "1 / 1.12" | bc -l) --out $@

$(ECO_VIEWS)/$(SCORER_TOP)_views.sdc: $(SCORER_SDC)
	@mkdir -p $(ECO_VIEWS)
	$(call sdc_inline,$<) | sed '/^set_driving_cell/d' > $@

$(ECO_VIEWS)/$(SCORER_TOP)_%.lib: $(ECO_SCORER_SIGNOFF)/report.json $(ECO_VIEWS)/$(SCORER_TOP)_views.sdc $(VIEW_SCORER)/signoff_typ.spef \
    flow/handoff.tcl $(call BANK_LIB,typ_1p20V_25C)
	BUILD_DIR=$(VIEW_SCORER) FLOW_SDC=$(SCORER_SDC) HANDOFF_DIR=$(ECO_VIEWS) VIEW_CORNER=$* \
	VIEWS_SDC=$(ECO_VIEWS)/$(SCORER_TOP)_views.sdc VIEW_SPEF=$(signoff_spef_$*) \
	CORNER_LIBS="$(view_libs_$*)" $(LAYOUT) flow/handoff.tcl > $(ECO_VIEWS)/$*.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS)/$*.log; exit 1; }

$(ECO_VIEWS)/$(SCORER_TOP).lef: $(ECO_VIEWS)/$(SCORER_TOP)_slow.lib
	test -s $@

$(ECO_VIEWS)/$(SCORER_TOP).v: $(VIEW_SCORER)/final.def
	@mkdir -p $(ECO_VIEWS)
	cp $(VIEW_SCORER)/final.v $@

$(ECO_VIEWS)/$(SCORER_TOP)_%.spef: $(VIEW_SCORER)/signoff_typ.spef
	cp $(signoff_spef_$*) $@

eco-scorer-handoff: $(ECO_VIEWS)/$(SCORER_TOP).lef $(ECO_VIEWS)/$(SCORER_TOP)_typ.lib $(ECO_VIEWS)/$(SCORER_TOP)_fast.lib \
    $(ECO_VIEWS)/$(SCORER_TOP).v $(foreach corner,slow typ fast,$(ECO_VIEWS)/$(SCORER_TOP)_$(corner).spef)

# The top's own views, likewise from its sign-off's parasitics, with the
# changed partition's views
ECO_TOP_VIEWS := $(ECO_TOP)/handoff
ECO_TOP_SIGNOFF := $(ECO)/signoff_top
top_signoff_spef_slow := $(ECO_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
top_signoff_spef_typ := $(ECO_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef
top_signoff_spef_fast := $(ECO_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
eco_top_view_libs = $(subst $(VIEWS)/,$(ECO_VIEWS)/,$(top_view_libs_$(1)))
view_top_env = $(subst BUILD_DIR=$(TOP),BUILD_DIR=$(VIEW_TOP),$(top_env))

$(ECO_TOP_VIEWS)/$(TOP_DESIGN)_views.sdc: $(TOP_SDC) $(TOP_SDC_STEM)_func.sdc
	@mkdir -p $(ECO_TOP_VIEWS)
	{ $(call sdc_inline,$(TOP_SDC)) | sed '/^set_driving_cell/d'; grep -v '^source' $(TOP_SDC_STEM)_func.sdc; } > $@

$(ECO_TOP_VIEWS)/$(TOP_DESIGN)_%.lib: $(ECO_TOP_SIGNOFF)/report.json $(ECO_TOP_VIEWS)/$(TOP_DESIGN)_views.sdc \
    flow/top_handoff.tcl $(ECO_VIEWS)/$(SCORER_TOP)_typ.lib $(ECO_VIEWS)/$(SCORER_TOP)_fast.lib
	$(view_top_env) HANDOFF_DIR=$(ECO_TOP_VIEWS) VIEW_CORNER=$* VIEWS_SDC=$(ECO_TOP_VIEWS)/$(TOP_DESIGN)_views.sdc \
	VIEW_SPEF=$(top_signoff_spef_$*) CORNER_LIBS="$(call eco_top_view_libs,$*)" \
	    $(TOP_LAYOUT) flow/top_handoff.tcl > $(ECO_TOP_VIEWS)/$*.log 2>&1 || { tail -20 $(ECO_TOP_VIEWS)/$*.log; exit 1; }

$(ECO_TOP_VIEWS)/$(TOP_DESIGN).lef: $(ECO_TOP_VIEWS)/$(TOP_DESIGN)_slow.lib
	test -s $@

$(ECO_TOP_VIEWS)/$(TOP_DESIGN).v: $(VIEW_TOP)/final.def
	@mkdir -p $(ECO_TOP_VIEWS)
	cp $(VIEW_TOP)/final.v $@

$(ECO_TOP_VIEWS)/$(TOP_DESIGN)_%.spef: $(ECO_TOP_SIGNOFF)/report.json
	cp $(top_signoff_spef_$*) $@

eco-top-handoff: $(ECO_TOP_VIEWS)/$(TOP_DESIGN).lef $(ECO_TOP_VIEWS)/$(TOP_DESIGN)_typ.lib \
    $(ECO_TOP_VIEWS)/$(TOP_DESIGN)_fast.lib $(ECO_TOP_VIEWS)/$(TOP_DESIGN).v \
    $(foreach corner,slow typ fast,$(ECO_TOP_VIEWS)/$(TOP_DESIGN)_$(corner).spef)

# Release 1.2: make signoff rebuilds release 1.1's layouts and proves them
# equal to its signed-off GDS, makes the partition's ECO and the new top, and
# signs both off. The checks, release bars, extra-rule DRC and hand-off follow.
SIGNOFF_BASE_TARGETS := scorer-final scorer-handoff top-final eco-base
SCORER_FINAL_TARGET := eco-scorer eco-release12
SCORER_HANDOFF_TARGET := eco-scorer-handoff
TOP_FINAL_TARGET := eco-top
TOP_HANDOFF_TARGET := eco-top-handoff
SCORER_CONFIG := signoff/candidate_scorer_eco1.toml
TOP_CONFIG := signoff/motion_estimator_eco1.toml
SCORER_EXTRA_CONFIG := signoff/candidate_scorer_eco1_extra.toml
TOP_EXTRA_CONFIG := signoff/motion_estimator_eco1_extra.toml
SCORER_SIGNOFF := $(ECO_SCORER_SIGNOFF)
TOP_SIGNOFF := $(ECO_TOP_SIGNOFF)
SCORER_FINAL_DEF := $(ECO_SCORER)/final.def
SCORER_FINAL_GDS := $(ECO_SCORER)/final.gds
TOP_FINAL_DEF := $(ECO_TOP)/final.def
TOP_FINAL_GDS := $(ECO_TOP)/final.gds
SCORER_PATCH := $(ECO_SCORER)/reports/patch.tsv
TOP_PATCH :=
# The top-level make's checks judge release 1.2, whose top has settings of its
# own. A product's make gives its own TOP_SETTINGS on its command line.
CHECK_TOP_SETTINGS = $(if $(filter flow/top_settings.tcl,$(TOP_SETTINGS)),$(ECO_TOP_SETTINGS),$(TOP_SETTINGS))
RELEASE_SCORER := $(ECO)/release_scorer
RELEASE_TOP := $(ECO)/release_top
DRC_EXTRA_SCORER := $(ECO)/drc_extra_scorer
DRC_EXTRA_TOP := $(ECO)/drc_extra_top
SCORER_HANDOFF_DIR := $(ECO_VIEWS)
TOP_HANDOFF_DIR := $(ECO_TOP_VIEWS)
HANDOFF_SCORER_BUILD := $(ECO_SCORER)
HANDOFF_TOP_BUILD := $(ECO_TOP)
HANDOFF_VIEWS := $(ECO_VIEWS)
X_BENCH := $(ECO_TREE)/tb/reset_x_tb.sv
X_TOP_DESIGN := eco/motion_estimator.json
X_PARTITION_DESIGN := eco/candidate_scorer.json
FAULT_BENCH := $(ECO_TREE)/tb/bist_fault_tb.sv
FAULT_MODEL := $(ECO_TREE)/tb/sram_fault_model.sv
FAULT_DESIGN := eco/motion_estimator.json
FAULT_TOP_NETLIST := $(ECO_TOP)/final.v
FAULT_PARTITION_NETLIST := $(ECO_SCORER)/final.v
CHECKLIST_MASKS := --scorer-masks $(ECO_SCORER)/masks.txt

# The top's groups hold five types only: a gate of another type is refused
# before anything is written
ECO_TYPES := $(ECO)/spare_types

eco-spare-types-check: $(ECO)/base.pass
	@mkdir -p $(ECO_TYPES)
	! $(subst BUILD_DIR=$(TOP),BUILD_DIR=$(ECO_TYPES),$(top_env)) ECO_READ=flow/top_read_corners.tcl ECO_BASE=$(TOP)/final.odb \
	ECO_GATES=tests/cases/eco/top_partition_types.tcl ECO_LAYERS=$(ECO_LAYERS) \
	    $(TOP_LAYOUT) flow/eco_layout.tcl > $(ECO_TYPES)/layout.log 2>&1
	grep -q 'eco: no free spare a21oi for id_bit_1' $(ECO_TYPES)/layout.log
	test ! -e $(ECO_TYPES)/final.def
	echo "PASS the top's ECO refuses a spare type that its groups do not hold"

# Pictures of the changed nets alone, around the cells they join
$(ECO)/%/eco.png: $(ECO)/%/final.def flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PATCH=$(ECO)/$*/reports/patch.tsv IMAGE=$@ \
	MACRO_LEFS="$(if $(filter top,$*),$(TOP_MACRO_LEFS),$(MACRO_LEFS))" openroad -no_init -exit flow/eco_picture.tcl \
	    > $(ECO)/$*/eco_picture.log 2>&1 || { tail -20 $(ECO)/$*/eco_picture.log; exit 1; }

eco-pictures: $(ECO_SCORER)/eco.png
