# Motion estimator top level, layout and functional timing
#
# The layout reads this file alone, with scan_en and test_mode left free so
# that repair also sees the shift paths. The sign-off modes add their case
# analysis in motion_estimator_func.sdc and motion_estimator_scan_shift.sdc.

# Core clock
if {![info exists clock_period]} {
    set clock_period 7.272
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register ring clock
if {![info exists ring_period]} {
    set ring_period 50.0
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive, load and fanout at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Current-block SRAM read data
# The platform's Liberty of this SRAM gives the read data's capacitance limit
# in farads against a pF unit, so no load meets it. The pins are held to
# 64 fF instead, the limit in the kit's own Liberty of the same macro.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] \
    -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Reference fetch port, counted from the clock pin
set fetch_inputs [get_ports {ref_req_ready ref_rsp_valid ref_rsp_data[*]}]
set fetch_outputs [get_ports {ref_req_valid ref_req_addr[*]}]
set_input_delay -clock clk -max 4.73 $fetch_inputs
set_input_delay -clock clk -min 0.0 $fetch_inputs
set_output_delay -clock clk -max 4.73 $fetch_outputs
set_output_delay -clock clk -min 0.0 $fetch_outputs

# Pixel input
set pixel_inputs [get_ports {pix_valid pix_start pix_data[*]}]
set_input_delay {*}$core_outside -max 3.27 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.27 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_ready]

# Vector output
set vector_outputs [get_ports {vec_valid vec_start vec_data[*]}]
set_input_delay {*}$core_outside -max 3.64 [get_ports vec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports vec_ready]
set_output_delay {*}$core_outside -max 3.64 $vector_outputs
set_output_delay {*}$core_outside -min 0.0 $vector_outputs

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan
# Chains 0 to 18 shift on clk and chain 19 on ring_clk, so each chain's
# ports take the delay of its own clock. In scan shift the scan ports have
# 60% of the 40 ns period outside. At the functional period they carry no
# data, and they keep 10% outside, since 60% would leave 2.9 ns for a 3.9 mm
# route.
if {![info exists test_share]} {
    set test_share 0.10
}
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
    scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max [expr {$test_share * $clock_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$test_share * $clock_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {$test_share * $ring_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max [expr {$test_share * $ring_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[19]}]

# Resets
# rst_n, ring_rst_n and por_n are asserted asynchronously and released
# through a synchronizer in each domain that they reach. Each delay only names the launching
# clock; the one-period bound without clock latency is the real limit, and
# no hold check applies. The delays count from the clock's ideal edge,
# because a reference pin would add the tree's mean latency to a bound that
# leaves latency out.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_input_delay -clock clk 0.0 [get_ports por_n]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n]

# Ring and core crossings
# clk and ring_clk are asynchronous. Every crossing lands in a two-stage
# synchronizer or in data held stable behind one, so each direction keeps a
# bound of one core period without clock latency, to keep the crossing wire
# short, and no hold check.
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
