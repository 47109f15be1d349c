# Placed timing of the top in one sign-off mode, at the slow corner

source flow/top_read_design.tcl
read_db $build/scan.odb
set mode $::env(TIMING_MODE)
read_constraints $::env(TIMING_SDC)
source flow/parasitics.tcl
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/setup_$mode.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/hold_$mode.rpt

set summary [open $reports/summary_$mode.txt w]
puts $summary [format "setup_slack_ns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_slack_ns %.3f" [worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min]]
close $summary
puts [format "timing: %s setup worst slack %.3f ns TNS %.3f ns, hold worst slack %.3f ns" \
    $mode [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
