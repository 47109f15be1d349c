# Last repairs on the routed top, timed on its extracted wires: pins over
# their load limit and the few paths that miss. Only the nets that the
# repairs change are routed again.

source flow/top_read_corners.tcl

# A second round, where the layout asks for one, starts from the first
# round's database and writes its own files. It recovers no power.
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
read_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/route.odb"}]
if {$eco_name ne "eco"} {
    unset -nocomplain power_recovery_margin
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source flow/top_scan_paths.tcl
source flow/top_budgets.tcl
source flow/top_extract.tcl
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

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}

# Pins of every signal net before the repairs
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before [$net getName] [net_pins $net]
    }
}

# Room in the rows: the gaps' decap and fill come out, and go back after
remove_fillers
global_route -start_incremental

extract_corners $build/$eco_name.spef
reread_constraints
puts [format "eco: before, setup %.3f ns slow, hold %.3f ns slow, %.3f ns fast" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# Power recovery, where the layout asks for it: every path with more setup
# slack than the margin gives the rest up for smaller cells. Each cell that
# changes size or place below loses the wires of its nets. The partition pin
# budgets hold during recovery as during setup repair: without them a whole
# path through a pin showed slack that the top's side alone did not have, and
# recovery slowed that side past its 60% share (u_scorer_2/score_cost[10] at
# 60.5% in R10).
if {[info exists power_recovery_margin]} {
    set recovery_cells [dict create]
    foreach inst [$block getInsts] {
        dict set recovery_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    hold_pin_budgets
    repair_timing -recover_power 100 -setup_margin $power_recovery_margin \
        {*}[expr {[info exists eco_setup_options] ? $eco_setup_options : ""}]
    release_pin_budgets
    estimate_parasitics -global_routing
}

# A layout can price period higher for the repairs that follow power recovery
if {[info exists eco_area_per_period]} {
    price_period $eco_area_per_period
}

# Hold cells on paths that miss setup
# The route stage's hold repair can leave a delay cell where no hold check
# needs it any more, such as the 0.67 ns cell on the core reset's trunk in
# the 150 MHz grade's third run, with every hold check behind it over 1 ns.
# A layout that asks for it takes out each hold cell on a missing setup path
# whose every hold check keeps the margin without the cell's delay.
if {[info exists eco_trim_hold_cells] && $eco_trim_hold_cells} {
    set trimmed {}
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 500 -endpoint_path_count 1 \
        -slack_max 0.0] {
        set previous_arrival {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output"} {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[string match hold* $name] && $previous_arrival ne "" && $name ni $trimmed} {
                    set delay [expr {$arrival - $previous_arrival}]
                    set hold_slack [get_property $pin slack_min]
                    if {$hold_slack > $delay + $eco_hold_margin} {
                        lappend trimmed $name
                    }
                }
            }
            set previous_arrival $arrival
        }
    }
    if {[llength $trimmed] > 0} {
        remove_buffers {*}$trimmed
        estimate_parasitics -global_routing
    }
    puts "eco: [llength $trimmed] hold cells taken off paths that miss setup: $trimmed"
}

# Input port buffers
# Setup repair can take out the buffer behind an input port and join the
# port to logic, which the electrical sign-off refuses. Each input port whose
# net reaches anything but one buffer, inverter or delay cell, antenna
# diodes aside, gets a buffer again.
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
if {$port_buffers > 0} {
    detailed_placement
    estimate_parasitics -global_routing
}
puts "eco: $port_buffers input ports buffered again"

repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
hold_pin_budgets
repair_timing -setup -setup_margin $eco_setup_margin {*}[expr {[info exists eco_setup_options] ? $eco_setup_options : ""}]
release_pin_budgets
repair_timing -hold -hold_margin $eco_hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : ""}]
detailed_placement
check_placement -verbose

# Nets whose pins changed lose their wires, and the router takes them again
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
if {[info exists power_recovery_margin]} {
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $recovery_cells $name]} {
            continue
        }
        set was [dict get $recovery_cells $name]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {$was eq $now} {
            continue
        }
        if {[lindex $was 0] ne [lindex $now 0]} {
            incr resized
        } else {
            incr moved
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    puts "eco: power recovery resized $resized cells and moved $moved"
    set recovery_report [open $reports/recovery.txt w]
    puts $recovery_report "recovery_margin_ns $power_recovery_margin"
    puts $recovery_report "recovery_cells_resized $resized"
    puts $recovery_report "recovery_cells_moved $moved"
    close $recovery_report
}
puts "eco: $touched nets to route again"

# TopMetal2 keep-out beside the straps, as in the route stage
# Without it the nets routed again here ran beside a strap, closer than the
# kit's 5.0 um for a wide line (TM2.bR, one marker in run R2).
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
    error "eco: no TopMetal2 straps found for the keep-out"
}
global_route -end_incremental

detailed_route -output_drc $reports/${eco_name}_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $max_signal_layer -verbose 1
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
filler_placement $gap_fill_cells
global_connect
check_placement

extract_corners $build/$eco_name.spef
reread_constraints
puts [format "eco: after, setup %.3f ns slow, hold %.3f ns slow, %.3f ns fast" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

set drc_count [llength [regexp -all -inline -line {^violation type} \
    [read [set handle [open $reports/${eco_name}_drc.rpt]]]]]
close $handle
set antenna_count [check_antennas -report_file $reports/${eco_name}_antenna.rpt]
set report [open $reports/$eco_name.txt w]
puts $report "eco_nets $touched"
puts $report "router_violations $drc_count"
puts $report "antenna_violations $antenna_count"
close $report

write_db $build/$eco_name.odb
