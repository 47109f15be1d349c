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
# A layout that prices period higher than the tool's default gives it here
if {[info exists area_per_period]} {
    price_period $area_per_period
}

# Fetch port registers
# The fetch port's budget leaves about 2.3 ns inside the block for the clock
# arrival, clock to output and the wire, so its registers are held in a
# region beside its pins on the west edge. They are the registers that the
# inputs reach and those that drive the outputs, through logic too (the
# request handshake takes ref_req_ready into three state registers).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fetch_low {}
set fetch_high {}
foreach bterm [$block getBTerms] {
    if {[string match $fetch_ports [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend fetch_low [$box yMin]
        lappend fetch_high [$box yMax]
    }
}
set fetch_names {}
foreach pin [all_fanout -from [get_ports -filter "direction == input" $fetch_ports] -endpoints_only] {
    if {![get_property $pin is_port]} {
        lappend fetch_names [get_full_name [get_cells -of_objects $pin]]
    }
}
foreach pin [all_fanin -to [get_ports -filter "direction == output" $fetch_ports] -startpoints_only] {
    if {![get_property $pin is_port]} {
        lappend fetch_names [get_full_name [get_cells -of_objects $pin]]
    }
}
set fetch_flops {}
foreach name [lsort -unique $fetch_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "place: no instance $name in the database"
    }
    if {[[$inst getMaster] isSequential]} {
        lappend fetch_flops $inst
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

# Core reset synchronizer
# The core reset reaches every register of the top and the four partitions'
# rst_n pins. Left to the placer, its synchronizer sits beside the west pin,
# 5.1 mm from the north-east partition's pin. A layout may hold it in a box
# at the middle of the strip's north edge instead, which leaves about 3 mm to
# the farthest pin.
if {[info exists reset_cells]} {
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set half_width [expr {round($reset_box_width * $dbu / 2)}]
    set box_top [expr {round(($strip_height - $macro_halo) * $dbu)}]
    set reset_region [odb::dbRegion_create $block core_reset]
    odb::dbBox_create $reset_region [expr {$centre_x - $half_width}] \
        [expr {$box_top - round($reset_box_height * $dbu)}] [expr {$centre_x + $half_width}] $box_top
    set reset_group [odb::dbGroup_create $reset_region core_reset]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $reset_cells [$inst getName]]} {
            $reset_group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "place: no instance matches $reset_cells"
    }
    puts "place: $count cells of the core reset synchronizer held at the middle of the strip"
}

# Partition port budgets
source flow/top_budgets.tcl
puts [format "place: the top's side of each partition input held to %.3f ns" [hold_pin_budgets]]

# Placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# Port buffers
# Every port that switches gets a buffer of its own, which repair keeps.
buffer_ports

# Repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

write_db $build/place.odb
