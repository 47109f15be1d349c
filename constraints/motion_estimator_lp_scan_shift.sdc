# Motion estimator top level of the low-power part (release 4.0), scan shift mode:
# release 1.2's constraints, without the layout's exception on test_mode
set clock_period 40.0
set ring_period 40.0
set test_share 0.60
source constraints/motion_estimator.sdc

# Flops shift through their scan inputs
set_case_analysis 1 [get_ports scan_en]
# Resets come straight from rst_n, ring_rst_n and por_n, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

