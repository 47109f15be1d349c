# Report excerpts and the checklist record from the whole sign-off runs: make reports, make checklist

.PHONY: reports checklist lp-checklist

REPORTS := build/reports

# Slack and worst paths of each mode at the slow and fast corners, static drop
# on each rail, and the supply current density of the project's checks
reports:
	rm -rf $(REPORTS)
	$(PYTHON) scripts/reports.py --run partition=$(SCORER_SIGNOFF) --run top=$(TOP_SIGNOFF) \
	    --checks $(CHECKS) --out $(REPORTS)

# The run names are those of runs/runs.rst, such as
# make checklist SCORER_RUN=P8 TOP_RUN=T14 CHECKS_RUN=C8 \
#     SCORER_EXTRA_RUN=X9 TOP_EXTRA_RUN=X10
# with the 150 MHz grade's runs named the same way in GRADE_SCORER_RUN,
# GRADE_TOP_RUN, GRADE_CHECKS_RUN, GRADE_SCORER_EXTRA_RUN and GRADE_TOP_EXTRA_RUN,
# the four-column derivative's in COL4_SCORER_RUN, COL4_TOP_RUN,
# COL4_CHECKS_RUN, COL4_SCORER_EXTRA_RUN and COL4_TOP_EXTRA_RUN, the
# low-power part's in LP_SCORER_RUN, LP_TOP_RUN, LP_CHECKS_RUN,
# LP_SCORER_EXTRA_RUN and LP_TOP_EXTRA_RUN, and the QHD part's in
# QHD_SCORER_RUN, QHD_TOP_RUN, QHD_CHECKS_RUN, QHD_SCORER_EXTRA_RUN and
# QHD_TOP_EXTRA_RUN. A product's names are needed only when its runs are in build/.
SCORER_RUN ?=
TOP_RUN ?=
CHECKS_RUN ?=
SCORER_EXTRA_RUN ?=
TOP_EXTRA_RUN ?=
CHECKLIST_COMMIT ?= $(shell git rev-parse --short HEAD)
CHECKLIST_MASKS ?=
GRADE_SCORER_RUN ?=
GRADE_TOP_RUN ?=
GRADE_CHECKS_RUN ?=
GRADE_SCORER_EXTRA_RUN ?=
GRADE_TOP_EXTRA_RUN ?=
GRADE_CHECKLIST_COMMIT ?= $(shell git rev-parse --short HEAD)
COL4_SCORER_RUN ?=
COL4_TOP_RUN ?=
COL4_CHECKS_RUN ?=
COL4_SCORER_EXTRA_RUN ?=
COL4_TOP_EXTRA_RUN ?=
COL4_CHECKLIST_COMMIT ?= $(shell git rev-parse --short HEAD)
LP_SCORER_RUN ?=
LP_TOP_RUN ?=
LP_CHECKS_RUN ?=
LP_SCORER_EXTRA_RUN ?=
LP_TOP_EXTRA_RUN ?=
LP_CHECKLIST_COMMIT ?= $(shell git rev-parse --short HEAD)
QHD_SCORER_RUN ?=
QHD_TOP_RUN ?=
QHD_CHECKS_RUN ?=
QHD_SCORER_EXTRA_RUN ?=
QHD_TOP_EXTRA_RUN ?=
QHD_CHECKLIST_COMMIT ?= $(shell git rev-parse --short HEAD)
CHECKLIST_DRAFT := build/checklist.rst
# A product whose sign-off reports or checks are not all in build/ keeps its
# part as doc/checklist.rst has it, and the script says so
CHECKLIST_KEEP := --keep-from doc/checklist.rst

