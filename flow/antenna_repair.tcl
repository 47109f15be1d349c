# Antenna repair on detailed routes, sourced by the top's ECO rounds
#
# The repair on global routes keeps its margin only until the detailed route,
# and a new route moves antenna faults to other nets: R18's release 4.0 top
# had 607 gates from 150 to 199.8 of the limit of 200 in the GDS. So the
# detailed routes are repaired to margin percent below the kit's limits:
# first with metal bridges, which add no load, then with diodes beside the
# gates that bridges can't cure, where the rows have room. Each pass is
# routed before the next, so that the diode pass sees the bridges, and every
# other net keeps its wires. Returns the number of diodes added.

proc antenna_cell_count {cell} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            incr count
        }
    }
    return $count
}

proc repair_routed_antennas {cell margin route_options} {
    repair_antennas $cell -jumper_only -spare_given -ratio_margin $margin
    detailed_route {*}$route_options
    set before [antenna_cell_count $cell]
    repair_antennas $cell -diode_only -spare_given -ratio_margin $margin
    set diodes [expr {[antenna_cell_count $cell] - $before}]
    if {$diodes > 0} {
        check_placement -verbose
        detailed_route {*}$route_options
    }
    return $diodes
}
