# Reset crossing bench on every product's tree, included by the Makefile after
# qhd_bench.mk: make reset-bench, or make reset-bench RESET_BENCH_WITH=verilator
# for the same runs in Verilator

.PHONY: reset-bench

RESET_BENCH ?= build/reset_bench
RESET_BENCH_FILE ?= tb/reset_crossing_tb.sv
RESET_BENCH_WITH ?= simulator
RESET_BENCH_TESTS := ring_tail_read ring_tail_write ring_first_frame ring_frame_in_reset bist_result_reset por_tail_read por_tail_write por_first_frame ring_short_pending ring_short_commit ring_long_pending ring_long_commit
RESET_BENCH_PRODUCTS := eco1 g150 col4 lp qhd

# Each product's design file, patched sources and tree
RESET_BENCH_DESIGN_eco1 := eco/motion_estimator.json
RESET_BENCH_SOURCE_eco1 = $(ECO_SOURCE)
RESET_BENCH_TREE_eco1 = $(ECO_TREE)
RESET_BENCH_DESIGN_g150 := grade150/motion_estimator.json
RESET_BENCH_SOURCE_g150 = $(GRADE_SOURCE)
RESET_BENCH_TREE_g150 = $(GRADE_TREE)
RESET_BENCH_DESIGN_col4 := col4/motion_estimator.json
RESET_BENCH_SOURCE_col4 = $(COL4_SOURCE)
RESET_BENCH_TREE_col4 = $(COL4_TREE)
RESET_BENCH_DESIGN_lp := lowpower/motion_estimator.json
RESET_BENCH_SOURCE_lp = $(LP_SOURCE)
RESET_BENCH_TREE_lp = $(LP_TREE)
RESET_BENCH_DESIGN_qhd := qhd/motion_estimator.json
RESET_BENCH_SOURCE_qhd = $(QHD_SOURCE)
RESET_BENCH_TREE_qhd = $(QHD_TREE)

# Verilator builds the bench as sign-off does (--binary --timing), here from
# a random start of every flop and memory
RESET_BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -j 4 --x-assign unique --x-initial unique
RESET_BENCH_VERILATOR_RUN := +verilator+rand+reset+2 +verilator+seed+1

# reset_bench_files LIST,DESIGN JSON,TREE: the kit's cell models, the tree's
# SRAM models with the fault package, the design's RTL taken from TREE, and
# the bench. The bench is the same on every product, so the repository's copy
# is used, which also holds before a product's tree has been rebuilt with it.
define reset_bench_files
	{ echo '+define+FUNCTIONAL'; for model in $(KIT_CELL_MODELS) $(3)/tb/sram_fault_model.sv; do echo $$model; done; \
	  $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2) \
	      | sed 's#^.*/src/tree/#$(3)/#'; \
	  echo $(RESET_BENCH_FILE); } > $(1)
	for file in $$(grep -v '^+' $(1)); do test -f $$file || { echo "FAIL $$file not found"; exit 1; }; done
endef

# reset_bench_run FOLDER,NAME,COMMAND: writes pass, fail or none to
# NAME.verdict and the wall time to NAME.seconds. A pass needs exit 0, one
# verdict line BENCH PASS and no error, and a fail one verdict line BENCH FAIL
# and a non-zero exit. Anything else is no verdict.
define reset_bench_run
	status=0; /usr/bin/time -f %e -o $(1)/$(2).seconds $(3) > $(1)/$(2).log 2>&1 || status=$$?; \
	verdicts=$$(grep -cx 'BENCH PASS\|BENCH FAIL' $(1)/$(2).log || true); \
	if [ $$verdicts = 1 ] && [ $$status = 0 ] && grep -qx 'BENCH PASS' $(1)/$(2).log && ! grep -q '^ERROR' $(1)/$(2).log; then \
	    echo pass > $(1)/$(2).verdict; \
	elif [ $$verdicts = 1 ] && [ $$status != 0 ] && grep -qx 'BENCH FAIL' $(1)/$(2).log; then echo fail > $(1)/$(2).verdict; \
	else echo none > $(1)/$(2).verdict; fi
