# Partition and port antennas, spare cells, TopMetal2 keep-outs, global
# route, antenna repair, decap and detailed route of the top

source flow/top_read_corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source flow/top_scan_paths.tcl
source flow/top_budgets.tcl
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)
set_opt_config -close_reachable 1 -keep_port_buffers 1
# A layout that prices period higher than the tool's default gives it here
if {[info exists area_per_period]} {
    price_period $area_per_period
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc add_cell {block master name location} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Partition antennas
# The partition's abstract gives each pin its gate and diffusion areas, and
# every partition input has a diode of its own inside, so the antenna repair
# below and the router's own repair see the nets across its edge. A diode
# beside each partition pin crowded the pin columns, where the arms overflowed.

# Port antennas
# The rows are filled with decap before the detailed route, which leaves the
# router no room for diodes of its own. A net from an input port has no
# driver diffusion at all, so each gate on one gets a diode beside it now.
set port_diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            set diode [add_cell $block sg13g2_antennanp port_antenna_$port_diodes [centre [[$load getInst] getBBox]]]
            [$diode findITerm A] connect $net
            incr port_diodes
        }
    }
}
global_connect
puts "route: $port_diodes antenna diodes at the input ports' gates"

# Spare cells
# Groups are laid down greedily over the top's flops, a new one wherever a
# flop has none within spare_reach, so every flop ends near one. The groups
# share out 2% of the top's instances.
set flops {}
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr instances
    if {[$master isSequential]} {
        lappend flops [centre [$inst getBBox]]
    }
}
set reach [expr {round($spare_reach * $dbu)}]
set sites {}
foreach flop [lsort -integer -index 1 [lsort -integer -index 0 $flops]] {
    lassign $flop x y
    set covered 0
    foreach site $sites {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend sites $flop
    }
}
set spare_total [expr {int(ceil($spare_share * $instances))}]
set per_group [expr {int(ceil(double($spare_total) / [llength $sites]))}]
# A layout that asks for it gets every spare type in every group, so that an
# ECO finds each type within reach of any flop
if {[info exists spare_every_type] && $spare_every_type} {
    set per_group [expr {max($per_group, [llength $spare_cells])}]
}
# A group laid down inside a partition's pin stage box would be legalized out
# of it, as far as the box is wide, so a layout with such boxes may ask for the
# group to join the box instead.
proc pin_stage_group {block site} {
    foreach region [$block getRegions] {
        if {![string match pin_stage_* [$region getName]]} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {[lindex $site 0] >= [$box xMin] && [lindex $site 0] <= [$box xMax]
                && [lindex $site 1] >= [$box yMin] && [lindex $site 1] <= [$box yMax]} {
                return [$block findGroup [$region getName]]
            }
        }
    }
    return NULL
}

set spares {}
set group 0
set joined 0
foreach site $sites {
    incr group
    set box_group NULL
    if {[info exists spare_in_pin_stage_boxes] && $spare_in_pin_stage_boxes} {
        set box_group [pin_stage_group $block $site]
    }
    set tie [add_cell $block $spare_tie spare_${group}_tie $site]
    set tied [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm [lindex $spare_tie_pin 0]] connect $tied
    set members [list $tie]
    for {set index 0} {$index < $per_group} {incr index} {
        set master [lindex $spare_cells [expr {$index % [llength $spare_cells]}]]
        set cell [add_cell $block $master spare_${group}_$index $site]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tied
            }
        }
        lappend spares [$cell getName]
        lappend members $cell
    }
    lappend spares [$tie getName]
    if {$box_group ne "NULL"} {
        foreach cell $members {
            $box_group addInst $cell
        }
        incr joined
    }
}
if {$joined > 0} {
    puts "route: $joined spare groups joined the pin stage boxes that they lie in"
}
global_connect
detailed_placement
set_dont_touch $spares
puts "route: [llength $sites] spare groups of $per_group cells and a tie, [expr {[llength $sites] * $per_group}] spare cells for $instances instances"

