# Cases of the four-column derivative, included by the Makefile after col4.mk:
# make col4-cases-check

.PHONY: col4-cases-check

COL4_CASE_PATCHES = $(sort $(wildcard col4/*.patch))
COL4_CASES = tests/cases/col4
COL4_CASES_WORK = $(dir $(COL4_SOURCE))cases_check

# Block 10 of frame 1 in small, (4, 1), has a candidate 7 that differs as
# index 3 and as index 4, and the two give different vector words
COL4_SEVEN_CASE := small
COL4_SEVEN := --frame 1 --block 10

# col4_cases_copy FOLDER: a copy of the derivative's tree, which counts only
# if the tree was complete before and after, as with eco_copy
define col4_cases_copy
	for attempt in 1 2 3 4 5 6; do \
	    before=$$(stat -c %y $(COL4_SOURCE)/applied); \
	    rm -rf $(1) && cp -r $(COL4_TREE) $(1); \
	    if [ "$$(stat -c %y $(COL4_SOURCE)/applied)" = "$$before" ] \
	        && ! [ $(COL4_SOURCE)/source.stamp -nt $(COL4_SOURCE)/applied ]; then exit 0; fi; \
	    sleep 5; \
	done; echo "FAIL the derivative's tree kept changing while it was copied"; exit 1
endef

# Locked files: the model, its test and every released case. A case's
# generator script may be patched.
col4_locked = awk '/^(\+\+\+|---) / { path = $$2; sub(/^[^\/]*\//, "", path); \
    if (path ~ /^model\/(test_)?motion_model\.py$$/ || (path ~ /^tests\/cases\// && path !~ /\.py$$/)) \
        print FILENAME ": " $$0 }' $(1)

col4-cases-check: $(COL4_SOURCE)/applied $(ECO_SOURCE)/applied
	@if [ -z "$(COL4_CASE_PATCHES)" ]; then echo "FAIL no patch in col4/"; exit 1; fi
	@locked=$$($(call col4_locked,$(COL4_CASE_PATCHES))) || exit 1; \
	if [ -n "$$locked" ]; then echo "FAIL a patch of the derivative names a locked file:"; echo "$$locked"; exit 1; fi
	rm -rf $(COL4_CASES_WORK) && mkdir -p $(COL4_CASES_WORK)/generated
	$(call col4_cases_copy,$(COL4_CASES_WORK)/tree)
	$(call eco_copy,$(COL4_CASES_WORK)/eco_tree)

# model and released cases as release 1.2 has them
	cmp $(COL4_CASES_WORK)/eco_tree/model/motion_model.py $(COL4_CASES_WORK)/tree/model/motion_model.py
	cmp $(COL4_CASES_WORK)/eco_tree/model/test_motion_model.py $(COL4_CASES_WORK)/tree/model/test_motion_model.py
	diff -r -x col4 -x '*.py' -x __pycache__ $(COL4_CASES_WORK)/eco_tree/tests/cases $(COL4_CASES_WORK)/tree/tests/cases

# the cases at 4 columns from the tree's generators
	$(PYTHON) $(COL4_CASES_WORK)/tree/model/make_cases.py --columns 4 --out $(COL4_CASES_WORK)/generated \
	    > $(COL4_CASES_WORK)/make_cases.log
	$(PYTHON) $(COL4_CASES_WORK)/tree/tests/cases/power_on/make_case.py --columns 4 \
	    --out $(COL4_CASES_WORK)/generated >> $(COL4_CASES_WORK)/make_cases.log
	diff -r -x README.rst $(COL4_CASES) $(COL4_CASES_WORK)/generated
	if [ -d $(COL4_CASES_WORK)/tree/tests/cases/col4 ]; then \
	    diff -r $(COL4_CASES) $(COL4_CASES_WORK)/tree/tests/cases/col4; \
	else echo "NOTE the derivative's tree holds no tests/cases/col4 yet, so only $(COL4_CASES) was compared"; fi

# candidate 7, then the same block with row 7 taken as index 3, which must fail
	$(PYTHON) scripts/check_candidate_seven.py --model $(COL4_CASES_WORK)/tree/model \
	    --case $(COL4_CASES)/$(COL4_SEVEN_CASE) $(COL4_SEVEN) > $(COL4_CASES_WORK)/seven.log \
	    || { cat $(COL4_CASES_WORK)/seven.log; exit 1; }
	cat $(COL4_CASES_WORK)/seven.log
	cp -r $(COL4_CASES)/$(COL4_SEVEN_CASE) $(COL4_CASES_WORK)/seven_as_index_3
	patch -d $(COL4_CASES_WORK)/seven_as_index_3 -p1 --no-backup-if-mismatch \
	    < tests/cases/checks/candidate_seven_as_index_3.patch
	! $(PYTHON) scripts/check_candidate_seven.py --model $(COL4_CASES_WORK)/tree/model \
	    --case $(COL4_CASES_WORK)/seven_as_index_3 $(COL4_SEVEN) \
	    > $(COL4_CASES_WORK)/seven_as_index_3.log
	grep -qx 'FAIL candidate 7 is as index 3' $(COL4_CASES_WORK)/seven_as_index_3.log
	echo "PASS the derivative's cases match their generators at 4 columns, and candidate 7 is as index 4"
