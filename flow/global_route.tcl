# Antenna diodes at the ports, spare cells, decap, global route and repair

source flow/read_corners.tcl
source flow/summary.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)
source flow/bank_hold.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Antenna diodes at the input ports
# The partition's abstract carries no gate areas, so the top's router can't
# see what its wires to these pins collect. A diode beside each input port
# protects the gates behind it.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin_box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
    [$diode findITerm A] connect [$bterm getNet]
    $diode setLocation [expr {[$pin_box xMax] + round(5 * $dbu)}] [$pin_box yMin]
    $diode setPlacementStatus PLACED
}
puts "global_route: $diodes antenna diodes at input ports"

# Spare cells
# Groups stand on a grid over the flops at spare_pitch, so that no flop is
# more than spare_pitch / sqrt(2) from a group's centre. Their inputs are
# tied low, a tie cell to each eight inputs, and they are kept from repair.
set flops {}
set instance_count 0
foreach inst [$block getInsts] {
    incr instance_count
    if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}
set flop_x {}
set flop_y {}
foreach flop $flops {
    lassign [centre $flop] x y
    lappend flop_x $x
    lappend flop_y $y
}
set x_low [tcl::mathfunc::min {*}$flop_x]
set x_high [tcl::mathfunc::max {*}$flop_x]
set y_low [tcl::mathfunc::min {*}$flop_y]
set y_high [tcl::mathfunc::max {*}$flop_y]
set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {max(1, int(ceil(($x_high - $x_low) / $pitch)))}]
set rows [expr {max(1, int(ceil(($y_high - $y_low) / $pitch)))}]
set groups [expr {$columns * $rows}]
set spare_count [expr {int(ceil($spare_share * $share_growth * $instance_count))}]
set group_size [expr {int(ceil(double($spare_count) / $groups))}]
set tie_master [[ord::get_db] findMaster $tie_low_cell]
set spares {}
set group_members {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set group "spare_[expr {$column * $rows + $row}]"
        set x [expr {round($x_low + ($column + 0.5) * ($x_high - $x_low) / $columns)}]
        set y [expr {round($y_low + ($row + 0.5) * ($y_high - $y_low) / $rows)}]
        set inputs {}
        set members {}
        for {set index 0} {$index < $group_size} {incr index} {
            set master [[ord::get_db] findMaster [lindex $spare_cells [expr {$index % [llength $spare_cells]}]]]
            set spare [odb::dbInst_create $block $master "${group}_cell_$index"]
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            lappend spares $spare
            lappend members $spare
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        for {set first 0} {$first < [llength $inputs]} {incr first 8} {
            set tie [odb::dbInst_create $block $tie_master "${group}_tie_[expr {$first / 8}]"]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block "${group}_low_[expr {$first / 8}]"]
            [$tie findITerm L_LO] connect $tie_net
            foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
                $iterm connect $tie_net
            }
            lappend spares $tie
        }
        lappend group_members $members
    }
}
puts "global_route: [expr {$groups * $group_size}] spare cells in $groups groups of $group_size, for $instance_count instances"

detailed_placement
global_connect

# Decap
# Capacitance of each cell is its gate area times about 8 fF/um2 of the
# thin oxide; the target is then read back as area.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set decap_master [[ord::get_db] findMaster [lindex $decap_cells 0]]
set decap_cell_area [expr {[$decap_master getWidth] * [$decap_master getHeight] / double($dbu * $dbu)}]
set decap_needed [expr {int(ceil($decap_share * $share_growth * $cell_area / $decap_cell_area))}]
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap [expr {$decap_needed * 0.0227}] -cells [list [lindex $decap_cells 0] 0.0227 [lindex $decap_cells 1] 0.0114]
global_connect
set decap_area 0.0
foreach inst [$block getInsts] {
    if {[lsearch -exact $decap_cells [[$inst getMaster] getName]] >= 0} {
        set master [$inst getMaster]
        set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "global_route: decap %.0f um2, %.2f%% of %.0f um2 of cells" $decap_area \
    [expr {100 * $decap_area / $cell_area}] $cell_area]
if {$decap_area < $decap_share * $cell_area} {
    error "global_route: decap below [expr {100 * $decap_share}]% of the cell area"
}

detailed_placement
foreach spare $spares {
    set_dont_touch [$spare getName]
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            set_dont_touch [[$iterm getNet] getName]
        }
    }
}

# Distance from each flop to the nearest spare group
set group_points {}
foreach group_cells $group_members {
    set sum_x 0.0
    set sum_y 0.0
    foreach spare $group_cells {
        lassign [centre $spare] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend group_points [list [expr {$sum_x / [llength $group_cells]}] [expr {$sum_y / [llength $group_cells]}]]
}
set farthest 0.0
foreach flop $flops {
    lassign [centre $flop] x y
    set nearest Inf
    foreach point $group_points {
        lassign $point group_x group_y
        set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
set farthest [expr {$farthest / $dbu}]
puts [format "global_route: farthest flop from a spare group's centre %.1f um" $farthest]
if {$farthest > $spare_reach} {
    error "global_route: a flop lies $farthest um from the nearest spare group"
}

# Global route
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
stage_summary global_route_before_repair

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : ""}]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $build/reports/antenna_global.rpt

estimate_parasitics -global_routing
stage_summary global_route
write_db $build/global_route.odb
