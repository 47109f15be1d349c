# The partition of the low-power part (release 4.0), laid out afresh at 7.272 ns
include = "signoff/candidate_scorer_lp.limits.toml"
design = "lowpower/candidate_scorer.json"

[files]
synth = "build/lp/scorer/synth.v"
def = "build/lp/scorer/final.def"
gds = "build/lp/scorer/final.gds"

# The extra rules of the kit's deck run on one core and are left out, as at
# a release of a block over 10,000 cells.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/candidate_scorer_lp_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/candidate_scorer_lp_scan_shift.sdc"]

# Memory BIST runs the March controller on the core clock with scan off,
# which is the functional mode's timing.
[[mode]]
name = "bist"
sdc = ["constraints/candidate_scorer_lp_func.sdc"]

# Port budgets
# Every partition port is registered at its pin, and the top keeps 60% of
# the period for its own side of each port. In scan shift the scan pins keep
# 75%, because the top's scan ports already give the tester 60% and the top's
# route comes on top of that.
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]

[[timing.port]]
name = "test_mode"
modes = ["scan_shift"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Window banks, with a model that behaves as the kit's until the fault bench
# sets a fault
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/lp/src/tree/tb/sram_fault_model.sv"]

# The banks' read data carries a capacitance limit of 6.4e-14 pF in their
# Liberty, which no load meets. The SDC holds these pins to 64 fF, the top of
# the load range of the banks' own delay tables.
[[timing.macro_pin]]
name = ["u_bank_*.u_macro/A_DOUT*"]
reason = "the bank Liberty's read-data capacitance limit is given in farads against a pF unit, so no cell meets it; the SDC sets 64 fF, the range of the bank's delay tables"

# Field-row SRAMs of the top, built around the partition by its bench
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/lp/src/tree/tb/sram_fault_model.sv"]

# The block position's upper bits come in on the shared broadcast bus, but
# inside the window only its word column (blk_x[3:0]) selects anything.
[[allow]]
what = "unread_input"
names = ["blk_x[4]", "blk_x[5]", "blk_x[6]", "blk_x[7]"]
reason = "the window is addressed by the block's word column alone, blk_x[3:0]; the upper bits are part of the shared block-position bus"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and stitched after placement, and the RTL holds scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through the partition's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the flops' resets straight from rst_n"

# Memory BIST against one injected fault at a time in each SRAM of the top
# and of every copy, built as the bench of the level above
[[extra_bench]]
top = "bist_fault_tb"
files = ["build/lp/src/tree/rtl/block_sequencer.sv", "build/lp/src/tree/rtl/broadcast_stage.sv", "build/lp/src/tree/rtl/candidate_generator.sv", "build/lp/src/tree/rtl/core_registers.sv",
    "build/lp/src/tree/rtl/current_block_buffer.sv", "build/lp/src/tree/rtl/field_rows.sv", "build/lp/src/tree/rtl/response_buffer.sv", "build/lp/src/tree/rtl/ring_slave.sv", "build/lp/src/tree/rtl/sram_256x32.sv",
    "build/lp/src/tree/rtl/top_bist.sv", "build/lp/src/tree/rtl/vector_output.sv", "build/lp/src/tree/rtl/window_loader.sv", "build/lp/src/tree/rtl/winner_select.sv", "build/lp/src/tree/rtl/gated_stage.sv", "build/lp/src/tree/rtl/motion_estimator.sv",
    "build/lp/src/tree/tb/bist_fault_tb.sv"]
plusargs = ["+fault=stuck", "+fault=transition", "+fault=address", "+fault=coupling"]

# Coverage: branches that no input reaches
[[coverage.exclude]]
module = "gain_divider"
text = ["offset_full > 10'sd255"]
reason = "offset_full is an 8-bit mean less a product that is never negative, so it cannot exceed 255"

# The part is a drop-in, so the partition keeps release 1.2's outline, and
# with it its pins and ports, to which the top's arms are drawn
[frozen]
start = "build/eco1/scorer/final.def"
keep = ["outline", "pins", "ports"]
reason = "the low-power part replaces release 1.2 in the same chip floorplan, so the partition's outline, which sets the top's channels and arms, stays release 1.2's, and its pins stay where release 1.2's top reaches them"
