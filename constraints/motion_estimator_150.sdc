# Motion estimator top level at the 150 MHz grade, layout and functional timing
#
# Release 1.2's constraints at 6.667 ns. The chip's neighbours run on the same
# clock, so each port keeps its share of the period, and the delays below
# replace the release's.
if {![info exists clock_period]} {
    set clock_period 6.667
}
source constraints/motion_estimator.sdc

# Reference fetch port, 65% from the clock pin
set_input_delay -clock clk -max 4.333 $fetch_inputs
set_output_delay -clock clk -max 4.333 $fetch_outputs

# Pixel input, 45%
set_input_delay {*}$core_outside -max 3.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.0 [get_ports pix_ready]

# Vector output, 50%
set_input_delay {*}$core_outside -max 3.333 [get_ports vec_ready]
set_output_delay {*}$core_outside -max 3.333 $vector_outputs
