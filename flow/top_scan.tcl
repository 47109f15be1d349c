# Scan chains of the top's own flops, stitched by location, then repair of the new nets

source flow/top_read_design.tcl
read_db $build/place.odb
read_constraints $::env(FLOW_SDC)
source flow/top_scan_paths.tcl
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)

# The test ports' paths miss far beyond reach at the core period, so repair
# goes on past the worst end to the functional paths behind it. Every port
# keeps a buffer of its own, as the electrical sign-off asks.
set_opt_config -close_reachable 1 -keep_port_buffers 1

set block [ord::get_db_block]

# Scan flops of each clock
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set domain_flops [dict create]
set found 0
foreach clock [all_clocks] {
    foreach edge {rise fall} {
        foreach cell [all_registers -cells -${edge}_clock $clock] {
            set inst [$block findInst [get_full_name $cell]]
            if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
                continue
            }
            if {$edge eq "fall" || [lsearch $scan_chain_clocks [get_name $clock]] < 0} {
                error "scan: [$inst getName] is clocked by the $edge edge of [get_name $clock], which no chain takes"
            }
            dict lappend domain_flops [get_name $clock] $inst
            incr found
        }
    }
}
if {$found != $scan_flops} {
    error "scan: $found of $scan_flops scan flops are on a chain clock"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock's flops are cut into as many bands from west to east as it has
# chains. A chain climbs the west half of its band and comes down the east
# half, in rows of scan_row_height, so that both of its ends lie near its
# pins on the south edge.
set row [expr {round($scan_row_height * [$block getDbUnitsPerMicron])}]
proc snake {items row northward} {
    set rows [dict create]
    foreach item $items {
        dict lappend rows [expr {[lindex $item 1] / $row}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$northward} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward $northward
    foreach key $keys {
        set sorted [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        foreach item $sorted {
            lappend order [lindex $item 2]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

set orders {}
foreach clock [lsort -unique $scan_chain_clocks] {
    set ports {}
    foreach port $scan_chain_ports chain_clock $scan_chain_clocks {
        if {$chain_clock eq $clock} {
            lappend ports $port
        }
    }
    set placed {}
    foreach inst [dict get $domain_flops $clock] {
        lappend placed [list {*}[centre $inst] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set size [expr {int(ceil(double([llength $placed]) / [llength $ports]))}]
    foreach port $ports {
        set band [lrange $placed 0 [expr {$size - 1}]]
        set placed [lrange $placed $size end]
        set half [expr {[llength $band] / 2}]
        set order [concat [snake [lrange $band 0 [expr {$half - 1}]] $row 1] \
            [snake [lrange $band $half end] $row 0]]
        lappend orders [list $port $clock $order]
    }
}

# A chain must never end on a synchronizer's first stage, whose output the
# crossing checks require to feed the second stage alone.
foreach chain_index [lsearch -all $orders *] {
    lassign [lindex $orders $chain_index] port clock order
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $synchronizer_first_stage [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last != [llength $order] - 1} {
        set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
        lset orders $chain_index [list $port $clock $order]
    }
    if {[string match $synchronizer_first_stage [[lindex $order end] getName]]} {
        error "scan: chain $port ends on [[lindex $order end] getName]"
    }
}

# Stitch
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc flop_output {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc centre_of_port {bterm} {
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The gates take scan_en behind its port buffer, so that the port keeps a
# single load.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads [$scan_enable getITerms]
if {[llength $enable_loads] == 1 && [[lindex $enable_loads 0] isInputSignal]} {
    foreach iterm [[[lindex $enable_loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            set scan_enable [$iterm getNet]
        }
    }
}

foreach chain $orders {
    lassign $chain port clock order
    set previous [port_net $block "scan_in\[$port\]"]
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [flop_output $block $flop]
    }

    # The RTL ties the scan output low: drop that driver and take the last flop
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    if {$tied ne "NULL"} {
        set iterms [$tied getITerms]
        if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
            odb::dbInst_destroy [[lindex $iterms 0] getInst]
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }

    # The port stays low outside shift, as the RTL holds it: the last flop
    # reaches it through an AND with scan_en and a port buffer
    lassign [centre_of_port $bterm] x y
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$port"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm X] connect $gated
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $gated
    set driven [odb::dbNet_create $block "scan_out_driven_$port"]
    [$buffer findITerm X] connect $driven
    foreach cell [list $gate $buffer] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    $bterm connect $driven
    puts "scan: chain $port ($clock) has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

global_connect

# Repair the scan nets and legalize
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : ""}]
detailed_placement
check_placement -verbose

write_db $build/scan.odb
