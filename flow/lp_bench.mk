# The low-power part's bench patch on release 1.2's RTL, included by the
# Makefile after lp.mk: make lp-bench-release12, make lp-bench-mutants

.PHONY: lp-bench-release12 lp-bench-mutants

LP_BENCH_PATCH := lowpower/bench.patch
LP_BENCH_WORK := $(LP)/bench_work
LP_RELEASE12 := $(LP_BENCH_WORK)/release12

# The patch may touch the bench alone
define lp_bench_patch_only_tb
	test -s $(LP_BENCH_PATCH)
	! grep -E '^(\+\+\+|---) ' $(LP_BENCH_PATCH) | grep -vE '^(\+\+\+ b|--- a)/tb/'
endef

# Release 1.2's tree and design file with the part's bench patch: every run of
# the top's list and the reset X bench pass, and the FRAME_COUNT check runs
lp-bench-release12: $(ECO_SOURCE)/applied
	$(lp_bench_patch_only_tb)
	rm -rf $(LP_RELEASE12) && mkdir -p $(LP_RELEASE12)
	$(call eco_copy,$(LP_RELEASE12)/tree)
	patch -d $(LP_RELEASE12)/tree -p1 --no-backup-if-mismatch < $(LP_BENCH_PATCH)
	$(call eco_files,$(LP_RELEASE12)/files.f,eco/motion_estimator.json,$(LP_RELEASE12)/tree,$(LP_RELEASE12)/tree/tb/motion_estimator_tb.sv)
	$(call eco_files,$(LP_RELEASE12)/x_files.f,eco/motion_estimator.json,$(LP_RELEASE12)/tree,$(LP_RELEASE12)/tree/tb/reset_x_tb.sv)
	test $(words $(ECO_RUNS)) = 12
	$(foreach run,$(ECO_RUNS),$(call eco_run,$(LP_RELEASE12),$(LP_RELEASE12)/files.f,motion_estimator_tb,$(run),+test=$(run))$(newline))
	$(call eco_run,$(LP_RELEASE12),$(LP_RELEASE12)/x_files.f,reset_x_tb,reset_x,)
	failed=0; for run in $(ECO_RUNS) reset_x; do \
	    log=$(LP_RELEASE12)/$$run.log; \
	    if grep -qx pass $(LP_RELEASE12)/$$run.verdict && ! grep -q '^ERROR' $$log; then \
	        echo "PASS $$run: $$(grep -E '^test .* cycles|vector words' $$log | tail -1)"; \
	    else echo "FAIL $$run: $$($(call errors_of,$$log) | head -1)"; failed=1; fi; \
	done; \
	checked=$$(grep -l '^FRAME_COUNT [0-9]* at the third ring edge' $(LP_RELEASE12)/*.log | wc -l); \
	echo "FRAME_COUNT after the last frame read in $$checked runs"; \
	[ "$$checked" -gt 0 ] || failed=1; exit $$failed

# Release 1.2's survivors of R6, each a small patch of the RTL in
# tests/cases/lp_mutants, run with the patched bench. The runs that must fail
# are listed in expected.txt. A run fails only on the bench's own errors or
# verdict. An assertion of the RTL is listed but does not count, because
# sign-off's mutant check builds the bench without the RTL's assertions.
LP_MUTANT_CASES := tests/cases/lp_mutants
LP_MUTANTS := $(basename $(notdir $(sort $(wildcard $(LP_MUTANT_CASES)/*.patch))))
LP_MUTANT_WORK := $(LP_BENCH_WORK)/mutants

lp-bench-mutants: lp-bench-release12
	test -n "$(LP_MUTANTS)"
	rm -rf $(LP_MUTANT_WORK) && mkdir -p $(LP_MUTANT_WORK)
	for mutant in $(LP_MUTANTS); do \
	    folder=$(LP_MUTANT_WORK)/$$mutant; \
	    mkdir -p $$folder && cp -r $(LP_RELEASE12)/tree $$folder/tree || exit 1; \
	    patch -d $$folder/tree -p1 --no-backup-if-mismatch < $(LP_MUTANT_CASES)/$$mutant.patch || exit 1; \
	    for list in files x_files; do \
	        sed -e "s#$(abspath $(LP_RELEASE12))/tree/#$(abspath $(LP_MUTANT_WORK))/$$mutant/tree/#" \
	            -e "s#$(LP_RELEASE12)/tree/#$$folder/tree/#" $(LP_RELEASE12)/$$list.f > $$folder/$$list.f; \
	        ! grep -q '$(LP_RELEASE12)/' $$folder/$$list.f || exit 1; \
	    done; \
	    for run in $(ECO_RUNS) reset_x; do \
	        if [ $$run = reset_x ]; then list=x_files; top=reset_x_tb; args=; \
	        else list=files; top=motion_estimator_tb; args=+test=$$run; fi; \
	        $(SIMULATE) $(call bench_run,$$folder/$$list.f,$$top,1) $$args $(ECO_PERIOD) > $$folder/$$run.log 2>&1 || true; \
	        if grep -Eq '^(ERROR at |X check failed with)' $$folder/$$run.log || tail -1 $$folder/$$run.log | grep -qx 'BENCH FAIL'; then \
	            echo fail > $$folder/$$run.verdict; \
	        elif tail -1 $$folder/$$run.log | grep -Eqx 'BENCH PASS|X CHECK PASS'; then echo pass > $$folder/$$run.verdict; \
	        else echo "FAIL $$mutant $$run: no verdict of the bench, see $$folder/$$run.log"; tail -5 $$folder/$$run.log; exit 1; fi; \
	    done; \
	done
	failed=0; for mutant in $(LP_MUTANTS); do \
	    folder=$(LP_MUTANT_WORK)/$$mutant; \
	    if grep -q 'mutant_on' $(LP_MUTANT_CASES)/$$mutant.patch && ! grep -q '^mutant on in ' $$folder/workload.log; then \
	        echo "WRONG $$mutant: the mutant is not on in any instance"; failed=1; continue; fi; \
	    caught=; asserted=; \
	    for run in $(ECO_RUNS) reset_x; do \
	        if grep -qx fail $$folder/$$run.verdict; then caught="$$caught $$run"; \
	            echo "  $$mutant $$run: $$( { $(call errors_of,$$folder/$$run.log); grep -o 'X check failed with.*' $$folder/$$run.log; } | head -1)"; fi; \
	        if grep -q '^ERROR: .*\.sv:[0-9]*:' $$folder/$$run.log; then asserted="$$asserted $$run"; fi; \
	    done; \
	    caught=$$(echo $$caught); \
	    if ! grep -Eq "^$$mutant( |$$)" $(LP_MUTANT_CASES)/expected.txt; then echo "WRONG $$mutant: not in expected.txt"; failed=1; continue; fi; \
	    expected=$$(grep -E "^$$mutant( |$$)" $(LP_MUTANT_CASES)/expected.txt | cut -s -d' ' -f2- | xargs); \
	    if [ "$$caught" != "$$expected" ]; then echo "WRONG $$mutant: failed in '$$caught', expected '$$expected'"; failed=1; \
	    elif [ -n "$$caught" ]; then echo "KILLED $$mutant by $$caught"; \
	    else echo "SURVIVES $$mutant, as expected$${asserted:+, with an RTL assertion failing in$$asserted}"; fi; \
	done; exit $$failed
