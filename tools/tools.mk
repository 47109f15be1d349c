# Tool commands and options, included by the Makefile

SYNTH_THREADS := 4
LAYOUT_THREADS := 8

# Synthesis
SYNTHESIZE := gatesyn tools/synth.tcl
SYNTH_REFERENCE := gatesyn ref
export SYNTH_THREADS

# Layout, timing reports and the early sign-off DEF
LAYOUT := laypnr -threads $(LAYOUT_THREADS) -exit
# The layout tool's own commands behind the names of the top's scripts
export LAYOUT_HOOKS := tools/layout_hooks.tcl
# The layout tool's own hold repair option that adds cells only at ends that
# still miss their margin, for layout settings that ask for the fewest hold
# cells (the low-power part's)
export HOLD_REPAIR_FEWEST := -hold_missed_only

# Equivalence of a netlist with the RTL
# equivalence_check FOLDER,TOP,RTL,LIBS,NETLIST,STAGES,REMOVED_OUTPUT,CLOCKS,INPUTS_HELD_LOW
# The checker refuses paths through links and inputs in its own folder, so
# FOLDER must be a real path and the inputs go one level below it.
define equivalence_check
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(2) $(foreach lib,$(4),--lib $(lib)) --remove-port $(7) \
	    -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp $(5) $(1)/in/netlist.v
	cp -r $(6) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(8)))]"; \
	  echo "constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(foreach input,$(9),$(input):0)))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(SYNTH_THREADS)"; } > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > check.log 2>&1 || { tail -30 check.log; exit 1; }
endef
comma := ,
space := $(empty) $(empty)

TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

# Four-state simulation of one testbench run
SIMULATE := poppy sim --threads 1
# The simulator's option that leaves out the RTL's assertions, so that only
# the bench's checks judge a run
NO_ASSERTIONS := --no-assert

# Four-state simulation of a check's own bench, on RTL or on a netlist with
# the kit's cell models (paths and timing checks off)
CHECK_SIMULATE := poppy sim --threads 2
NETLIST_SIMULATE := poppy sim --threads 2 -nospecify

# The simulator's arguments for a bench from a file list, which the checks'
# scripts and make rules fill in: bench_run FILE LIST,TOP,SEED
BENCH_ARGUMENTS := -f {files} --top {top} --seed {seed}
bench_run = $(subst {seed},$(3),$(subst {top},$(2),$(subst {files},$(1),$(BENCH_ARGUMENTS))))

# Flat timing sessions of the sign-off checks, one thread each
FLAT_TIMING := laypnr -threads 1 -exit
