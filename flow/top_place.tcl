# Global placement of the top with repair, then legal placement

source flow/top_read_design.tcl
read_db $build/floorplan.odb
read_constraints $::env(FLOW_SDC)
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)

# The test ports' paths miss far beyond reach at the core period, so repair
# goes on past the worst end to the functional paths behind it. Every port
# keeps a buffer of its own, as the electrical sign-off asks.
set_opt_config -close_reachable 1 -keep_port_buffers 1

# Fetch port registers
# The fetch port's budget leaves about 2.3 ns inside the block for the clock
# arrival, clock to output and the wire, so its registers are held in a
# region beside its pins on the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fetch_low {}
set fetch_high {}
set fetch_flops {}
foreach bterm [$block getBTerms] {
    if {![string match $fetch_ports [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    lappend fetch_low [$box yMin]
    lappend fetch_high [$box yMax]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend fetch_flops [$iterm getInst]
        }
    }
}
if {[llength $fetch_flops] == 0} {
    error "place: no registers on the fetch port"
}
set margin [expr {round($fetch_region_margin * $dbu)}]
set region [odb::dbRegion_create $block fetch_registers]
odb::dbBox_create $region [$core xMin] [expr {[tcl::mathfunc::min {*}$fetch_low] - $margin}] \
    [expr {[$core xMin] + round($fetch_region_width * $dbu)}] [expr {[tcl::mathfunc::max {*}$fetch_high] + $margin}]
set group [odb::dbGroup_create $region fetch_registers]
foreach inst [lsort -unique $fetch_flops] {
    $group addInst $inst
}
puts "place: [llength [lsort -unique $fetch_flops]] fetch port registers held beside their pins"

# Placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# Repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

write_db $build/place.odb
