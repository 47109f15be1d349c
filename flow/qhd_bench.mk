# Bench, model and cases of the QHD part, included by the Makefile after qhd.mk:
# make qhd-bench-release20, make qhd-bench, make qhd-cases-check, make qhd-model-copies

.PHONY: qhd-bench-release20 qhd-bench qhd-cases-check qhd-model-copies

QHD_BENCH_PATCH := qhd/bench.patch
QHD_DESIGN := qhd/motion_estimator.json
RELEASE20_DESIGN := grade150/motion_estimator.json
QHD_BENCH_WORK := $(QHD)/bench_work
QHD_PERIOD := +period_ns=6.667

# Runs of the part's design file, and the plusargs of one of them
QHD_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.split()[0][len("+test="):] for p in \
    json.load(open("$(QHD_DESIGN)"))["bench"]["plusargs"]))')
qhd_plusargs = $(shell $(PYTHON) -c 'import json, sys; print(*[p for p in \
    json.load(open("$(QHD_DESIGN)"))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[1]])' $(1))

# The bench patch may touch the bench alone
define qhd_bench_patch_only_tb
	test -s $(QHD_BENCH_PATCH)
	! grep -E '^(\+\+\+|---) ' $(QHD_BENCH_PATCH) | grep -vE '^(\+\+\+ b|--- a)/tb/'
endef

# qhd_copy SOURCE FOLDER,TREE,COPY: a copy of a patched tree, which counts
# only if the tree was complete before and after, as with eco_copy
define qhd_copy
	for attempt in 1 2 3 4 5 6; do \
	    before=$$(stat -c %y $(1)/applied); \
	    rm -rf $(3) && cp -r $(2) $(3); \
	    if [ "$$(stat -c %y $(1)/applied)" = "$$before" ] && ! [ $(1)/source.stamp -nt $(1)/applied ]; then exit 0; fi; \
	    sleep 5; \
	done; echo "FAIL the patched tree kept changing while it was copied"; exit 1
endef

# qhd_files LIST,DESIGN JSON,TREE,BENCH[,SRAM MODELS]: the kit's cell models,
# the SRAM models (by default the bench's own from TREE, which sign-off gives
# the macros), the design's RTL with the part's tree taken from TREE, and the
# given bench, which opens its cases under TREE
define qhd_files
	{ echo '+define+FUNCTIONAL'; echo '+define+CASE_ROOT=\"$(3)/tests/cases/\"'; \
	  for model in $(KIT_CELL_MODELS) $(or $(5),$(3)/tb/sram_fault_model.sv); do echo $$model; done; \
	  $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2) \
	      | sed 's#^$(QHD_TREE)/#$(3)/#'; \
	  echo $(4); } > $(1)
endef

# qhd_run FOLDER,FILE LIST,TOP,NAME,PLUSARGS,SIMULATOR OPTIONS
# Writes pass or fail to NAME.verdict and the run's wall time to NAME.seconds.
# A run that cannot build or start, or ends without a verdict of its bench,
# fails the target here.
define qhd_run
	@echo "run $(4): $(strip $(5))"; status=0; /usr/bin/time -f %e -o $(1)/$(4).seconds $(SIMULATE) $(6) $(call bench_run,$(2),$(3),1) $(5) $(QHD_PERIOD) \
	    > $(1)/$(4).log 2>&1 || status=$$?; \
	if [ $$status = 0 ] && tail -1 $(1)/$(4).log | grep -Eqx 'BENCH PASS|X CHECK PASS'; then echo pass > $(1)/$(4).verdict; \
	elif tail -1 $(1)/$(4).log | grep -qx 'BENCH FAIL' || grep -Eq 'X check failed with [0-9]+ errors' $(1)/$(4).log; then \
	    echo fail > $(1)/$(4).verdict; \
	else echo "FAIL $(4): no verdict of the bench (exit $$status), see $(1)/$(4).log"; tail -5 $(1)/$(4).log; exit 1; fi
endef

# qhd_verdicts FOLDER,RUNS: each run passed with no error and, where the bench
# prints its period, at 6.667 ns
define qhd_verdicts
	@failed=0; total=0; for run in $(2); do \
	    log=$(1)/$$run.log; seconds=$$(cat $(1)/$$run.seconds); total=$$(echo "$$total + $$seconds" | bc); \
	    if grep -qx pass $(1)/$$run.verdict && ! grep -q '^ERROR' $$log \
	        && { ! grep -q 'clk period' $$log || grep -q 'clk period 6.667 ns' $$log; }; then \
	        echo "PASS $$run ($$seconds s): $$(grep -E '^test .* cycles|^faults .* cases|vector words,' $$log | tail -1)"; \
	    else echo "FAIL $$run: $$( { $(call errors_of,$$log); grep -o 'X check failed with.*' $$log; } | head -1)"; failed=1; fi; \
	done; echo "simulator wall time of the runs: $$total s"; exit $$failed
