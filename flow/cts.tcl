# Clock tree, scan-enable tree and timing repair at the slow and fast corners

source flow/read_corners.tcl
source flow/summary.tcl
read_db $build/scan.odb
read_constraints $::env(FLOW_SDC)
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)

# Clock tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew
estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew > $build/reports/cts_skew.rpt

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan enable tree
# scan_en reaches about 4,000 scan flops and clock gates. Repair buffers it
# within the fanout limit, and the walk below stops the flow if any net of
# its tree drives more than that.
repair_design
set level_nets [list [[ord::get_db_block] findNet scan_en]]
set levels 0
set tree_buffers 0
set widest 0
while {[llength $level_nets] > 0} {
    set next_nets {}
    foreach net $level_nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next_nets [$output getNet]
                    incr tree_buffers
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level_nets $next_nets
    incr levels
}
puts "cts: scan_en tree of $tree_buffers cells in $levels levels, widest fanout $widest"
if {$widest > 8} {
    error "cts: a net of the scan_en tree drives $widest pins"
}

source flow/bank_hold.tcl

# Repair
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : ""}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_summary cts

write_db $build/cts.odb
