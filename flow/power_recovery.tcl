# Power recovery on the routed partition, sourced by the route stage where
# the settings give power_recovery_margin
#
# Timed on its extracted wires, every path with more setup slack than the
# margin gives the rest up for smaller cells. Each cell that changes size or
# place loses the wires of its nets, and the router takes those again.

set block [ord::get_db_block]

proc recovery_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

proc recovery_net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}

set_extraction_rules_file $::env(EXTRACTION_RULES)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set recovery_spef $build/recovery_before.spef
write_spef $recovery_spef
read_spef $recovery_spef
puts [format "recovery: before, setup %.3f ns slow, hold %.3f ns fast, %d cells" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [llength [$block getInsts]]]

set before_cells [recovery_state $block]
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_nets [$net getName] [recovery_net_pins $net]
    }
}

# Room in the rows: the fill cells come out and go back after. The decap
# cells, placed before the first detailed route, stay where they are, locked
# through the placement below; remove_fillers would take them out as well,
# and R9's first partition lost all of its decap to it.
set decap_insts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_cells $master] >= 0} {
        odb::dbInst_destroy $inst
    } elseif {[lsearch -exact $decap_cells $master] >= 0} {
        lappend decap_insts $inst
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
set_opt_config -keep_port_buffers 1
repair_timing -recover_power 100 -setup_margin $power_recovery_margin

# Input port buffers
# Setup repair can split an input port's net between a buffer and logic,
# which the electrical sign-off refuses (rst_n into its synchronizer's first
# stage in LP6). Each input port whose net reaches anything but one buffer,
# inverter or delay cell, antenna diodes aside, gets a buffer again.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    set loads [lsearch -all -inline -not -glob $loads sg13g2_antenna*]
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv|dlygate)} [lindex $loads 0]]} {
        continue
    }
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer \
        -net_name port_buffer_net
    incr port_buffers
}
puts "recovery: $port_buffers input ports buffered again"
detailed_placement
foreach inst $decap_insts {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every cell that changed master or place, and nets whose pins changed
set after_cells [recovery_state $block]
set changed_cells {}
dict for {name state} $after_cells {
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $state} {
        lappend changed_cells $name
    }
}
set resized 0
foreach name $changed_cells {
    if {[dict exists $before_cells $name] \
        && [lindex [dict get $before_cells $name] 0] ne [lindex [dict get $after_cells $name] 0]} {
        incr resized
    }
}
set touched_nets [dict create]
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [recovery_net_pins $net]} {
        dict set touched_nets $name 1
    }
}
foreach name [dict keys $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "recovery: [llength $changed_cells] cells changed ($resized resized), [dict size $touched_nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/reports/recovery_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $build/reports/antenna.rpt]
puts "recovery: $antenna_count antenna violations after detailed route"
set decap_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $fill_cells [$master getName]] >= 0} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron] ** 2)}]
    set cell_area [expr {$cell_area + $area}]
    if {[lsearch -exact $decap_cells [$master getName]] >= 0} {
        set decap_area [expr {$decap_area + $area}]
    }
}
puts [format "recovery: decap %.0f um2, %.2f%% of %.0f um2 of cells" $decap_area \
    [expr {100 * $decap_area / $cell_area}] $cell_area]
if {$decap_area < $decap_share * ($cell_area - $decap_area)} {
    error "recovery: decap below [expr {100 * $decap_share}]% of the cell area"
}
set report [open $build/reports/recovery.txt w]
puts $report "recovery_margin_ns $power_recovery_margin"
puts $report "recovery_cells_changed [llength $changed_cells]"
puts $report "recovery_cells_resized $resized"
puts $report "recovery_nets_rerouted [dict size $touched_nets]"
close $report
