# Outline, partitions, SRAMs, pins, rows, scan flops and power grid of the top

source flow/top_read_design.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(TOP_MACRO_LEFS) {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $design
read_constraints $::env(FLOW_SDC)

# Outline from scripts/top_floorplan.py
source $build/floorplan_plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros by master and name
# Escaped names are compared without their backslashes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc find_macro {block name master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros named $name"
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $master} {
        error "floorplan: $name is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

proc keep_out {block inst halo} {
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Partitions: pins to the outer edges, bank strips facing across the middle channel
foreach place $partition_places {
    lassign $place name orientation x y
    set inst [find_macro $block $name $partition_master]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    keep_out $block $inst $macro_halo
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.2f %.2f) to (%.2f %.2f)" $name $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# SRAMs on the south edge, pins up
foreach place $sram_places {
    lassign $place name master x y
    set inst [find_macro $block $name $master]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation -exact
    $inst setPlacementStatus FIRM
    keep_out $block $inst $macro_halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
place_top_pins $side_pin_layer $edge_pin_layer

# Scan flops
# Every plain flop of the top is swapped for the scan flop here, before the
# grid, with its enable on scan_en. The partitions hold their own.
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]
        && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            if {[$scan_master findMTerm $pin] eq "NULL"} {
                error "floorplan: $scan_cell has no pin $pin of [$inst getName]"
            }
            lappend connections $pin [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}
puts "floorplan: [llength $flops] flops swapped for $scan_cell"

# Power grid
source flow/top_pdn.tcl
check_supplies_connected
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
check_macros

# Supply taps: the northmost and southmost TopMetal2 strap of each rail, each
# fed at equal spacing along the die. They are the sign-off's power sources.
# Only straps that span the die count, which leaves out the seam bridges.
set die [$block getDieArea]
set taps [open $build/power_sources.toml w]
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"
                && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
                lappend straps [list [$box yMin] $box]
            }
        }
    }
    if {[llength $straps] < 2} {
        error "floorplan: $net_name has [llength $straps] TopMetal2 straps"
    }
    set straps [lsort -integer -index 0 $straps]
    set points {}
    foreach box [list [lindex $straps end 1] [lindex $straps 0 1]] {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set index 0} {$index < $taps_per_edge} {incr index} {
            set x [expr {round(($index + 0.5) * [$die dx] / $taps_per_edge / $dbu)}]
            if {$x * $dbu <= [$box xMin] || $x * $dbu >= [$box xMax]} {
                error "floorplan: tap at $x um is off the $net_name strap"
            }
            lappend points [format {["TopMetal2", %.1f, %.2f]} $x $y]
        }
    }
    puts $taps "sources.$net_name = \[[join $points {, }]\]"
    puts "floorplan: $net_name taps [join $points {, }]"
}
close $taps

write_db $build/floorplan.odb
write_def $build/floorplan.def