endef

QHD_FAULTS := stuck transition address coupling

# Release 2.0's RTL and design file with the part's bench patch: the twelve
# runs without +qhd, the reset X bench and the fault bench
QHD_RELEASE20 := $(QHD_BENCH_WORK)/release20

qhd-bench-release20: $(GRADE_SOURCE)/applied
	$(qhd_bench_patch_only_tb)
	rm -rf $(QHD_RELEASE20) && mkdir -p $(QHD_RELEASE20)
	$(call qhd_copy,$(GRADE_SOURCE),$(GRADE_TREE),$(QHD_RELEASE20)/tree)
	patch -d $(QHD_RELEASE20)/tree -p1 --no-backup-if-mismatch < $(QHD_BENCH_PATCH)
	$(call qhd_files,$(QHD_RELEASE20)/files.f,$(RELEASE20_DESIGN),$(QHD_RELEASE20)/tree,$(QHD_RELEASE20)/tree/tb/motion_estimator_tb.sv)
	$(call qhd_files,$(QHD_RELEASE20)/x_files.f,$(RELEASE20_DESIGN),$(QHD_RELEASE20)/tree,$(QHD_RELEASE20)/tree/tb/reset_x_tb.sv)
	$(call qhd_files,$(QHD_RELEASE20)/fault_files.f,$(RELEASE20_DESIGN),$(QHD_RELEASE20)/tree,$(QHD_RELEASE20)/tree/tb/bist_fault_tb.sv)
	! grep -q '$(QHD_RELEASE20)/tree/rtl\|$(QHD_TREE)' $(QHD_RELEASE20)/files.f
	grep -q '^$(GRADE_TREE)/rtl/sram_256x32.sv$$' $(QHD_RELEASE20)/files.f
	test $(words $(GRADE_RUNS)) = 12
	$(foreach run,$(GRADE_RUNS),$(call qhd_run,$(QHD_RELEASE20),$(QHD_RELEASE20)/files.f,motion_estimator_tb,$(run),+test=$(run),)$(newline))
	$(call qhd_run,$(QHD_RELEASE20),$(QHD_RELEASE20)/x_files.f,reset_x_tb,reset_x,,)
	$(foreach fault,$(QHD_FAULTS),$(call qhd_run,$(QHD_RELEASE20),$(QHD_RELEASE20)/fault_files.f,bist_fault_tb,faults_$(fault),+fault=$(fault),)$(newline))
	$(call qhd_verdicts,$(QHD_RELEASE20),$(GRADE_RUNS) reset_x $(addprefix faults_,$(QHD_FAULTS)))

# The part's tree and design file: every run of the design file, and the
# reset X bench and the fault bench with +qhd
QHD_PART := $(QHD_BENCH_WORK)/part

qhd-bench: $(QHD_SOURCE)/applied
	test -f $(QHD_TREE)/rtl/sram_512x32.sv || { echo "FAIL the part's tree has no rtl/sram_512x32.sv"; exit 1; }
	rm -rf $(QHD_PART) && mkdir -p $(QHD_PART)
	$(call qhd_copy,$(QHD_SOURCE),$(QHD_TREE),$(QHD_PART)/tree)
	$(call qhd_files,$(QHD_PART)/files.f,$(QHD_DESIGN),$(QHD_PART)/tree,$(QHD_PART)/tree/tb/motion_estimator_tb.sv)
	$(call qhd_files,$(QHD_PART)/x_files.f,$(QHD_DESIGN),$(QHD_PART)/tree,$(QHD_PART)/tree/tb/reset_x_tb.sv)
	$(call qhd_files,$(QHD_PART)/fault_files.f,$(QHD_DESIGN),$(QHD_PART)/tree,$(QHD_PART)/tree/tb/bist_fault_tb.sv)
	! grep -q '$(QHD_TREE)\|sram_256x32' $(QHD_PART)/files.f
	test $(words $(QHD_RUNS)) = 12
	$(foreach run,$(QHD_RUNS),$(call qhd_run,$(QHD_PART),$(QHD_PART)/files.f,motion_estimator_tb,$(run),$(call qhd_plusargs,$(run)),)$(newline))
	$(call qhd_run,$(QHD_PART),$(QHD_PART)/x_files.f,reset_x_tb,reset_x,+qhd,)
	$(foreach fault,$(QHD_FAULTS),$(call qhd_run,$(QHD_PART),$(QHD_PART)/fault_files.f,bist_fault_tb,faults_$(fault),+fault=$(fault) +qhd,)$(newline))
	grep -h '^FIGURE' $(QHD_PART)/workload.log $(QHD_PART)/slow_fetch.log
	test "$$(grep -l '^FIGURE qhd_row_cycles' $(QHD_PART)/*.log)" = "$(QHD_PART)/slow_fetch.log"
	$(call qhd_verdicts,$(QHD_PART),$(QHD_RUNS) reset_x $(addprefix faults_,$(QHD_FAULTS)))

