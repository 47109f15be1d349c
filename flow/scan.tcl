# Scan chains stitched by location, then repair of the new nets

source flow/read_design.tcl
read_db $build/place.odb
read_constraints $::env(FLOW_SDC)
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]

# Scan flops of each clock and edge
set domains {}
foreach clock [all_clocks] {
    foreach edge {rise fall} {
        set flops {}
        foreach cell [all_registers -cells -${edge}_clock $clock] {
            set inst [$block findInst [get_full_name $cell]]
            if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
                lappend flops $inst
            }
        }
        if {[llength $flops] > 0} {
            lappend domains [list "[get_name $clock] $edge" $flops]
        }
    }
}
if {[llength $domains] > $scan_chains} {
    error "scan: [llength $domains] clock domains for $scan_chains chains"
}

# Chains shared out by domain size, at least one to each domain
set total 0
foreach domain $domains {
    incr total [llength [lindex $domain 1]]
}
set chains {}
set left $scan_chains
foreach domain $domains {
    lassign $domain name flops
    set later [expr {[llength $domains] - [llength $chains] - 1}]
    set share [expr {max(1, round(double([llength $flops]) * $scan_chains / $total))}]
    set share [expr {$later == 0 ? $left : min($share, $left - $later)}]
    incr left -$share
    lappend chains [list $name $flops $share]
}

proc centre_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc by_y {a b} {
    return [expr {[centre_y $a] - [centre_y $b]}]
}
proc by_x {a b} {
    return [expr {[centre_x $a] - [centre_x $b]}]
}

# Each chain takes a band of rows from the south, runs east along its lower
# half and comes back west along its upper half, so that both of its ends lie
# near the scan pins on the west edge.
set orders {}
foreach chain $chains {
    lassign $chain name flops share
    set sorted [lsort -command by_y $flops]
    set size [expr {int(ceil(double([llength $sorted]) / $share))}]
    for {set index 0} {$index < $share} {incr index} {
        set band [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set half [expr {[llength $band] / 2}]
        set east [lsort -command by_x [lrange $band 0 [expr {$half - 1}]]]
        set west [lsort -decreasing -command by_x [lrange $band $half end]]
        lappend orders [list $name [concat $east $west]]
    }
}

# A chain must never end on a synchronizer's first stage, whose output the
# crossing checks require to feed the second stage alone.
set synchronizer_stages {}
for {set chain_index 0} {$chain_index < [llength $orders]} {incr chain_index} {
    lassign [lindex $orders $chain_index] name order
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $synchronizer_first_stage [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last != [llength $order] - 1} {
        set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
        lset orders $chain_index [list $name $order]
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

proc centre_of_port {port} {
    set box [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_enable [$block findNet scan_en]
set index 0
foreach chain $orders {
    lassign $chain name order
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [flop_output $block $flop]
    }

    # The RTL ties the scan output low: drop that driver and take the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $driver
                break
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    # The port stays low outside shift, as the RTL holds it: the last flop
    # reaches it through an AND with scan_en
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $gated
    lassign [centre_of_port $port] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $port connect $gated
    puts "scan: chain $index ($name) has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr index
}

global_connect

# A buffer at every port, so that no port meets logic straight away
buffer_ports -inputs -outputs

# Repair the scan nets and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : ""}]
detailed_placement
check_placement -verbose

write_db $build/scan.odb
