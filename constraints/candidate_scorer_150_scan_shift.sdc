# Candidate scorer at the 150 MHz grade, scan shift mode
set clock_period 40.0
set test_share 0.75
source constraints/candidate_scorer_150.sdc

# Flops shift through their scan inputs
set_case_analysis 1 [get_ports scan_en]
# Resets come straight from rst_n, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]
