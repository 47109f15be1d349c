# Fillers, detailed route, antenna check, routed timing and the final database

source flow/read_corners.tcl
source flow/summary.tcl
read_db $build/global_route.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)

# Fillers
# Decap cells stay out of this list: placed after routing they can break
# the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $build/reports/antenna.rpt]
puts "route: $antenna_count antenna violations after detailed route"

# Power recovery, where the layout asks for it
if {[info exists power_recovery_margin]} {
    source flow/power_recovery.tcl
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Routed timing
set_extraction_rules_file $::env(EXTRACTION_RULES)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $build/final.spef
read_spef $build/final.spef
stage_summary route
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $build/reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $build/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.rpt
report_design_area > $build/reports/route_area.rpt
