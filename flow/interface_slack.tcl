# Slack of the routed top at each partition's pins, with the partitions as their timing views

source flow/top_read_corners.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints $::env(INTERFACE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef

proc worst {pins delay corner} {
    set found [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $found] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $found 0] slack]]
}

set out [open $::env(INTERFACE_OUT) w]
foreach name $partition_order {
    set inputs [get_pins -filter "direction == input && name !~ scan_* && name != test_mode" $name/*]
    set outputs [get_pins -filter "direction == output && name !~ scan_*" $name/*]
    puts $out [join [list $name \
        [worst $inputs max slow] [worst $outputs max slow] \
        [worst $inputs min fast] [worst $outputs min fast]] \t]
}
close $out
