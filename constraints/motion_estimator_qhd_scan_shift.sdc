# Motion estimator top level of the QHD part (release 5.0), scan shift mode:
# release 2.0's constraints, without the field rows' read exception, since in
# shift the capture registers take their scan inputs
set clock_period 40.0
set ring_period 40.0
set test_share 0.60
source constraints/motion_estimator_150.sdc

# Flops shift through their scan inputs
set_case_analysis 1 [get_ports scan_en]
# Resets come straight from rst_n, ring_rst_n and por_n, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]
