# Motion estimator top level of the QHD part (release 5.0), functional and memory BIST modes
source constraints/motion_estimator_qhd.sdc

# Scan is off in functional use and during memory BIST
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in use outside scan
set_case_analysis 0 [get_ports test_mode]
