# Picture of an ECO's changed nets, alone of all signal wires, around the cells they join

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Changed nets from the patch record, and the area that their wires cover
set nets {}
set handle [open $::env(PATCH)]
foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net"} {
        lappend nets [lindex $fields 1]
    }
}
close $handle
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "picture: no net $name"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
# Only the changed nets keep their wires in the picture
foreach net [$block getNets] {
    if {[lsearch -exact $nets [$net getName]] < 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set margin [expr {10 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
