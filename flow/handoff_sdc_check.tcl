# One hand-off SDC read back with its corner's views: the timer's messages,
# and the clock arrival at each reference pin against the mean of the block's
# own registers

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# Any warning or error while the SDC is read fails it
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set messages [sta::redirect_string_end]
if {$failed} {
    append messages "\n$message"
}
set messages [string trim $messages]
if {$messages ne ""} {
    puts $messages
    error "handoff check: $::env(CHECK_SDC) does not read cleanly"
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "handoff check: [get_full_name $pin] has no clock arrival"
    }
    expr {($early + $late) / 2.0}
}

# Rising-edge registers of the block, less macros and clock gates. The timer
# takes a macro with setup arcs for a register, so CHECK_MACROS names those
# that are not memories.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell ref_name] in $::env(CHECK_MACROS)} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set sum [expr {$sum + [arrival $pin]}]
        incr count
    }
    if {$count == 0} {
        error "handoff check: no register is clocked by [get_full_name $clock]"
    }
    list [expr {$sum / $count}] $count
}

set handle [open $::env(CHECK_SDC)]
set text [read $handle]
close $handle
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
if {[llength $references] == 0} {
    error "handoff check: $::env(CHECK_SDC) names no reference pin"
}
set label [regsub {\.part$} [file tail $::env(CHECK_SDC)] {}]
set tolerance $::env(CHECK_TOLERANCE)
set misses 0
foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "handoff check: $name is reached by [llength $clocks] clocks"
    }
    set clock [get_full_name [lindex $clocks 0]]
    lassign [mean_arrival $clock] mean count
    set at [arrival $pin]
    set gap [expr {$at - $mean}]
    puts [format "latency %s %s %s %.4f mean %.4f of %d registers %+.4f" $label $clock $name $at $mean $count $gap]
    if {abs($gap) > $tolerance} {
        incr misses
    }
}
if {$misses > 0} {
    error "handoff check: $misses reference pins lie over $tolerance ns from their clock's mean arrival"
}
puts "handoff check: $label reads cleanly"