# The low-power part's rows, appended under their own heading to the draft
LP_CHECKLIST_COMMAND = $(PYTHON) scripts/checklist.py --scorer-report $(LP)/signoff_scorer/report.json \
    --top-report $(LP)/signoff_top/report.json --checks $(LP)/checks \
    --scorer-extra-report $(LP)/drc_extra_scorer/report.json --top-extra-report $(LP)/drc_extra_top/report.json \
    --scorer-extra-run "$(LP_SCORER_EXTRA_RUN)" --top-extra-run "$(LP_TOP_EXTRA_RUN)" \
    --scorer-run "$(LP_SCORER_RUN)" --top-run "$(LP_TOP_RUN)" --checks-run "$(LP_CHECKS_RUN)" \
    --scorer-config signoff/candidate_scorer_lp.toml --top-config signoff/motion_estimator_lp.toml \
    --scorer-extra-config signoff/candidate_scorer_lp_extra.toml \
    --top-extra-config signoff/motion_estimator_lp_extra.toml \
    --package $(LP_TREE)/rtl/candidate_scorer_pkg.sv --winner-stages 3 --checks-command "make lp-checks" \
    --commit $(LP_CHECKLIST_COMMIT) --append --title "Release 4.0, the low-power part" \
    --out $(CHECKLIST_DRAFT)

# The QHD part's rows, from release 2.0's partition run and the part's own
QHD_CHECKLIST_COMMAND = $(PYTHON) scripts/checklist.py --scorer-report $(GRADE)/signoff_scorer/report.json \
    --top-report $(QHD)/signoff_top/report.json --checks $(QHD)/checks \
    --scorer-extra-report $(QHD)/drc_extra_scorer/report.json --top-extra-report $(QHD)/drc_extra_top/report.json \
    --scorer-extra-run "$(QHD_SCORER_EXTRA_RUN)" --top-extra-run "$(QHD_TOP_EXTRA_RUN)" \
    --scorer-run "$(QHD_SCORER_RUN)" --top-run "$(QHD_TOP_RUN)" --checks-run "$(QHD_CHECKS_RUN)" \
    --scorer-config signoff/candidate_scorer_150.toml --top-config signoff/motion_estimator_qhd.toml \
    --scorer-extra-config signoff/candidate_scorer_150_extra.toml \
    --top-extra-config signoff/motion_estimator_qhd_extra.toml \
    --package $(QHD_TREE)/rtl/candidate_scorer_pkg.sv --winner-stages 4 --checks-command "make qhd-checks" \
    --commit $(QHD_CHECKLIST_COMMIT) $(CHECKLIST_KEEP) --append --title "Release 5.0, the QHD part" \
    --out $(CHECKLIST_DRAFT)