endef

# reset_bench_product PRODUCT: a stable copy of the product's tree, its file
# list, and every test at the design's first clock period
define reset_bench_product
	rm -rf $(RESET_BENCH)/$(1)/$(RESET_BENCH_WITH) && mkdir -p $(RESET_BENCH)/$(1)/$(RESET_BENCH_WITH)
	$(call qhd_copy,$(RESET_BENCH_SOURCE_$(1)),$(RESET_BENCH_TREE_$(1)),$(RESET_BENCH)/$(1)/$(RESET_BENCH_WITH)/tree)
	$(call reset_bench_files,$(RESET_BENCH)/$(1)/$(RESET_BENCH_WITH)/files.f,$(RESET_BENCH_DESIGN_$(1)),$(RESET_BENCH)/$(1)/$(RESET_BENCH_WITH)/tree)
	$(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	    $(RESET_BENCH_DESIGN_$(1)) > $(RESET_BENCH)/$(1)/$(RESET_BENCH_WITH)/period_ns
	$(if $(filter verilator,$(RESET_BENCH_WITH)),$(call reset_bench_build,$(RESET_BENCH)/$(1)/verilator))
	period=$$(cat $(RESET_BENCH)/$(1)/$(RESET_BENCH_WITH)/period_ns); \
	for test in $(RESET_BENCH_TESTS); do \
	    $(call reset_bench_run,$(RESET_BENCH)/$(1)/$(RESET_BENCH_WITH),$$test,$(call reset_bench_command_$(RESET_BENCH_WITH),$(RESET_BENCH)/$(1)/$(RESET_BENCH_WITH))); \
	done
endef

define reset_bench_build
	$(RESET_BENCH_VERILATOR) -f $(1)/files.f --top-module reset_crossing_tb -Mdir $(1)/obj -o reset_crossing \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# reset_bench_command_SIMULATOR FOLDER: one run, with the first clock's
# period last, as sign-off adds it
reset_bench_command_simulator = $(SIMULATE) $(call bench_run,$(1)/files.f,reset_crossing_tb,1) +test=$$test +period_ns=$$period
reset_bench_command_verilator = $(1)/obj/reset_crossing $(RESET_BENCH_VERILATOR_RUN) +test=$$test +period_ns=$$period

reset-bench: $(foreach product,$(RESET_BENCH_PRODUCTS),$(RESET_BENCH_SOURCE_$(product))/applied)
	@case "$(RESET_BENCH_WITH)" in simulator|verilator) ;; \
	    *) echo "FAIL RESET_BENCH_WITH is '$(RESET_BENCH_WITH)', not simulator or verilator"; exit 1;; esac
	$(foreach product,$(RESET_BENCH_PRODUCTS),$(call reset_bench_product,$(product))$(newline))
	@failed=0; total=0; \
	for product in $(RESET_BENCH_PRODUCTS); do \
	    folder=$(RESET_BENCH)/$$product/$(RESET_BENCH_WITH); \
	    for test in $(RESET_BENCH_TESTS); do \
	        log=$$folder/$$test.log; seconds=$$(tail -1 $$folder/$$test.seconds); total=$$(echo "$$total + $$seconds" | bc); \
	        case $$(cat $$folder/$$test.verdict) in \
	            pass) echo "PASS $$product $$test ($$seconds s): $$(grep '^test .* checks' $$log)";; \
	            fail) echo "FAIL $$product $$test ($$seconds s): $$(sed -n 's/^ERROR at [0-9.]* ns: //p' $$log | head -1)"; failed=1;; \
	            *) echo "FAIL $$product $$test: no verdict of the bench, see $$log"; tail -3 $$log; failed=1;; \
	        esac; \
	    done; \
	done; echo "$(RESET_BENCH_WITH) wall time of the runs: $$total s"; exit $$failed
