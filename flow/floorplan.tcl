# Outline, macros, pins, rows, scan flops and power grid of the partition

source flow/read_design.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $design
read_constraints $::env(FLOW_SDC)

# Outline from scripts/floorplan.py
source $build/floorplan_plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Window banks along the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach prefix $macro_order place $macro_places {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$prefix.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros under $prefix"
    }
    set bank [lindex $found 0]
    if {[[$bank getMaster] getName] ne $macro_master} {
        error "floorplan: [$bank getName] is not a $macro_master"
    }
    place_macro -macro_name [$bank getName] -location $place -orientation $macro_orientation -exact
    $bank setPlacementStatus FIRM
}

# Keep cells out of the banks' halo and the gap between them
lassign $macro_keepout x1 y1 x2 y2
odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins on the west edge
place_partition_pins $pin_layer

# Clock gates must take scan_en at their test enable
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"
        && [[$inst findITerm SCE] getNet] ne $scan_enable} {
        error "floorplan: the test enable of clock gate [$inst getName] is not scan_en"
    }
}

# Scan flops
# The kit's scan_replace crashes once the grid is built, so every plain flop
# is swapped for its scan twin here, by name, with its enable on scan_en.
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]
        && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set plain [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_} $plain $scan_cell_prefix]]
    if {$twin eq "NULL"} {
        error "floorplan: no scan twin of $plain"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}
puts "floorplan: [llength $flops] flops swapped for scan flops"

# Power grid
source flow/pdn.tcl
check_supplies_connected
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
check_macros

write_db $build/floorplan.odb
write_def $build/floorplan.def
