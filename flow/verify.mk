# Scan shift and reset checks: make scan-check, make x-check
# The netlists can be given on the command line, such as
# PARTITION_NETLIST=build/scorer/final.v once the partition is routed.
VERIFY := build/verify
PARTITION_NETLIST ?= build/scorer/placed.v
TOP_NETLIST ?= build/top/placed.v

.PHONY: scan-check x-check

scan-check:
	$(PYTHON) scripts/scan_shift.py $(PARTITION_NETLIST) --out $(VERIFY)/scan_partition \
	    --simulate "$(NETLIST_SIMULATE) $(BENCH_ARGUMENTS)"
	$(PYTHON) scripts/scan_shift.py $(TOP_NETLIST) --out $(VERIFY)/scan_top \
	    --simulate "$(NETLIST_SIMULATE) $(BENCH_ARGUMENTS)"

# The top's netlist holds the partitions as black boxes, so it runs with the
# partition's netlist in their place. Each seed gives other random inputs.
X_SEEDS ?= 1 2 3
X_BENCH ?= tb/reset_x_tb.sv
X_TOP_DESIGN ?= design.json
X_PARTITION_DESIGN ?= designs/candidate_scorer.json
# A bench that takes its period from +period_ns runs at the grade's with this
X_PERIOD_ARGUMENT ?=
# and a bench that takes its column count from a define, with this
X_DEFINES ?=
x_options = --bench $(X_BENCH) --design $(X_$(1)_DESIGN) $(addprefix --define ,$(X_DEFINES))

x-check:
	for seed in $(X_SEEDS); do \
	    $(PYTHON) scripts/reset_x_check.py --level top --seed $$seed --out $(VERIFY)/x_top_rtl_$$seed $(call x_options,TOP) \
	        --simulate "$(CHECK_SIMULATE) $(BENCH_ARGUMENTS) $(X_PERIOD_ARGUMENT)"; \
	    $(PYTHON) scripts/reset_x_check.py --level partition --seed $$seed --out $(VERIFY)/x_partition_rtl_$$seed $(call x_options,PARTITION) \
	        --simulate "$(CHECK_SIMULATE) $(BENCH_ARGUMENTS) $(X_PERIOD_ARGUMENT)"; \
	    $(PYTHON) scripts/reset_x_check.py --level partition --seed $$seed --netlist $(PARTITION_NETLIST) $(call x_options,PARTITION) \
	        --out $(VERIFY)/x_partition_netlist_$$seed --simulate "$(NETLIST_SIMULATE) $(BENCH_ARGUMENTS) $(X_PERIOD_ARGUMENT)"; \
	    $(PYTHON) scripts/reset_x_check.py --level top --seed $$seed --netlist $(TOP_NETLIST) $(PARTITION_NETLIST) $(call x_options,TOP) \
	        --out $(VERIFY)/x_top_netlist_$$seed --simulate "$(NETLIST_SIMULATE) $(BENCH_ARGUMENTS) $(X_PERIOD_ARGUMENT)"; \
	done
