# Candidate scorer of the low-power part (release 4.0), functional and memory BIST modes:
# release 1.2's constraints, without the layout's exception on test_mode
source constraints/candidate_scorer.sdc

# Scan is off in functional use and during memory BIST
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in use outside scan
set_case_analysis 0 [get_ports test_mode]
