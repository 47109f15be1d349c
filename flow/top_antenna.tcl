# Antenna repair of the routed top after its last ECO round
#
# The layout's antenna check reads less than the GDS holds: it does not see
# the wires and gates inside a hardened block, and a new route moves
# near misses to other nets, so R18's release 4.0 top held 607 gates from
# 150 to 199.8 of the limit of 200 in its GDS. The last round's routes are
# repaired here as flow/antenna_repair.tcl says, to antenna_route_margin
# percent below the limits, while the rows are free of decap, and every
# other net keeps its wires. The ECO rounds before it run as they did
# without it: the same repair inside them moved their timing repairs by up
# to 0.6 ns from what the routes then gave.

source flow/top_read_corners.tcl
read_db $::env(ANTENNA_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc antenna_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set diodes_before [antenna_count]

# Room in the rows: the gaps' decap and fill come out, and go back after
remove_fillers

# TopMetal2 keep-out beside the straps, as in the route and ECO stages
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
    error "antenna: no TopMetal2 straps found for the keep-out"
}

# Macro antennas
# The check does not see the wire inside an SRAM behind each input, which
# takes up to 41% of the kit's limit, nor where inside a partition its
# output's driver joins the wire that reaches the top's gates. So each SRAM input gets a diode just outside its pin,
# and each gate of the top that a hardened block drives gets one beside it,
# where a layout sets macro_antennas. The partition's inputs have diodes of
# their own inside it. Only the new diodes move when the rows are legalized,
# and their nets keep their wires: the detailed route joins the new pins.
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc outside_pin {macro_box pin_box gap} {
    lassign [centre $pin_box] x y
    set distances [list [expr {[$pin_box yMin] - [$macro_box yMin]}] [expr {[$macro_box yMax] - [$pin_box yMax]}] \
        [expr {[$pin_box xMin] - [$macro_box xMin]}] [expr {[$macro_box xMax] - [$pin_box xMax]}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { return [list $x [expr {[$macro_box yMin] - $gap}]] }
        1 { return [list $x [expr {[$macro_box yMax] + $gap}]] }
        2 { return [list [expr {[$macro_box xMin] - $gap}] $y] }
        3 { return [list [expr {[$macro_box xMax] + $gap}] $y] }
    }
}
set sram_diodes 0
set driven_diodes 0
if {[info exists macro_antennas] && $macro_antennas} {
    global_route -start_incremental
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set placed_before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed_before $inst
            $inst setPlacementStatus LOCKED
        }
    }
    set new_diodes {}
    set diode_gap [expr {round(2 * $dbu)}]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set is_sram [expr {[[$macro getMaster] getName] ne $partition_master}]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {$is_sram && [$iterm isInputSignal]} {
                set diode [odb::dbInst_create $block $diode_master sram_antenna_$sram_diodes]
                $diode setLocation {*}[outside_pin [$macro getBBox] [$iterm getBBox] $diode_gap]
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                lappend new_diodes $diode
                incr sram_diodes
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && ![$master isBlock] && ![string match sg13g2_antenna* [$master getName]]} {
                        set diode [odb::dbInst_create $block $diode_master driven_antenna_$driven_diodes]
                        $diode setLocation {*}[centre [[$load getInst] getBBox]]
                        $diode setPlacementStatus PLACED
                        [$diode findITerm A] connect $net
                        lappend new_diodes $diode
                        incr driven_diodes
                    }
                }
            }
        }
    }
    global_connect
    detailed_placement
    foreach inst $placed_before {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "antenna: $sram_diodes diodes at the SRAMs' inputs, $driven_diodes at the gates that hardened blocks drive"
    global_route -end_incremental
    detailed_route -output_drc $reports/antenna_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer $max_signal_layer -verbose 1
}

source flow/antenna_repair.tcl
set route_diodes [repair_routed_antennas sg13g2_antennanp $antenna_route_margin \
    [list -output_drc $reports/antenna_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer $max_signal_layer -verbose 1]]
puts "antenna: $route_diodes antenna diodes on the detailed routes"

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
filler_placement $gap_fill_cells
global_connect
check_placement

set drc_count [llength [regexp -all -inline -line {^violation type} \
    [read [set handle [open $reports/antenna_drc.rpt]]]]]
close $handle
set antenna_count [check_antennas -report_file $reports/antenna_final.rpt]
set wiring_faults [check_wiring]
set report [open $reports/antenna.txt w]
puts $report "sram_antennas $sram_diodes"
puts $report "driven_antennas $driven_diodes"
puts $report "route_antennas $route_diodes"
puts $report "antenna_cells [antenna_count] of which [expr {[antenna_count] - $diodes_before}] added here"
puts $report "router_violations $drc_count"
puts $report "antenna_violations $antenna_count"
puts $report "wiring_faults $wiring_faults"
close $report
if {$drc_count > 0} {
    error "antenna: $drc_count router violations after the antenna repair"
}

write_db $build/antenna.odb