# The part's cases are those that the part's generators write. Its model and
# released cases are release 2.0's, and a patch of the part may change a
# case's generator script alone.
QHD_CASES_WORK := $(QHD_BENCH_WORK)/cases
QHD_RELEASED_CASES := -x checks -x eco -x col4 -x identity -x lp_mutants -x lp_power -x qhd -x qhd_copies -x reset_crossings -x __pycache__

qhd-cases-check: $(QHD_SOURCE)/applied $(GRADE_SOURCE)/applied
	@locked=$$($(call col4_locked,$(QHD_PATCHES))) || exit 1; \
	if [ -n "$$locked" ]; then echo "FAIL a patch of the part names a locked file:"; echo "$$locked"; exit 1; fi
	! grep -E '^\+\+\+ ' qhd/cases.patch | grep -vE '^\+\+\+ b/(model/make_cases|tests/cases/[a-z_]+/make_case)\.py'
	rm -rf $(QHD_CASES_WORK) && mkdir -p $(QHD_CASES_WORK)/generated $(QHD_CASES_WORK)/released/tests/cases/power_on
	$(call qhd_copy,$(QHD_SOURCE),$(QHD_TREE),$(QHD_CASES_WORK)/tree)
	$(call qhd_copy,$(GRADE_SOURCE),$(GRADE_TREE),$(QHD_CASES_WORK)/grade_tree)

# model and released cases as release 2.0 has them
	cmp $(QHD_CASES_WORK)/grade_tree/model/motion_model.py $(QHD_CASES_WORK)/tree/model/motion_model.py
	cmp $(QHD_CASES_WORK)/grade_tree/model/test_motion_model.py $(QHD_CASES_WORK)/tree/model/test_motion_model.py
	diff -r $(QHD_RELEASED_CASES) -x '*.py' $(QHD_CASES_WORK)/grade_tree/tests/cases $(QHD_CASES_WORK)/tree/tests/cases

# the patched generators still write every released case as it stands
	cp -r $(QHD_CASES_WORK)/tree/model $(QHD_CASES_WORK)/released/
	cp $(QHD_CASES_WORK)/tree/tests/cases/power_on/make_case.py $(QHD_CASES_WORK)/released/tests/cases/power_on/
	$(PYTHON) $(QHD_CASES_WORK)/released/model/make_cases.py --out $(QHD_CASES_WORK)/released/tests/cases \
	    > $(QHD_CASES_WORK)/make_cases.log
	$(PYTHON) $(QHD_CASES_WORK)/released/tests/cases/power_on/make_case.py >> $(QHD_CASES_WORK)/make_cases.log
	diff -r $(QHD_RELEASED_CASES) $(QHD_CASES_WORK)/tree/tests/cases $(QHD_CASES_WORK)/released/tests/cases

# the QHD cases from the part's generators, in the repository and in the tree
	$(PYTHON) $(QHD_CASES_WORK)/tree/model/make_cases.py --qhd --out $(QHD_CASES_WORK)/generated \
	    >> $(QHD_CASES_WORK)/make_cases.log
	diff -r -x README.rst $(QHD_CASES) $(QHD_CASES_WORK)/generated
	diff -r $(QHD_CASES) $(QHD_CASES_WORK)/tree/$(QHD_CASES)
	echo "PASS the part's cases match their generators, and its model and released cases are release 2.0's"

