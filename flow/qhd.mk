# The QHD part (release 5.0), included by the Makefile after lp.mk
#
# The part reuses release 2.0's hardened partition, so only its top runs
# release 1.2's flow in a make of its own, with the part's sources,
# constraints, settings and build folders given on its command line. Its
# sources are release 2.0's with the part's patches on top.

.PHONY: qhd-source

QHD := build/qhd
QHD_SOURCE := $(QHD)/src
QHD_TREE := $(QHD_SOURCE)/tree
QHD_PATCHES := $(sort $(wildcard qhd/*.patch))
QHD_CASES := tests/cases/qhd

# Release 2.0's sources with the part's patches on top, in order of name. The
# part's cases come with release 1.2's copy of tests/.
$(QHD_SOURCE)/source.stamp: $(GRADE_SOURCE)/applied FORCE
	@mkdir -p $(QHD_SOURCE)
	@$(STAMP) $@ $(GRADE_SOURCE)/source.stamp $(QHD_PATCHES) $(shell find $(QHD_CASES) -type f | sort)

$(QHD_SOURCE)/applied: $(QHD_SOURCE)/source.stamp
	rm -rf $(QHD_TREE)
	cp -r $(GRADE_TREE) $(QHD_TREE)
	for patch in $(QHD_PATCHES); do patch -d $(QHD_TREE) -p1 --no-backup-if-mismatch < $$patch; done
	diff -r $(QHD_CASES) $(QHD_TREE)/$(QHD_CASES)
	touch $@

qhd-source: $(QHD_SOURCE)/applied

# The part's make
# The partition is release 2.0's, with the grade's own variables, so a
# partition target here finds the grade's build as it is and never makes it
# otherwise. The top and every check folder are the part's.
QHD_TOP := $(QHD)/top
QHD_FIELD := RM_IHPSG13_1P_512x32_c2_bm_bist
QHD_TOP_NEW :=
QHD_TOP_RTL := $(addprefix $(QHD_TREE)/,$(patsubst rtl/sram_256x32.sv,rtl/sram_512x32.sv,$(TOP_RTL)) $(QHD_TOP_NEW))
# Sign-off folders that the project's checks read, which may name a partial
# run between layouts: make qhd-check-flat-timing QHD_TOP_SIGNOFF=build/qhd/so_slack_1
QHD_TOP_SIGNOFF ?= $(QHD)/signoff_top
QHD_CHECKS ?= $(QHD)/checks
qhd_vars = SCORER=$(GRADE_SCORER) SCORER_RTL="$(addprefix $(GRADE_TREE)/,$(SCORER_RTL))" \
    SCORER_SDC=constraints/candidate_scorer_150.sdc SCORER_SETTINGS=flow/candidate_scorer_150.tcl \
    SCORER_CONFIG=signoff/candidate_scorer_150.toml SCORER_EXTRA_CONFIG=signoff/candidate_scorer_150_extra.toml \
    SCORER_SIGNOFF=$(GRADE)/signoff_scorer SCORER_FINAL_DEF=$(GRADE_SCORER)/final.def \
    SCORER_FINAL_GDS=$(GRADE_SCORER)/final.gds SCORER_PATCH= \
    TOP=$(QHD_TOP) TOP_RTL="$(QHD_TOP_RTL)" FIELD=$(QHD_FIELD) \
    TOP_SDC=constraints/motion_estimator_qhd_layout.sdc TOP_SDC_STEM=constraints/motion_estimator_qhd \
    TOP_SETTINGS=flow/top_settings_qhd.tcl TOP_ECO_ROUNDS=2 \
    TOP_CONFIG=signoff/motion_estimator_qhd.toml TOP_EXTRA_CONFIG=signoff/motion_estimator_qhd_extra.toml \
    TOP_SIGNOFF=$(QHD_TOP_SIGNOFF) TOP_FINAL_DEF=$(QHD_TOP)/final.def TOP_FINAL_GDS=$(QHD_TOP)/final.gds TOP_PATCH= \
    CHECKS=$(QHD_CHECKS) RELEASE_SCORER=$(QHD)/release_scorer RELEASE_TOP=$(QHD)/release_top \
    DRC_EXTRA_SCORER=$(QHD)/drc_extra_scorer DRC_EXTRA_TOP=$(QHD)/drc_extra_top \
    TOP_SPARE_EVERY_TYPE=1 BENCH_PERIOD=6.667 \
    VERIFY=$(QHD)/verify FAULTS=$(QHD)/faults REPORTS=$(QHD)/reports \
    X_BENCH=$(QHD_TREE)/tb/reset_x_tb.sv X_TOP_DESIGN=qhd/motion_estimator.json \
    X_PARTITION_DESIGN=grade150/candidate_scorer.json X_PERIOD_ARGUMENT="+period_ns=6.667 +qhd" \
    FAULT_BENCH=$(QHD_TREE)/tb/bist_fault_tb.sv FAULT_MODEL=$(QHD_TREE)/tb/sram_fault_model.sv FAULT_PLUSARGS=+qhd \
    FAULT_DESIGN=qhd/motion_estimator.json FAULT_TOP_NETLIST=$(QHD_TOP)/final.v \
    FAULT_PARTITION_NETLIST=$(GRADE_SCORER)/final.v \
    SIGNOFF_BASE_TARGETS= SCORER_FINAL_TARGET=scorer-final SCORER_HANDOFF_TARGET=scorer-handoff \
    TOP_FINAL_TARGET=top-final TOP_HANDOFF_TARGET=top-handoff
QHD_MAKE_COMMAND = $(MAKE) --no-print-directory $(qhd_vars)

# Release 5.0's top, against the values of run R19. Its partition is release 2.0's (release20-scorer-hashes).
RELEASE50_TOP_GDS_SHA256 := 5bbd6985746b57a5c0cf73dc886c59ddd1e53fd38835c88942d136da96d091c9
RELEASE50_TOP_NETLIST_SHA256 := fc95a3a375393cf581f20cad334a551bfd536395384a8e4b23fd69cb0f648756
RELEASE50_HASHES = $(RELEASE20_SCORER_HASHES) \
    $(RELEASE50_TOP_GDS_SHA256) $(QHD_TOP)/final.gds $(RELEASE50_TOP_NETLIST_SHA256) $(QHD_TOP)/final.v

.PHONY: release50-hashes
release50-hashes:
	$(call sha256_check,$(RELEASE50_HASHES))

# Any target of release 1.2's flow, built for the part: make qhd-TARGET, such
# as qhd-top-final, qhd-signoff-top, qhd-checks or qhd-release
qhd-%: qhd-source
	$(QHD_MAKE_COMMAND) $*

# Hand-off views of the part, as the grade makes its own. The partition's
# views come from release 2.0's sign-off parasitics into the part's folder.
QHD_VIEWS := $(QHD)/views
qhd-handoff: qhd-source
	$(QHD_MAKE_COMMAND) handoff VIEW_SCORER=$(GRADE_SCORER) VIEW_TOP=$(QHD_TOP) \
	    ECO_SCORER_SIGNOFF=$(GRADE)/signoff_scorer ECO_TOP_SIGNOFF=$(QHD_TOP_SIGNOFF) \
	    ECO_VIEWS=$(QHD_VIEWS)/candidate_scorer ECO_TOP_VIEWS=$(QHD_VIEWS)/motion_estimator \
	    SCORER_HANDOFF_TARGET=eco-scorer-handoff TOP_HANDOFF_TARGET=eco-top-handoff \
	    SCORER_HANDOFF_DIR=$(QHD_VIEWS)/candidate_scorer TOP_HANDOFF_DIR=$(QHD_VIEWS)/motion_estimator \
	    HANDOFF_SCORER_BUILD=$(GRADE_SCORER) HANDOFF_TOP_BUILD=$(QHD_TOP) \
	    HANDOFF_VIEWS=$(QHD_VIEWS)/candidate_scorer SIGNOFF_HANDOFF=$(QHD)/handoff

# The floorplan check on the part's placed top, then on copies of it with a
# field-row capture register moved away from its macro and with a field-row
# macro turned pins down, each of which it must refuse for that reason
QHD_FLOORPLAN_CASES := $(QHD)/checks/floorplan_cases
QHD_TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(FIELD_VIEWS)/lef/$(QHD_FIELD).lef \
    $(GRADE_SCORER)/handoff/candidate_scorer.lef
qhd_floorplan_check = $(PYTHON) scripts/top_check_floorplan.py --settings flow/top_settings_qhd.tcl \
    --def $(1) --lef $(QHD_TOP_LEFS) > $(2)

qhd-floorplan-case: qhd-top-report
	rm -rf $(QHD_FLOORPLAN_CASES) && mkdir -p $(QHD_FLOORPLAN_CASES)
	$(PYTHON) tests/cases/checks/field_row_floorplan.py --def $(QHD_TOP)/placed.def \
	    --settings flow/top_settings_qhd.tcl --out $(QHD_FLOORPLAN_CASES)
	$(call qhd_floorplan_check,$(QHD_TOP)/placed.def,$(QHD_FLOORPLAN_CASES)/placed.log)
	! $(call qhd_floorplan_check,$(QHD_FLOORPLAN_CASES)/capture_moved.def,$(QHD_FLOORPLAN_CASES)/capture_moved.log)
	grep -q '^FAIL capture register .* um from its pin' $(QHD_FLOORPLAN_CASES)/capture_moved.log
	! $(call qhd_floorplan_check,$(QHD_FLOORPLAN_CASES)/field_pins_down.def,$(QHD_FLOORPLAN_CASES)/field_pins_down.log)
	grep -q '^FAIL field row .* has its pins down' $(QHD_FLOORPLAN_CASES)/field_pins_down.log
	grep -h -m 2 '^FAIL' $(QHD_FLOORPLAN_CASES)/capture_moved.log $(QHD_FLOORPLAN_CASES)/field_pins_down.log
	echo "PASS the floorplan check passes the part's placed top and refuses both cases"