# Spare distance from every flop, after legal placement
set centres {}
for {set group 1} {$group <= [llength $sites]} {incr group} {
    set sum_x 0
    set sum_y 0
    for {set index 0} {$index < $per_group} {incr index} {
        lassign [centre [[$block findInst spare_${group}_$index] getBBox]] x y
        incr sum_x $x
        incr sum_y $y
    }
    lappend centres [list [expr {$sum_x / $per_group}] [expr {$sum_y / $per_group}]]
}
set farthest 0
foreach flop $flops {
    set nearest 1e12
    foreach site $centres {
        set nearest [expr {min($nearest, hypot([lindex $site 0] - [lindex $flop 0], [lindex $site 1] - [lindex $flop 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
set farthest [expr {$farthest / $dbu}]
puts [format "route: farthest flop %.1f um from a spare group" $farthest]
if {$farthest > $spare_limit} {
    error "route: a flop lies [format %.1f $farthest] um from the nearest spare group"
}

# TopMetal2 keep-out beside the straps
# The kit wants 5.0 um between a wide TopMetal2 line and a wire that runs
# beside it for over 50 um, and the technology LEF gives the router only
# 2 um, so each strap gets a routing obstruction of strap_keepout along
# either edge. They come off again after the detailed route.
set top_metal [[[ord::get_db] getTech] findLayer TopMetal2]
set die [$block getDieArea]
set keepout [expr {round($strap_keepout * $dbu)}]
set strap_width [expr {round($strap_width_topmetal2 * $dbu)}]
set obstructions {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal || [$sbox getDY] < $strap_width} {
                continue
            }
            set x_low [expr {max([$sbox xMin], [$die xMin])}]
            set x_high [expr {min([$sbox xMax], [$die xMax])}]
            if {[$sbox yMin] > [$die yMin]} {
                lappend obstructions [odb::dbObstruction_create $block $top_metal $x_low \
                    [expr {max([$sbox yMin] - $keepout, [$die yMin])}] $x_high [$sbox yMin]]
            }
            if {[$sbox yMax] < [$die yMax]} {
                lappend obstructions [odb::dbObstruction_create $block $top_metal $x_low \
                    [$sbox yMax] $x_high [expr {min([$sbox yMax] + $keepout, [$die yMax])}]]
            }
        }
    }
}
if {[llength $obstructions] == 0} {
    error "route: no TopMetal2 straps found for the keep-out"
}
puts "route: [llength $obstructions] TopMetal2 keep-outs of $strap_keepout um beside the straps"

# Global route
# The shared derates of Metal2 to Metal5 keep the partition's detailed route
# short. The top's detailed route takes under a minute, and its global route
# overflowed only on those layers, so they get more of their tracks back.
set_global_routing_layer_adjustment Metal2 $route_metal2_adjustment
set_global_routing_layer_adjustment Metal3 $route_metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $route_upper_adjustment
# The router writes its list of congested edges only when it has one
close [open $reports/route_congestion.rpt w]
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: after global route setup %.3f ns, hold %.3f ns slow, %.3f ns fast" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# Repair on global routes, then route again
repair_design
hold_pin_budgets
repair_timing -setup -setup_margin $route_setup_margin
release_pin_budgets
repair_timing -hold -hold_margin $route_hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : ""}]

# Hold repair pads the fetch registers' outputs, which also start long paths
# into the core, so setup is repaired once more behind it. That pass resizes
# cells on short paths too and gave back most of the hold margin, so hold is
# repaired last, where it keeps the setup slack that it finds.
hold_pin_budgets
repair_timing -setup -setup_margin $route_setup_margin
release_pin_budgets
repair_timing -hold -hold_margin $route_hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : ""}]
detailed_placement
check_placement -verbose
close [open $reports/route_congestion.rpt w]
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
puts [format "route: after repair setup %.3f ns, hold %.3f ns slow, %.3f ns fast" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# Antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose

# Decap
# The decap cells are sized by area, so each cell's value is its area and the
# target is a share of the top's standard-cell area.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
set decap_cells {}
foreach master $decap_masters {
    set cell [[ord::get_db] findMaster $master]
    lappend decap_cells $master [expr {[$cell getWidth] * double([$cell getHeight]) / $dbu / $dbu}]
}
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$decap_share * $cell_area}] -cells $decap_cells

# Decap in every other gap of the rows
# The gaps take decap rather than empty fillers, because the decap carries
# the Activ and Metal1 that the die's density needs. It goes in before the
# detailed route, which then routes clean around it, and fillers take only
# the gaps under four sites.
filler_placement $gap_fill_cells
global_connect
set decap_area 0.0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        set master [$inst getMaster]
        set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
puts [format "route: decap %.0f um2, %.2f%% of %.0f um2 of standard cells" $decap_area \
    [expr {100 * $decap_area / $cell_area}] $cell_area]

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $max_signal_layer -verbose 1

# Keep-outs off again
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

check_placement

# Checks
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
set drc_count [llength [regexp -all -inline -line {^violation type} \
    [read [set handle [open $reports/route_drc.rpt]]]]]
close $handle
set report [open $reports/route.txt w]
puts $report "antenna_violations $antenna_count"
puts $report "router_violations $drc_count"
puts $report "port_antennas $port_diodes"
puts $report [format "decap_pct %.2f" [expr {100 * $decap_area / $cell_area}]]
puts $report "spare_groups [llength $sites]"
puts $report "spare_cells [expr {[llength $sites] * $per_group}]"
puts $report "spare_share_instances $instances"
puts $report [format "spare_farthest_um %.1f" $farthest]
close $report

write_db $build/route.odb
