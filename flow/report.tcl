# Timing of the placed partition at the slow corner, and the DEF for sign-off

source flow/read_design.tcl
read_db $build/scan.odb
read_constraints $::env(FLOW_SDC)
source flow/parasitics.tcl
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
check_timing_setup $reports/check_setup.rpt
check_supplies_connected
check_macros
check_placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/hold.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == output"] \
    -group_path_count 4 -format full_clock_expanded -digits 3 > $reports/bank_read.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set summary [open $reports/summary.txt w]
puts $summary [format "setup_slack_ns %.3f" $setup_slack]
puts $summary [format "setup_tns_ns %.3f" $setup_tns]
puts $summary [format "hold_slack_ns %.3f" $hold_slack]
puts $summary [format "hold_tns_ns %.3f" $hold_tns]
close $summary
puts [format "timing: setup worst slack %.3f ns TNS %.3f ns, hold worst slack %.3f ns TNS %.3f ns" \
    $setup_slack $setup_tns $hold_slack $hold_tns]

# Aligner and multiplier registers against the middle of the banks' pin edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_edge_x {}
set bank_edge_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend bank_edge_x [expr {[[$inst getBBox] xMin] / $dbu}] [expr {[[$inst getBBox] xMax] / $dbu}]
        lappend bank_edge_y [expr {[[$inst getBBox] yMin] / $dbu}]
    }
}
set edge_x [expr {([tcl::mathfunc::min {*}$bank_edge_x] + [tcl::mathfunc::max {*}$bank_edge_x]) / 2}]
set edge_y [tcl::mathfunc::min {*}$bank_edge_y]
set datapath [open $reports/datapath.txt w]
foreach unit $datapath_units {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x / double($dbu)}]
            set sum_y [expr {$sum_y + $y / double($dbu)}]
            incr count
        }
    }
    if {$count == 0} {
        error "report: no registers under $unit"
    }
    puts $datapath [format "%s %d registers, centre (%.0f, %.0f) um, %.0f um east and %.0f um south of the bank edge middle" \
        $unit $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_x / $count - $edge_x}] \
        [expr {$edge_y - $sum_y / $count}]]
}
close $datapath

write_verilog $build/placed.v
write_def $build/placed.def

# Netlist for the equivalence check, which compares functional mode only
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build/placed_without_scan_out.v