# Release 1.2's part, then the grade's, the derivative's, the low-power
# part's and the QHD part's under their own headings, each from its own runs
# in build/ or else as doc/checklist.rst has it. The make signoff of a
# release signs off that release alone, so the other products keep the rows
# of the run that signed them off. All are written to a draft first, so that
# a failed run leaves the record as it was. The grade's winner select has a
# side stage, which registers its winner four cycles after score_valid leaves
# the partition, and the QHD part keeps it. The derivative registers it three
# cycles after, as release 1.2 does, and its score latency follows from the
# column count in its package. Its limit from the first window read to the
# winner is 96 cycles, and its outline ratio is bounded by its floorplan
# settings (flow/top_settings_col4.tcl).
checklist:
	mkdir -p $(dir $(CHECKLIST_DRAFT))
	$(PYTHON) scripts/checklist.py --scorer-report $(SCORER_SIGNOFF)/report.json \
	    --top-report $(TOP_SIGNOFF)/report.json --checks $(CHECKS) \
	    --scorer-extra-report $(DRC_EXTRA_SCORER)/report.json --top-extra-report $(DRC_EXTRA_TOP)/report.json \
	    --scorer-extra-run "$(SCORER_EXTRA_RUN)" --top-extra-run "$(TOP_EXTRA_RUN)" \
	    --scorer-run "$(SCORER_RUN)" --top-run "$(TOP_RUN)" --checks-run "$(CHECKS_RUN)" \
	    --scorer-config $(SCORER_CONFIG) --top-config $(TOP_CONFIG) \
	    --scorer-extra-config $(SCORER_EXTRA_CONFIG) --top-extra-config $(TOP_EXTRA_CONFIG) $(CHECKLIST_MASKS) \
	    --commit $(CHECKLIST_COMMIT) $(CHECKLIST_KEEP) --out $(CHECKLIST_DRAFT)
	$(PYTHON) scripts/checklist.py --scorer-report $(GRADE)/signoff_scorer/report.json \
	    --top-report $(GRADE)/signoff_top/report.json --checks $(GRADE)/checks \
	    --scorer-extra-report $(GRADE)/drc_extra_scorer/report.json --top-extra-report $(GRADE)/drc_extra_top/report.json \
	    --scorer-extra-run "$(GRADE_SCORER_EXTRA_RUN)" --top-extra-run "$(GRADE_TOP_EXTRA_RUN)" \
	    --scorer-run "$(GRADE_SCORER_RUN)" --top-run "$(GRADE_TOP_RUN)" --checks-run "$(GRADE_CHECKS_RUN)" \
	    --scorer-config signoff/candidate_scorer_150.toml --top-config signoff/motion_estimator_150.toml \
	    --scorer-extra-config signoff/candidate_scorer_150_extra.toml \
	    --top-extra-config signoff/motion_estimator_150_extra.toml \
	    --package $(GRADE_TREE)/rtl/candidate_scorer_pkg.sv --winner-stages 4 --checks-command "make grade-checks" \
	    --commit $(GRADE_CHECKLIST_COMMIT) $(CHECKLIST_KEEP) --append --title "Release 2.0, the 150 MHz grade" \
	    --out $(CHECKLIST_DRAFT)
	$(PYTHON) scripts/checklist.py --scorer-report $(COL4)/signoff_scorer/report.json \
	    --top-report $(COL4)/signoff_top/report.json --checks $(COL4)/checks \
	    --scorer-extra-report $(COL4)/drc_extra_scorer/report.json --top-extra-report $(COL4)/drc_extra_top/report.json \
	    --scorer-extra-run "$(COL4_SCORER_EXTRA_RUN)" --top-extra-run "$(COL4_TOP_EXTRA_RUN)" \
	    --scorer-run "$(COL4_SCORER_RUN)" --top-run "$(COL4_TOP_RUN)" --checks-run "$(COL4_CHECKS_RUN)" \
	    --scorer-config signoff/candidate_scorer_col4.toml --top-config signoff/motion_estimator_col4.toml \
	    --scorer-extra-config signoff/candidate_scorer_col4_extra.toml \
	    --top-extra-config signoff/motion_estimator_col4_extra.toml \
	    --package $(COL4_TREE)/rtl/candidate_scorer_pkg.sv --winner-stages 3 --latency-limit 96 \
	    --outline-ratio 1.8 2.2 --checks-command "make col4-checks" \
	    --commit $(COL4_CHECKLIST_COMMIT) $(CHECKLIST_KEEP) --append --title "Release 3.0, the four-column derivative" \
	    --out $(CHECKLIST_DRAFT)
	$(LP_CHECKLIST_COMMAND) $(CHECKLIST_KEEP)
	$(QHD_CHECKLIST_COMMAND)
	mv $(CHECKLIST_DRAFT) doc/checklist.rst

# The low-power part's rows alone, appended to the checklist as the last
# whole make checklist wrote it, on a build that holds the part's runs but
# not the other products' extra-rule runs.  It refuses a checklist that
# already has the part's heading.
lp-checklist:
	mkdir -p $(dir $(CHECKLIST_DRAFT))
	if grep -qx 'Release 4.0, the low-power part' doc/checklist.rst; then \
	    echo "lp-checklist: doc/checklist.rst already holds the part's rows"; exit 1; fi
	cp doc/checklist.rst $(CHECKLIST_DRAFT)
	$(LP_CHECKLIST_COMMAND)
	mv $(CHECKLIST_DRAFT) doc/checklist.rst
