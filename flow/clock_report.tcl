# Clock arrival at gated and ungated registers of a routed level, at the
# slow corner on its extracted wires: count, earliest, mean and latest
# arrival of each group, and the skew between the groups' means
#
# A register is gated when a clock gate stands on its clock path between
# the clock port and its clock pin.

source $::env(CLOCK_REPORT_SETTINGS)
source flow/checks.tcl
foreach lib $::env(CLOCK_REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_REPORT_SPEF)

set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# The clock gate or port that heads the path into a clock pin, through
# buffers and inverters
proc clock_head {iterm} {
    global gate_masters
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $gate_masters} {
            return gate
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
            return other
        }
        set iterm {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            return other
        }
    }
}

set groups [dict create gated {} ungated {}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set head [clock_head $iterm]
        if {$head eq "other" || $head eq "none"} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        dict lappend groups [expr {$head eq "gate" ? "gated" : "ungated"}] $arrival
    }
}

set report [open $::env(CLOCK_REPORT_OUT) w]
set means {}
foreach group {ungated gated} {
    set values [dict get $groups $group]
    if {[llength $values] == 0} {
        puts $report "$group registers 0"
        continue
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    puts $report [format "%s registers %d arrival_ns min %.3f mean %.3f max %.3f" $group [llength $values] \
        [lindex $sorted 0] $mean [lindex $sorted end]]
}
if {[dict exists $means gated] && [dict exists $means ungated]} {
    puts $report [format "gated_minus_ungated_mean_ns %.3f" [expr {[dict get $means gated] - [dict get $means ungated]}]]
}
close $report
puts [read [open $::env(CLOCK_REPORT_OUT)]]
