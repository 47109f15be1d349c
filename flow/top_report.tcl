# Timing of the placed top at the slow corner, cell counts, and the DEF for sign-off

source flow/top_read_design.tcl
read_db $build/scan.odb
read_constraints $::env(FLOW_SDC)
source flow/top_scan_paths.tcl
source flow/parasitics.tcl
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
check_timing_setup $reports/check_setup.rpt
check_supplies_connected
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_macros
check_placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

# The top's own cells, with and without buffers and ties
set block [ord::get_db_block]
set cells 0
set buffers 0
set ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
        incr buffers
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        incr ties
    }
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set summary [open $reports/summary.txt w]
puts $summary [format "setup_slack_ns %.3f" $setup_slack]
puts $summary [format "setup_tns_ns %.3f" $setup_tns]
puts $summary [format "hold_slack_ns %.3f" $hold_slack]
puts $summary [format "hold_tns_ns %.3f" $hold_tns]
puts $summary "cells $cells"
puts $summary "cells_without_buffers_ties [expr {$cells - $buffers - $ties}]"
puts $summary [format "die_um %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um %.2f %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
close $summary
puts [format "timing: setup worst slack %.3f ns TNS %.3f ns, hold worst slack %.3f ns TNS %.3f ns" \
    $setup_slack $setup_tns $hold_slack $hold_tns]
puts "cells: $cells of the top's own, $buffers buffers and $ties ties among them"

write_verilog $build/placed.v
write_def $build/placed.def
