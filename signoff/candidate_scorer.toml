include = "signoff/candidate_scorer.limits.toml"
design = "designs/candidate_scorer.json"

[files]
synth = "build/scorer/synth.v"
def = "build/scorer/final.def"
gds = "build/scorer/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/candidate_scorer_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/candidate_scorer_scan_shift.sdc"]

# Memory BIST runs the March controller on the core clock with scan off,
# which is the functional mode's timing.
[[mode]]
name = "bist"
sdc = ["constraints/candidate_scorer_func.sdc"]

# Port budgets
# Every partition port is registered at its pin, and the top keeps 60% of
# the period for its own side of each port.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Window banks
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Field-row SRAMs of the top, built around the partition by its bench
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
