# The top of the 150 MHz grade, laid out afresh at 6.667 ns
include = "signoff/motion_estimator_150.limits.toml"
design = "grade150/motion_estimator.json"

[files]
synth = "build/g150/top/synth.v"
def = "build/g150/top/final.def"
gds = "build/g150/top/final.gds"

# The extra rules of the kit's deck run on one core and are left out, as at
# a release of a block over 10,000 cells. On this die they ran for over 40
# minutes in the whole run of T7.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/motion_estimator_150_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/motion_estimator_150_scan_shift.sdc"]

# Memory BIST runs the March controllers on the core clock with scan off,
# which is the functional mode's timing.
[[mode]]
name = "bist"
sdc = ["constraints/motion_estimator_150_func.sdc"]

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

# In scan shift the functional ports carry no shift data and keep their
# functional delays. The fetch port keeps its delays from the clock pin, as in
# functional use, because its registers hang on the early branch of the tree;
# a budget against the pin can only come from the specification's limits, so
# no entry here names it.
[[timing.port]]
name = "pix_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "vec_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

[[timing.port]]
name = "ring_in_*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["scan_shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Fetch port registers
# The fetch port's delays count from the clock pin, so its registers hang on
# an early branch of the tree beside the west pins, about 2 ns ahead of the
# mean arrival, which is set late by the partitions' insertion delay.
[[timing.offset]]
name = ["u_window_loader.response_data*", "u_window_loader.response_valid*", "u_window_loader.ref_req_addr*", "u_window_loader.ref_req_valid*", "u_window_loader.taken*", "u_window_loader.queue_count*", "u_window_loader.queue_read*"]
reason = "the fetch port's budgets count from the clock pin, so the registers that its inputs reach and those that drive its outputs are clocked from an early branch beside the west pins"

# Current-block and field-row SRAMs, and the window banks inside each partition.
# Their model behaves as the kit's until the fault bench sets a fault.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/g150/src/tree/tb/sram_fault_model.sv"]

# The current-block SRAMs' read data carries a capacitance limit of 6.4e-14 pF
# in their Liberty, which no load meets. The SDC holds these pins to 64 fF,
# the kit's own limit for the macro.
[[timing.macro_pin]]
name = ["u_current_block_buffer.g_block_sram*.u_block.u_macro/A_DOUT*"]
reason = "the SRAM Liberty's read-data capacitance limit is given in farads against a pF unit, so no cell meets it; the SDC sets 64 fF, the kit's own limit for this macro"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/g150/src/tree/tb/sram_fault_model.sv"]

# The four scorer copies are one hardened partition, with the hand-off views
# of its routed database and the report of its own whole sign-off run
[[macro]]
name = "candidate_scorer"
lef = "build/g150/scorer/handoff/candidate_scorer.lef"
gds = "build/g150/scorer/final.gds"
lib = { slow = "build/g150/scorer/handoff/candidate_scorer_slow.lib", typical = "build/g150/scorer/handoff/candidate_scorer_typ.lib", fast = "build/g150/scorer/handoff/candidate_scorer_fast.lib" }
report = "build/g150/signoff_scorer/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and stitched after placement, and the RTL holds scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "por_n"]
modes = ["func", "bist"]
reason = "the resets are asserted asynchronously and released through a reset synchronizer in each domain that they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "por_n"]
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

# Core status into the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_block_sequencer.frame_busy", "u_top_bist.done", "u_top_bist.failed", "u_top_bist.running"]
reason = "level status bits from the core into the ring's status register, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_block_sequencer.frame_count_toggle"]
reason = "the core flips the toggle with each frame count, and the ring takes it through a two-stage synchronizer"

