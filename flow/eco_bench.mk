# Bench runs of ECO 1 in the simulator, included by the Makefile after eco.mk:
# make eco-bench, make eco-bench-release11, make eco-cases-check

.PHONY: eco-bench eco-bench-release11 eco-cases-check

ECO_BENCH := $(ECO)/bench_work
ECO_PERIOD := +period_ns=7.272

# Runs of the top's sign-off bench
ECO_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p[len("+test="):] for p in \
    json.load(open("eco/motion_estimator.json"))["bench"]["plusargs"]))')

# Frames 4 to 7 of the clamps case hold d = 4095, 4096, 16383 and 16384. In
# each, blocks 4 and 10 have n = d, where both flat limits give the same word.
FLAT_DENOMINATORS := 4095 4096 16383 16384
FLAT_BLOCKS_CHANGED := 0 1 2 3 5 6 7 8 9 11

# eco_copy FOLDER: a copy of the patched tree. Another make may rebuild it at
# any time, so the copy counts only if the tree was complete before and after.
define eco_copy
	for attempt in 1 2 3 4 5 6; do \
	    before=$$(stat -c %y $(ECO_SOURCE)/applied); \
	    rm -rf $(1) && cp -r $(ECO_TREE) $(1); \
	    if [ "$$(stat -c %y $(ECO_SOURCE)/applied)" = "$$before" ] \
	        && ! [ $(ECO_SOURCE)/source.stamp -nt $(ECO_SOURCE)/applied ]; then exit 0; fi; \
	    sleep 5; \
	done; echo "FAIL the patched tree kept changing while it was copied"; exit 1
endef

# eco_files LIST,DESIGN JSON,TREE,BENCH: the kit models, the design's RTL with
# the patched tree's files taken from TREE, and the given bench in place of
# the design's own, which sim_files.py lists last. The bench opens its cases
# under CASE_ROOT.
define eco_files
	$(PYTHON) scripts/sim_files.py $(2) > $(1).part
	tail -1 $(1).part | grep -q 'tb/motion_estimator_tb.sv$$'
	{ echo '+define+CASE_ROOT=\"$(3)/tests/cases/\"'; sed -e '$$d' -e 's#^$(ECO_TREE)/#$(3)/#' $(1).part; echo $(4); } > $(1)
	rm $(1).part
endef

# eco_run FOLDER,FILE LIST,TOP,NAME,PLUSARGS
# Writes pass or fail to NAME.verdict. A run that cannot build or start, or
# ends without a verdict of its bench, fails the target here.
define eco_run
	status=0; $(SIMULATE) $(call bench_run,$(2),$(3),1) $(5) $(ECO_PERIOD) > $(1)/$(4).log 2>&1 || status=$$?; \
	if [ $$status = 0 ] && tail -1 $(1)/$(4).log | grep -Eqx 'BENCH PASS|X CHECK PASS'; then echo pass > $(1)/$(4).verdict; \
	elif tail -1 $(1)/$(4).log | grep -qx 'BENCH FAIL' || grep -Eq 'X check failed with [0-9]+ errors' $(1)/$(4).log; then \
	    echo fail > $(1)/$(4).verdict; \
	else echo "FAIL $(4): no verdict of the bench (exit $$status), see $(1)/$(4).log"; tail -5 $(1)/$(4).log; exit 1; fi
endef

define newline


endef

# Errors of a run, without their times
errors_of = sed -n 's/^ERROR at [0-9.]* ns[^:]*: //p' $(1)

# Patched RTL and bench: every run of the top's list, the flat-limit frames
# one at a time and the reset X bench pass
ECO1_RUNS := $(ECO_BENCH)/eco1

eco-bench: $(ECO_SOURCE)/applied
	rm -rf $(ECO1_RUNS) && mkdir -p $(ECO1_RUNS)
	$(call eco_copy,$(ECO1_RUNS)/tree)
	$(call eco_files,$(ECO1_RUNS)/files.f,eco/motion_estimator.json,$(ECO1_RUNS)/tree,$(ECO1_RUNS)/tree/tb/motion_estimator_tb.sv)
	$(call eco_files,$(ECO1_RUNS)/x_files.f,eco/motion_estimator.json,$(ECO1_RUNS)/tree,$(ECO1_RUNS)/tree/tb/reset_x_tb.sv)
	$(foreach run,$(ECO_RUNS) flat_rule,$(call eco_run,$(ECO1_RUNS),$(ECO1_RUNS)/files.f,motion_estimator_tb,$(run),+test=$(run))$(newline))
	$(foreach d,$(FLAT_DENOMINATORS),$(call eco_run,$(ECO1_RUNS),$(ECO1_RUNS)/files.f,motion_estimator_tb,flat_$(d),+test=flat_rule +denominator=$(d))$(newline))
	$(call eco_run,$(ECO1_RUNS),$(ECO1_RUNS)/x_files.f,reset_x_tb,reset_x,)
	failed=0; for run in $(ECO_RUNS) flat_rule $(addprefix flat_,$(FLAT_DENOMINATORS)) reset_x; do \
	    log=$(ECO1_RUNS)/$$run.log; \
	    if grep -qx pass $(ECO1_RUNS)/$$run.verdict && ! grep -q '^ERROR' $$log; then \
	        echo "PASS $$run: $$(grep -E '^test .* cycles|vector words' $$log | tail -1)"; \
	    else echo "FAIL $$run: $$($(call errors_of,$$log) | head -1)"; failed=1; fi; \
	done; exit $$failed

