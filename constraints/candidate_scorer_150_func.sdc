# Candidate scorer at the 150 MHz grade, functional and memory BIST modes
source constraints/candidate_scorer_150.sdc

# Scan is off in functional use and during memory BIST
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in use outside scan
set_case_analysis 0 [get_ports test_mode]
