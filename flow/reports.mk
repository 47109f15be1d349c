# Report excerpts and the checklist record from the whole sign-off runs: make reports, make checklist

.PHONY: reports checklist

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
SCORER_RUN ?=
TOP_RUN ?=
CHECKS_RUN ?=
SCORER_EXTRA_RUN ?=
TOP_EXTRA_RUN ?=
CHECKLIST_COMMIT ?= $(shell git rev-parse --short HEAD)
CHECKLIST_MASKS ?=

checklist:
	$(PYTHON) scripts/checklist.py --scorer-report $(SCORER_SIGNOFF)/report.json \
	    --top-report $(TOP_SIGNOFF)/report.json --checks $(CHECKS) \
	    --scorer-extra-report $(DRC_EXTRA_SCORER)/report.json --top-extra-report $(DRC_EXTRA_TOP)/report.json \
	    --scorer-extra-run "$(SCORER_EXTRA_RUN)" --top-extra-run "$(TOP_EXTRA_RUN)" \
	    --scorer-run "$(SCORER_RUN)" --top-run "$(TOP_RUN)" --checks-run "$(CHECKS_RUN)" \
	    --scorer-config $(SCORER_CONFIG) --top-config $(TOP_CONFIG) \
	    --scorer-extra-config $(SCORER_EXTRA_CONFIG) --top-extra-config $(TOP_EXTRA_CONFIG) $(CHECKLIST_MASKS) \
	    --commit $(CHECKLIST_COMMIT) --out doc/checklist.rst
