# Setup slack at the slow corner and hold slack at the fast corner of the
# registers that an ECO changed, and of the paths through its new gates (or,
# before the ECO, through the old gates that it left without a load)

source $::env(ECO_READ)
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(TIMING_SPEF)]
}

proc slack {delay corner args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner]
    if {$paths eq ""} {
        return "none"
    }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set handle [open $::env(TIMING_OUT) w]
puts $handle "path\tsetup_slow_ns\thold_fast_ns"
foreach pin $::env(TIMING_PINS) {
    puts $handle [format "to %s\t%s\t%s" $pin [slack max slow -to [get_pins $pin]] [slack min fast -to [get_pins $pin]]]
}

# Gates of the patch record
set kind [expr {$::env(TIMING_SIDE) eq "eco" ? "gate" : "unloaded"}]
set column [expr {$kind eq "gate" ? 2 : 1}]
set record [open $::env(TIMING_PATCH)]
foreach line [split [read $record] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne $kind} {
        continue
    }
    set inst [lindex $fields $column]
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        if {[get_property $pin direction] eq "output"} {
            set name [get_full_name $pin]
            puts $handle [format "through %s\t%s\t%s" $name [slack max slow -through $pin] [slack min fast -through $pin]]
        }
    }
}
close $record
close $handle
