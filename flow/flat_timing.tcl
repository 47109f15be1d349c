# Flat timing of the top with every partition copy linked in, one mode and corner a session

source flow/checks.tcl
set out $::env(FLAT_OUT)
set copies $::env(FLAT_COPIES)
file mkdir $out

# Netlists and parasitics
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
# The partition is read last, so that its netlist replaces any stub of it in the top's
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $::env(FLAT_TOP)

proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach copy $::copies {
        read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
    }
}
read_parasitics

# Register clock pins by owner, the top or a copy, with their clock arrival
# midway between early and late. Macros and clock gates are no sinks of the tree.
proc owner_of {name} {
    foreach copy $::copies {
        if {[string first $copy/ $name] == 0} {
            return $copy
        }
    }
    return top
}

proc register_arrivals {clock} {
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$gate || ![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        dict lappend arrivals [owner_of [get_full_name $pin]] [list $pin [expr {($early + $late) / 2.0}]]
    }
    return $arrivals
}

# The top's sign-off run times each copy by its timing view, so the port
# budgets that count from the mean clock arrival take the top's own registers
# alone, at the one corner of the session. The sign-off procedures that the
# SDC sources would take every register of the flat design, and the copies'
# are clocked up to 0.6 ns ahead of the top's. So once a file has been
# sourced, its at_mean_arrival is replaced by the same choice over the top's
# registers: the rising-edge register nearest their mean.
proc top_reference {clock} {
    set_propagated_clock [all_clocks]
    set name [get_full_name [get_clocks $clock]]
    set arrivals [register_arrivals $name]
    if {![dict exists $arrivals top]} {
        error "flat timing: no register of the top is clocked by $name"
    }
    set sinks [dict get $arrivals top]
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [lindex $sink 1]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    set ranked [lmap sink $sinks {
        list [expr {abs([lindex $sink 1] - $mean)}] [get_full_name [lindex $sink 0]] {*}$sink
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap label pin arrival
    set ::reference($name) [list $label [format %.4f $arrival] [format %.4f $mean] [llength $sinks]]
    return [list -clock $name -reference_pin $pin]
}

proc use_top_reference {args} {
    if {[info commands ::at_mean_arrival] ne ""} {
        proc ::at_mean_arrival {clock} {
            top_reference $clock
        }
    }
}
trace add execution source leave use_top_reference

# Constraints as the sign-off mode reads them, with the built tree
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_constraints $sdc
}
set_propagated_clock [all_clocks]
trace remove execution source leave use_top_reference
if {[info commands ::at_mean_arrival] ne "" && [array size ::reference] == 0} {
    error "flat timing: the constraints resolved no mean clock arrival of the top"
}

# The SDC's loads reach the reduced nets only once the parasitics are read again
read_parasitics

# Drivers left without parasitics; those that drive no load, or only a
# constant from a tie cell, do not change any timing
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
set unannotated 0
set handle [open $out/unannotated.txt]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "flat timing: unannotated driver $name is not found"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0 || [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    incr unannotated
}
close $handle

# Every endpoint must be constrained for the worst slack to cover every path
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out/check_setup.txt
set handle [open $out/check_setup.txt]
set unchecked [llength [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]]
close $handle

set results [open $out/results.tsv w]
puts $results [join [list figure check_setup_lines $unchecked] \t]
puts $results [join [list figure setup_slack_ns [format %.4f [worst_slack -max]]] \t]
puts $results [join [list figure hold_slack_ns [format %.4f [worst_slack -min]]] \t]
puts $results [join [list figure unannotated_loaded_drivers $unannotated] \t]
foreach name [lsort [array names ::reference]] {
    puts $results [join [concat reference $name $::reference($name)] \t]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/hold.rpt

# Clock arrival at the registers of the top and of each copy
set clock [lindex [get_clocks clk] 0]
set arrivals [register_arrivals clk]
foreach owner [concat top $copies] {
    if {![dict exists $arrivals $owner]} {
        error "flat timing: no rising-edge register of clk found in $owner"
    }
    set sum 0.0
    foreach sink [dict get $arrivals $owner] {
        set sum [expr {$sum + [lindex $sink 1]}]
    }
    set count [llength [dict get $arrivals $owner]]
    set mean($owner) [expr {$sum / $count}]
    puts $results [join [list clock $owner $count [format %.4f $mean($owner)]] \t]
}

proc worst_of {found} {
    set worst {}
    foreach path_end $found {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [list [format %.4f [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Worst path of the whole design, and of the paths that neither start nor end
# in a copy
set top_cells {}
foreach cell [get_cells *] {
    if {[get_full_name $cell] ni $copies} {
        lappend top_cells $cell
    }
}
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
foreach {check delay} {setup max hold min} {
    set found [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    puts $results [join [concat worst all $check [worst_of $found]] \t]
    set found [find_timing_paths -from $top_starts -to $top_ends -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1]
    puts $results [join [concat worst top $check [worst_of $found]] \t]
}

# Worst paths of each copy: across its boundary each way, and ending on its
# registers, which also takes in the paths inside it
set registers [all_registers -cells]
foreach copy $copies {
    set inputs [get_pins -filter "direction == input" $copy/*]
    set outputs [get_pins -filter "direction == output" $copy/*]
    set own {}
    foreach cell $registers {
        if {[string first $copy/ [get_full_name $cell]] == 0} {
            lappend own $cell
        }
    }
    foreach {check delay} {setup max hold min} {
        foreach {direction through} [list into $inputs out_of $outputs] {
            set found [find_timing_paths -through $through -path_delay $delay -group_path_count 1 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
            puts $results [join [concat boundary $copy $direction $check [worst_of $found]] \t]
        }
        set found [find_timing_paths -to $own -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        puts $results [join [concat boundary $copy ending_in $check [worst_of $found]] \t]
    }
}

# Port budgets: the delay on each side of every port pin at its worst setup path.
# The net that crosses the boundary counts to the top's side in both directions.
set period [get_property $clock period]
puts $results [join [list figure period_ns $period] \t]
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        set found [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $found] == 0} {
            puts $results [join [list port $name $direction none] \t]
            continue
        }
        set path_end [lindex $found 0]
        set inside {}
        foreach point [get_property $path_end points] {
            if {[string first $copy/ [get_full_name [get_property $point pin]]] == 0} {
                lappend inside [get_property $point arrival]
            }
        }
        set launch none
        set capture none
        if {[get_property $path_end startpoint_clock] ne ""} {
            set launch [get_property [get_property $path_end startpoint_clock] name]
        }
        if {[get_property $path_end endpoint_clock] ne ""} {
            set capture [get_property [get_property $path_end endpoint_clock] name]
        }
        if {[llength $inside] == 0} {
            puts $results [join [list port $name $direction nothing_inside] \t]
            continue
        }
        if {$direction eq "input"} {
            set boundary [lindex $inside 0]
        } else {
            set boundary [lindex $inside end]
        }
        puts $results [join [list port $name $direction $launch $capture \
            [format %.4f [expr {$boundary - $mean($copy)}]] [format %.4f [get_property $path_end slack]] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] \t]
    }
}
close $results
puts "flat timing: $::env(FLAT_MODE) $::env(FLAT_CORNER) written to $out"
