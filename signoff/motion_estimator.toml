include = "signoff/motion_estimator.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/motion_estimator_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/motion_estimator_scan_shift.sdc"]

# Memory BIST runs the March controllers on the core clock with scan off,
# which is the functional mode's timing.
[[mode]]
name = "bist"
sdc = ["constraints/motion_estimator_func.sdc"]

# Port budgets beside the specification's
# In scan shift the scan ports carry 60% of their clock's period from the
# tester, like the partition's ports.
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "test_mode"
modes = ["scan_shift"]
input_pct = [0.0, 60.0]

# In functional use and BIST the scan ports carry no data. They keep 10% of
# the period outside, the budget that the layout times them to.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_pct = [0.0, 10.0]

# In scan shift the functional ports keep their functional delays, which are
# all at least the pixel input's 3.27 ns and carry no shift data.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.27]
output_ns = [0.0, 3.27]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Current-block and field-row SRAMs, and the window banks inside each partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The four scorer copies are one hardened partition
[[macro]]
name = "candidate_scorer"
lef = "build/scorer_views/candidate_scorer.lef"
gds = "build/scorer/final.gds"
lib = { slow = "build/scorer_views/candidate_scorer_slow.lib", typical = "build/scorer_views/candidate_scorer_typ.lib", fast = "build/scorer_views/candidate_scorer_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and stitched after placement, and the RTL holds scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "both resets are asserted asynchronously and released through a reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the flops' resets straight from the pins"

# Ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_slave.commit_request", "u_ring_slave.bist_request"]
reason = "four-phase requests from the ring into the core, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.commit_acknowledge", "u_core_registers.bist_acknowledge"]
reason = "four-phase acknowledges from the core into the ring, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave.held_frame_size", "u_ring_slave.held_ref_base", "u_ring_slave.held_ref_stride", "u_ring_slave.held_field_base", "u_ring_slave.held_field_stride", "u_ring_slave.held_cost_weights"]
reason = "the held register set stays still while a commit is pending, and the core loads it only after the synchronized commit request"
