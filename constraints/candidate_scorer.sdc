# Candidate scorer, layout and functional timing
#
# The layout reads this file alone, with scan_en and test_mode left free so
# that repair also sees the shift paths. The sign-off modes add their case
# analysis in candidate_scorer_func.sdc and candidate_scorer_scan_shift.sdc.

# Core clock
if {![info exists clock_period]} {
    set clock_period 7.272
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive, load and fanout at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Bank read data
# The banks' Liberty gives their read data a capacitance limit of 6.4e-14,
# a value in farads against its pF unit, which no cell meets. The limit here
# is 64 fF instead, the top of the load range of their own delay tables.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == output"]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every partition port is registered at its pin, so the top, whose routing
# arms reach the pins over up to 2 mm, gets 60% of the period on each side.
set outside_share 0.60
set port_delay [expr {$outside_share * $clock_period}]

# Block start, window write, current block, candidates and weights
set block_inputs [get_ports {blk_* win_* cur_* cand_* cfg_*}]
set_input_delay {*}$outside -max $port_delay $block_inputs
set_input_delay {*}$outside -min 0.0 $block_inputs

# Scores
set score_outputs [get_ports {score_*}]
set_output_delay {*}$outside -max $port_delay $score_outputs
set_output_delay {*}$outside -min 0.0 $score_outputs

# Memory BIST
set_input_delay {*}$outside -max $port_delay [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$outside -max $port_delay [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail}]

# Scan
# In scan shift the scan pins see the tester's 60% at the top's ports and the
# top's route on top of it, so they keep 75% of the period outside there.
if {![info exists test_share]} {
    set test_share $outside_share
}
set test_delay [expr {$test_share * $clock_period}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_delay $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
# The layout gates each scan_out with scan_en, so that the port stays low
# outside shift. scan_en is static in every mode (0 in functional use and
# BIST, 1 through shift), so the path from one port to the other never
# carries a captured transition. The sign-off modes hold scan_en by case
# analysis, which removes the path there; the layout leaves scan_en free, so
# it drops the path here.
if {![info exists ::env(SIGNOFF_MODE)]} {
    # scan_en to scan_out through the scan-out gates: static enable, see above
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# Core reset
# rst_n is asserted asynchronously by the top and released through the
# partition's own reset synchronizer. Its delay only names the launching
# clock; the one-period bound without clock latency is the real limit, and
# no hold check applies.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
