# Final database, DEF and netlist of the routed top, with its routed timing

source flow/top_read_corners.tcl
read_db $::env(FINAL_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source flow/top_scan_paths.tcl
source flow/top_extract.tcl
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

set reports $build/reports
file mkdir $reports
check_supplies_connected
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_macros
check_placement

# The DEF and database go out before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_corners $build/final.spef
reread_constraints
set summary [open $reports/final.txt w]
foreach corner {slow fast} {
    puts $summary [format "%s setup_slack_ns %.3f setup_tns_ns %.3f hold_slack_ns %.3f hold_tns_ns %.3f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
puts [read [set handle [open $reports/final.txt]]]
close $handle
