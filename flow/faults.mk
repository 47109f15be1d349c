# Memory BIST against an injected SRAM fault on the final netlists: make bist-faults
# The netlists can be given on the command line, as for the scan and reset checks.

.PHONY: bist-faults bist-faults-top bist-faults-partition

FAULTS := build/faults
FAULT_TOP_NETLIST ?= build/top/final.v
FAULT_PARTITION_NETLIST ?= build/scorer/final.v
FAULT_MODEL ?= tb/sram_fault_model.sv
FAULT_BENCH ?= tb/bist_fault_tb.sv
FAULT_DESIGN ?= design.json
BENCH_PERIOD ?= 7.272
# Plusargs that a product's bench takes in every run, such as the QHD part's +qhd
FAULT_PLUSARGS ?=
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The top's RTL less the partition, whose netlist stands in its place
TOP_RTL_WITHOUT_PARTITION = $(filter-out %rtl/candidate_scorer.sv,$(shell $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("$(FAULT_DESIGN)"))["files"]))'))

# fault_run NAME,DESIGN FILES,PLUSARGS
# The bench holds scan_en, test_mode and scan_in low. A run passes only with
# BENCH PASS as its last line and no error before it.
define fault_run
	for netlist in $(filter %.v,$(2)); do test -f $$netlist || { echo "FAIL netlist $$netlist not found"; exit 1; }; done
	rm -rf $(FAULTS)/$(1) && mkdir -p $(FAULTS)/$(1)
	{ echo "+define+FUNCTIONAL"; for file in $(KIT_CELL_MODELS) $(FAULT_MODEL) $(2) $(FAULT_BENCH); do echo $$file; done; } \
	    > $(FAULTS)/$(1)/files.f
	$(NETLIST_SIMULATE) $(call bench_run,$(FAULTS)/$(1)/files.f,bist_fault_tb,1) $(3) $(FAULT_PLUSARGS) +period_ns=$(BENCH_PERIOD) \
	    > $(FAULTS)/$(1)/sim.log 2>&1 || { tail -20 $(FAULTS)/$(1)/sim.log; exit 1; }
	grep -E '^(fault|BIST|ERROR)' $(FAULTS)/$(1)/sim.log
	tail -1 $(FAULTS)/$(1)/sim.log | grep -qx 'BENCH PASS' && ! grep -q '^ERROR' $(FAULTS)/$(1)/sim.log \
	    || { echo "FAIL BIST fault run $(1)"; tail -3 $(FAULTS)/$(1)/sim.log; exit 1; }
	echo "PASS BIST fault run $(1)"
endef

# Top: its netlist with the partition's netlist in each copy's place, and an
# inversion coupling fault in the current field row (BIST_RESULT bit 3)
bist-faults-top:
	$(call fault_run,top,$(FAULT_TOP_NETLIST) $(FAULT_PARTITION_NETLIST),+fault=coupling +site=3)

# Partition: its netlist in the top's RTL, and a transition fault in bank 1
# of partition 2 (BIST_RESULT bit 6)
bist-faults-partition:
	$(call fault_run,partition,$(TOP_RTL_WITHOUT_PARTITION) $(FAULT_PARTITION_NETLIST),+fault=transition +site=9)

bist-faults: bist-faults-top bist-faults-partition