# Release 1.1's RTL with the patched bench. d = 4096 and 16383 fail on
# exactly the blocks whose n is not d, d = 4095 and 16384 pass, and the ring
# run and the reset X bench fail on the ID reads alone.
RELEASE11_RUNS := $(ECO_BENCH)/release11
ID_ERRORS := register 00 read 4d450001, expected 4d450002|ID read( in a long frame)? 4d450001

eco-bench-release11: $(ECO_SOURCE)/applied
	rm -rf $(RELEASE11_RUNS) && mkdir -p $(RELEASE11_RUNS)
	$(call eco_copy,$(RELEASE11_RUNS)/tree)
	$(call eco_files,$(RELEASE11_RUNS)/files.f,design.json,$(RELEASE11_RUNS)/tree,$(RELEASE11_RUNS)/tree/tb/motion_estimator_tb.sv)
	$(call eco_files,$(RELEASE11_RUNS)/x_files.f,design.json,$(RELEASE11_RUNS)/tree,$(RELEASE11_RUNS)/tree/tb/reset_x_tb.sv)
	! grep -q '$(ECO_TREE)\|$(RELEASE11_RUNS)/tree/rtl' $(RELEASE11_RUNS)/files.f $(RELEASE11_RUNS)/x_files.f
	$(foreach d,$(FLAT_DENOMINATORS),$(call eco_run,$(RELEASE11_RUNS),$(RELEASE11_RUNS)/files.f,motion_estimator_tb,flat_$(d),+test=flat_rule +denominator=$(d))$(newline))
	$(call eco_run,$(RELEASE11_RUNS),$(RELEASE11_RUNS)/files.f,motion_estimator_tb,ring,+test=ring)
	$(call eco_run,$(RELEASE11_RUNS),$(RELEASE11_RUNS)/x_files.f,reset_x_tb,reset_x,)
	failed=0; folder=$(RELEASE11_RUNS); \
	for d in 4095 16384; do \
	    log=$$folder/flat_$$d.log; \
	    if grep -qx pass $$folder/flat_$$d.verdict && ! grep -q '^ERROR' $$log; then echo "PASS as expected: d = $$d"; \
	    else echo "WRONG d = $$d failed: $$($(call errors_of,$$log) | head -1)"; failed=1; fi; \
	done; \
	for pair in 4096:5 16383:6; do \
	    d=$${pair%:*}; frame=$${pair#*:}; log=$$folder/flat_$$d.log; \
	    blocks=$$($(call errors_of,$$log) | sed -n "s/^frame $$frame block \([0-9]*\) .*/\1/p" | tr '\n' ' '); \
	    others=$$($(call errors_of,$$log) | grep -vc "^frame $$frame block [0-9]* " || true); \
	    if grep -qx fail $$folder/flat_$$d.verdict && [ "$$blocks" = "$(FLAT_BLOCKS_CHANGED) " ] && [ "$$others" = 0 ]; then \
	        echo "FAIL as expected: d = $$d, frame $$frame blocks $$blocks"; \
	    else echo "WRONG d = $$d: blocks '$$blocks' failed, $$others other errors"; failed=1; fi; \
	done; \
	for run in ring reset_x; do \
	    log=$$folder/$$run.log; \
	    ids=$$(grep '^ERROR' $$log | grep -Ec '$(ID_ERRORS)' || true); \
	    others=$$(grep '^ERROR' $$log | grep -Evc '$(ID_ERRORS)|X check failed with' || true); \
	    if grep -qx fail $$folder/$$run.verdict && [ "$$ids" -gt 0 ] && [ "$$others" = 0 ]; then \
	        echo "FAIL as expected: $$run, $$ids ID reads of 4d450001"; \
	    else echo "WRONG $$run: $$ids ID errors, $$others other errors, $$(cat $$folder/$$run.verdict)"; failed=1; fi; \
	done; exit $$failed

# The patched tree's cases are those that its generators write, each into
# an empty folder
ECO_CASES := $(ECO_BENCH)/cases

eco-cases-check: $(ECO_SOURCE)/applied
	rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)/generated/tests/cases/power_on
	$(call eco_copy,$(ECO_CASES)/tree)
	cp -r $(ECO_CASES)/tree/model $(ECO_CASES)/generated/
	cp $(ECO_CASES)/tree/tests/cases/power_on/make_case.py $(ECO_CASES)/generated/tests/cases/power_on/
	$(PYTHON) $(ECO_CASES)/generated/model/make_cases.py --out $(ECO_CASES)/generated/tests/cases > /dev/null
	$(PYTHON) $(ECO_CASES)/generated/tests/cases/power_on/make_case.py > /dev/null
	diff -r -x checks -x eco -x col4 -x identity -x lp_mutants -x reset_crossings -x __pycache__ $(ECO_CASES)/tree/tests/cases $(ECO_CASES)/generated/tests/cases
	echo "PASS the patched tree's cases match their generators"