# The core's count and result are sampled in every ring cycle, with no
# qualifier, so the check can't verify the scheme, and the bench can't reach a
# sample that mixes bits. scripts/reset_crossings.py lists the same crossing.
[[crossing]]
scheme = "other"
from = ["u_block_sequencer.frame_count", "u_top_bist.result"]
to = ["u_ring_slave.count_sample", "u_ring_slave.result_sample"]
reason = "the ring samples the core's frame count and BIST result in every ring cycle and loads its copies only from two samples in a row that agree. A sample taken while the core changes a value, or while a core reset clears it, can mix old and new bits, but two samples in a row agree only on a value that the core held"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.bist_refused"]
to = ["u_ring_slave.bist_start_refused"]
reason = "bist_refused is set with the BIST acknowledge and held until the request falls, and the ring reads it only while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave.held_frame_size", "u_ring_slave.held_ref_base", "u_ring_slave.held_ref_stride", "u_ring_slave.held_field_base", "u_ring_slave.held_field_stride", "u_ring_slave.held_cost_weights"]
reason = "the held register set stays still while a commit is pending, and the core loads it only after the synchronized commit request"

# Memory BIST against one injected fault at a time in each of the twelve
# SRAMs: stuck-at, transition, address and inversion coupling faults
[[extra_bench]]
top = "bist_fault_tb"
files = ["build/g150/src/tree/tb/bist_fault_tb.sv"]
plusargs = ["+fault=stuck", "+fault=transition", "+fault=address", "+fault=coupling"]

# Ring frames that begin in a ring or power-on reset, and STATUS against
# BIST_RESULT across a core reset
[[extra_bench]]
top = "reset_crossing_tb"
files = ["build/g150/src/tree/tb/reset_crossing_tb.sv"]
plusargs = ["+test=ring_tail_read", "+test=ring_tail_write", "+test=ring_first_frame", "+test=ring_frame_in_reset", "+test=bist_result_reset", "+test=por_tail_read", "+test=por_tail_write", "+test=por_first_frame", "+test=ring_short_pending", "+test=ring_short_commit", "+test=ring_long_pending", "+test=ring_long_commit"]

# Coverage: branches that no input reaches
[[coverage.exclude]]
module = "gain_divider"
text = ["offset_full > 10'sd255"]
reason = "offset_full is an 8-bit mean less a product that is never negative, so it cannot exceed 255"

[[coverage.exclude]]
module = "candidate_generator"
text = ["if (COLUMNS == 8) begin"]
reason = "COLUMNS is 8 in the partition's package, so the table for four columns is never used"

[[coverage.exclude]]
module = "block_sequencer"
text = ["oldest_age <= (in_flight == 2'd1) ? 8'd1 : newest_older;"]
reason = "blocks start at least 48 cycles apart and a winner comes within 83 cycles of its start (one more than release 1.2, for the winner select's side stage), so no block starts in the cycle of a winner while two are in flight"

[[coverage.exclude]]
module = "vector_output"
text = ["end else if (push && second_valid) begin"]
reason = "a block starts only while the blocks in flight and the words held number under two, so a winner never arrives with both entries full"

# Supply taps from the chip grid: three on each edge a rail, at a sixth, half
# and five sixths of the die along the northmost and southmost TopMetal2 straps
# of that rail, as the floorplan writes them to build/g150/top/power_sources.toml
[power]
sources.VDD = [["TopMetal2", 679.0, 1827.56], ["TopMetal2", 2038.0, 1827.56], ["TopMetal2", 3397.0, 1827.56], ["TopMetal2", 679.0, 67.56], ["TopMetal2", 2038.0, 67.56], ["TopMetal2", 3397.0, 67.56]]
sources.VSS = [["TopMetal2", 679.0, 1787.56], ["TopMetal2", 2038.0, 1787.56], ["TopMetal2", 3397.0, 1787.56], ["TopMetal2", 679.0, 27.56], ["TopMetal2", 2038.0, 27.56], ["TopMetal2", 3397.0, 27.56]]

# Goals of the implementation
# At 8 pixel columns a partition the block slot is 48 cycles, 3.125 blocks/us
# at 6.667 ns.
[[goal]]
figure = "blocks_per_us"
min = 3.12

# The outline fixed at RTL freeze, 4,076.16 x 1,878.66 um, is a goal of the
# specification's limits (die_area_um2).

# The grade is a drop-in part: the chip's routes reach release 1.2's outline,
# pins and ports, and its supply taps, which [power] gives at release 1.2's
# points
[frozen]
start = "build/top/final.def"
keep = ["outline", "pins", "ports"]
reason = "the grade replaces release 1.2 in the same chip floorplan, so the chip's routes to the estimator's pins and taps must find them where release 1.2 has them, which are release 1.1's"
