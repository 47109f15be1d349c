# Checks that stop the flow

# A constraint whose query matched nothing leaves a path untimed, so the
# timer's "not found" and "does nothing" warnings stop the flow here.
proc read_constraints {sdc} {
    tee -variable ::constraint_messages "read_sdc $sdc"
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $::constraint_messages]
    if {[llength $unmatched] > 0} {
        error "constraints: [llength $unmatched] queries matched nothing: [join $unmatched {; }]"
    }
}

proc check_supplies_connected {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose] > 0} {
        error "supplies: [llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macros: $name is not placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macros: $name lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach other [$block getInsts] {
            if {$other eq $inst || ![[$other getMaster] isBlock]} {
                continue
            }
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                error "macros: $name overlaps [$other getName]"
            }
        }
    }
}

# check_setup lists unclocked registers, unconstrained endpoints and loops
proc check_timing_setup {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops -no_input_delay \
        -no_output_delay > $report
    set findings [string trim [read [set handle [open $report]]]]
    close $handle
    if {$findings ne ""} {
        error "timing: check_setup is not clean, see $report\n[string range $findings 0 600]"
    }
}
