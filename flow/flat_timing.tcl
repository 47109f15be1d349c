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

# Constraints as the sign-off mode reads them, with the built tree
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_constraints $sdc
}
set_propagated_clock [all_clocks]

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

set results [open $out/results.tsv w]
puts $results [join [list figure setup_slack_ns [format %.4f [worst_slack -max]]] \t]
puts $results [join [list figure hold_slack_ns [format %.4f [worst_slack -min]]] \t]
puts $results [join [list figure unannotated_loaded_drivers $unannotated] \t]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/hold.rpt

# Clock arrival at the registers of the top and of each copy, midway between early and late
set clock [lindex [get_clocks clk] 0]
set sums [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        continue
    }
    set owner top
    foreach copy $copies {
        if {[string first $copy/ [get_full_name $pin]] == 0} {
            set owner $copy
        }
    }
    dict incr sums $owner,count
    if {![dict exists $sums $owner,sum]} {
        dict set sums $owner,sum 0.0
    }
    dict set sums $owner,sum [expr {[dict get $sums $owner,sum] + ($early + $late) / 2.0}]
}
foreach owner [concat top $copies] {
    if {![dict exists $sums $owner,count]} {
        error "flat timing: no rising-edge register of clk found in $owner"
    }
    set mean($owner) [expr {[dict get $sums $owner,sum] / [dict get $sums $owner,count]}]
    puts $results [join [list clock $owner [dict get $sums $owner,count] [format %.4f $mean($owner)]] \t]
}

# Worst paths of each copy: across its boundary each way, and ending on its
# registers, which also takes in the paths inside it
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
