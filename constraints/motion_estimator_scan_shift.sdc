# Motion estimator top level, scan shift mode
set clock_period 40.0
set ring_period 40.0
set test_share 0.60
source constraints/motion_estimator.sdc

# Flops shift through their scan inputs
set_case_analysis 1 [get_ports scan_en]
# Resets come straight from rst_n and ring_rst_n, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

# Fetch port
# In scan shift the fetch port carries no data and is held to the budget of
# the other functional ports, which counts from the mean clock arrival. Its
# registers hang on the early branch of the tree, about 2.4 ns ahead of the
# mean at the slow corner, so the outputs' minimum delay allows that lead.
set_input_delay {*}$core_outside -max 4.73 $fetch_inputs
set_input_delay {*}$core_outside -min 0.0 $fetch_inputs
set_output_delay {*}$core_outside -max 4.73 $fetch_outputs
set_output_delay {*}$core_outside -min -3.0 $fetch_outputs