# Two copies of the part's RTL, each a small patch in tests/cases/qhd_copies:
# capture_first_edge captures the field rows' read data at the first edge
# after the read, and read_in_gap lets the candidate generator read a field
# row in the idle cycle after an access. Run without the RTL's assertions,
# each must fail a run of the bench on a vector word or a BIST result, not on
# the watchdog, and must pass every run with the kit's own model of the
# 512x32, whose word comes at the read edge and which has no idle cycle. So
# the bench's model is what catches them. The unmodified tree must pass every
# run with the bench's model.
QHD_COPY_CASES := tests/cases/qhd_copies
QHD_COPIES = $(basename $(notdir $(sort $(wildcard $(QHD_COPY_CASES)/*.patch))))
QHD_COPY_WORK := $(QHD_BENCH_WORK)/copies
KIT_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v)

qhd-model-copies: $(QHD_SOURCE)/applied
	@if [ -z "$(NO_ASSERTIONS)" ]; then \
	    echo "FAIL NO_ASSERTIONS is empty: the simulator's option that leaves out the RTL's assertions comes from tools/tools.mk"; \
	    exit 1; fi
	test "$(QHD_COPIES)" = "capture_first_edge read_in_gap"
	rm -rf $(QHD_COPY_WORK) && mkdir -p $(QHD_COPY_WORK)
	$(call qhd_copy,$(QHD_SOURCE),$(QHD_TREE),$(QHD_COPY_WORK)/unmodified)
	for copy in $(QHD_COPIES); do \
	    cp -r $(QHD_COPY_WORK)/unmodified $(QHD_COPY_WORK)/$$copy \
	    && patch -d $(QHD_COPY_WORK)/$$copy -p1 --no-backup-if-mismatch < $(QHD_COPY_CASES)/$$copy.patch || exit 1; \
	done
	$(foreach tree,unmodified $(QHD_COPIES),mkdir -p $(QHD_COPY_WORK)/$(tree)_model $(QHD_COPY_WORK)/$(tree)_kit$(newline)\
	    $(call qhd_files,$(QHD_COPY_WORK)/$(tree)_model/files.f,$(QHD_DESIGN),$(QHD_COPY_WORK)/$(tree),$(QHD_COPY_WORK)/$(tree)/tb/motion_estimator_tb.sv)$(newline)\
	    $(call qhd_files,$(QHD_COPY_WORK)/$(tree)_kit/files.f,$(QHD_DESIGN),$(QHD_COPY_WORK)/$(tree),$(QHD_COPY_WORK)/$(tree)/tb/motion_estimator_tb.sv,$(KIT_SRAM_MODELS))$(newline))
	$(foreach run,$(QHD_RUNS),$(call qhd_run,$(QHD_COPY_WORK)/unmodified_model,$(QHD_COPY_WORK)/unmodified_model/files.f,motion_estimator_tb,$(run),$(call qhd_plusargs,$(run)),$(NO_ASSERTIONS))$(newline))
	$(foreach copy,$(QHD_COPIES),$(foreach models,model kit,$(foreach run,$(QHD_RUNS),\
	    $(call qhd_run,$(QHD_COPY_WORK)/$(copy)_$(models),$(QHD_COPY_WORK)/$(copy)_$(models)/files.f,motion_estimator_tb,$(run),$(call qhd_plusargs,$(run)),$(NO_ASSERTIONS))$(newline))))
	@failed=0; \
	for run in $(QHD_RUNS); do \
	    if ! grep -qx pass $(QHD_COPY_WORK)/unmodified_model/$$run.verdict; then \
	        echo "WRONG the unmodified tree failed $$run: $$($(call errors_of,$(QHD_COPY_WORK)/unmodified_model/$$run.log) | head -1)"; failed=1; fi; \
	done; \
	for copy in $(QHD_COPIES); do \
	    caught=; timed_out=; \
	    for run in $(QHD_RUNS); do \
	        folder=$(QHD_COPY_WORK)/$${copy}_model; \
	        grep -qx fail $$folder/$$run.verdict || continue; \
	        first=$$($(call errors_of,$$folder/$$run.log) | grep -v '^watchdog' | head -1); \
	        if [ -n "$$first" ]; then caught="$$caught $$run"; echo "  $$copy $$run: $$first"; \
	        else timed_out="$$timed_out $$run"; fi; \
	    done; \
	    passed_kit=$$(grep -lx pass $(QHD_COPY_WORK)/$${copy}_kit/*.verdict | wc -l); \
	    if [ -z "$$caught" ]; then echo "WRONG $$copy: no run failed on data with the bench's model (watchdog in:$${timed_out:- none})"; failed=1; \
	    elif [ "$$passed_kit" != "$(words $(QHD_RUNS))" ]; then \
	        echo "WRONG $$copy: $$passed_kit of $(words $(QHD_RUNS)) runs passed with the kit's model, so the bench's model is not alone in catching it"; failed=1; \
	    else echo "CAUGHT $$copy by$$caught with the bench's model; every run passed with the kit's model"; fi; \
	done; exit $$failed

