# Clock trees of the top with early branches to the partitions and the fetch
# port, then timing repair at the slow and fast corners

source flow/top_read_corners.tcl
read_db $build/scan.odb
read_constraints $::env(FLOW_SDC)
source flow/top_scan_paths.tcl
source flow/top_budgets.tcl
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)
set_opt_config -close_reachable 1 -keep_port_buffers 1
# A layout that prices period higher than the tool's default gives it here
if {[info exists area_per_period]} {
    price_period $area_per_period
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Partition insertion delay
# The partition's views carry its own clock tree as the max_clock_tree_path
# arc of its clock pin, one view a corner.
proc insertion_delay {lib} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*?values\s*\(\s*"\s*([-0-9.eE+]+)} $text -> value]} {
        error "cts: no max_clock_tree_path arc in $lib"
    }
    return $value
}
set insertion [dict create slow [insertion_delay $::env(SCORER_SLOW_LIB)] fast [insertion_delay $::env(SCORER_FAST_LIB)]]
puts [format "cts: partition insertion delay %.3f ns slow, %.3f ns fast" \
    [dict get $insertion slow] [dict get $insertion fast]]

# Clock arrival of the rising edge at a pin, late and early, at one corner
proc clock_arrival {pin corner {side late}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at $pin ($corner): $text"
    }
    return [set $side]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_cell {block master name location} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Branch sinks come off the clock before the tree
# The partitions' clock pins and the fetch port registers get branches of
# their own from the clock port, so the tree builder balances neither.
set clock_port_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach name $partition_order {
    set iterm [[$block findInst $name] findITerm clk]
    if {[$iterm getNet] ne $clock_port_net} {
        error "cts: $name/clk is not on the clock port's net"
    }
    $iterm disconnect
    lappend partition_pins $iterm
}
set fetch_group [$block findGroup fetch_registers]
if {$fetch_group eq "NULL" || [llength [$fetch_group getInsts]] == 0} {
    error "cts: no fetch port registers in the placed design"
}
# Repair can put port buffers into the group, so only its registers count
set fetch_flops {}
foreach inst [$fetch_group getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lappend fetch_flops $inst
    }
}
foreach inst $fetch_flops {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne $clock_port_net} {
        error "cts: [$inst getName] is not clocked from the clock port's net"
    }
    $iterm disconnect
}

# Tree of the top's own registers
build_clock_tree $max_fanout $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets and mean arrivals follow the built tree from here on
set ::clock_tree_built 1

# Fetch port branch
# A buffer beside the fetch registers feeds leaf buffers of at most
# max_fanout registers each, in bands from south to north.
set placed {}
foreach inst $fetch_flops {
    lappend placed [list {*}[centre $inst] $inst]
}
set placed [lsort -integer -index 1 $placed]
set leaves [expr {int(ceil(double([llength $placed]) / $max_fanout))}]
set mids [expr {int(ceil(double($leaves) / $max_fanout))}]
set sum_x 0
set sum_y 0
foreach item $placed {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
}
set root [add_cell $block $branch_buffer clk_fetch_root \
    [list [expr {$sum_x / [llength $placed]}] [expr {$sum_y / [llength $placed]}]]]
[$root findITerm A] connect $clock_port_net
set root_net [odb::dbNet_create $block clk_fetch_root_net]
$root_net setSigType CLOCK
[$root findITerm X] connect $root_net
set size [expr {int(ceil(double([llength $placed]) / $leaves))}]
set leaf_cells {}
for {set index 0} {$index < $leaves} {incr index} {
    set band [lrange $placed [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach item $band {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    set leaf [add_cell $block $branch_buffer clk_fetch_leaf_$index \
        [list [expr {$x / [llength $band]}] [expr {$y / [llength $band]}]]]
    set net [odb::dbNet_create $block clk_fetch_$index]
    $net setSigType CLOCK
    [$leaf findITerm X] connect $net
    foreach item $band {
        [[lindex $item 2] findITerm CLK] connect $net
    }
    lappend leaf_cells $leaf
}
set mid_size [expr {int(ceil(double($leaves) / $mids))}]
for {set index 0} {$index < $mids} {incr index} {
    set group [lrange $leaf_cells [expr {$index * $mid_size}] [expr {($index + 1) * $mid_size - 1}]]
    if {$mids == 1} {
        set net $root_net
    } else {
        set location [centre [lindex $group [expr {[llength $group] / 2}]]]
        set mid [add_cell $block $branch_buffer clk_fetch_mid_$index $location]
        [$mid findITerm A] connect $root_net
        set net [odb::dbNet_create $block clk_fetch_mid_net_$index]
        $net setSigType CLOCK
        [$mid findITerm X] connect $net
    }
    foreach leaf $group {
        [$leaf findITerm A] connect $net
    }
}
puts "cts: fetch branch of $leaves leaf buffers and $mids middle buffers for [llength $fetch_flops] registers"

# Partition branches
# Each branch runs from the clock port along the strip and up the arm, a
# buffer every branch_spacing um, to its partition's clock pin.
set port_box [[$block findBTerm clk] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core [$block getCoreArea]
set spacing [expr {round($branch_spacing * $dbu)}]
set branch_ends {}
set branch_nets [list [$clock_port_net getName]]
foreach name $partition_order iterm $partition_pins {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x < ([$core xMin] + [$core xMax]) / 2} {
        set arm_x [expr {$pin_x - round($branch_arm_inset * $dbu)}]
    } else {
        set arm_x [expr {$pin_x + round($branch_arm_inset * $dbu)}]
    }
    set points {}
    set start_x [expr {[$core xMin] + round($branch_arm_inset * $dbu)}]
    for {set x $start_x} {abs($arm_x - $x) > $spacing / 2} {incr x [expr {$arm_x > $x ? $spacing : -$spacing}]} {
        lappend points [list $x $port_y]
    }
    set step [expr {$pin_y > $port_y ? $spacing : -$spacing}]
    for {set y $port_y} {abs($pin_y - $y) > $spacing / 2} {incr y $step} {
        lappend points [list $arm_x $y]
    }
    lappend points [list $arm_x $pin_y]
    set net $clock_port_net
    set index 0
    foreach point $points {
        set buffer [add_cell $block $branch_buffer clk_${name}_branch_$index $point]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clk_${name}_branch_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        lappend branch_nets [$net getName]
        incr index
    }
    $iterm connect $net
    dict set branch_ends $name [list $buffer $iterm [list $arm_x $pin_y]]
    puts "cts: $name branch of $index buffers"
}

# The branches run long and straight, so they go on the two top metals,
# whose thick wires give the fewest buffers a millimetre.
route_on_layers $branch_layers $branch_nets
estimate_parasitics -placement

# Branch delays
# Each partition's clock pin must lead the top's registers by that
# partition's own insertion delay at the slow corner. While a branch is too
# late, delay cells go ahead of the tree's root, and branches that are then
# early get delay cells ahead of their last buffer, which keeps driving the
# partition's clock pin. A cell that overshoots is swapped for the next
# smaller one of delay_cells.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc branch_error {iterm insertion} {
    set target [expr {$::top_mean - [dict get $insertion slow]}]
    return [expr {[clock_arrival [pin_name $iterm] slow] - $target}]
}

proc latest_branch {branch_ends insertion} {
    set ::top_mean [mean_clock_arrival clk slow]
    set latest -1e9
    foreach {name end} $branch_ends {
        set latest [expr {max($latest, [branch_error [lindex $end 1] $insertion])}]
    }
    return $latest
}

proc add_delay {block load location name} {
    set cell [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [list [pin_name $load]] \
        -location $location -buffer_name $name -net_name ${name}_net]
    estimate_parasitics -placement
    return [$block findInst [get_full_name $cell]]
}

proc shrink_delay {inst overshoot} {
    foreach master [lrange $::delay_cells 1 end] {
        if {[{*}$overshoot] <= $::branch_tolerance} {
            return
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
    }
}

set tree_root {}
foreach iterm [$clock_port_net getITerms] {
    if {![string match clk_* [[$iterm getInst] getName]]} {
        lappend tree_root $iterm
    }
}
if {[llength $tree_root] != 1} {
    error "cts: the clock port feeds [llength $tree_root] cells of the tree, not one"
}
set root_pin [lindex $tree_root 0]

set latest [latest_branch $branch_ends $insertion]
puts [format "cts: mean arrival %.3f ns, latest branch %+.3f ns" $top_mean $latest]
set delays 0
while {$latest > $branch_tolerance} {
    set location [lmap value [centre [$root_pin getInst]] {expr {$value / double($dbu)}}]
    set cell [add_delay $block $root_pin $location clk_tree_delay]
    set root_pin [$cell findITerm A]
    shrink_delay $cell [list apply {{ends insertion} {expr {-[latest_branch $ends $insertion]}}} \
        $branch_ends $insertion]
    set latest [latest_branch $branch_ends $insertion]
    incr delays
    puts [format "cts: tree root delayed by %d cells, mean arrival %.3f ns, latest branch %+.3f ns" \
        $delays $top_mean $latest]
    if {$delays > 20} {
        error "cts: 20 delay cells at the tree's root leave a branch [format %.3f $latest] ns late"
    }
}

foreach {name end} $branch_ends {
    lassign $end last iterm place
    set location [lmap value $place {expr {$value / double($dbu)}}]
    set pads 0
    while {[branch_error $iterm $insertion] < -$branch_tolerance} {
        set cell [add_delay $block [$last findITerm A] $location clk_${name}_delay]
        shrink_delay $cell [list branch_error $iterm $insertion]
        incr pads
        if {$pads > 20} {
            error "cts: 20 delay cells leave $name [format %.3f [branch_error $iterm $insertion]] ns early"
        }
    }
    puts [format "cts: %s branch padded with %d delay cells, %+.3f ns from its target" $name $pads \
        [branch_error $iterm $insertion]]
}

# Fetch branch delay
# The fetch registers' budget holds their clock arrival up to
# fetch_arrival, and every picosecond before it is hold to mend on their
# paths into the core, so the branch is delayed to just under it.
proc fetch_overshoot {flops} {
    set total 0.0
    foreach inst $flops {
        set total [expr {$total + [clock_arrival "[$inst getName]/CLK" slow]}]
    }
    return [expr {$total / [llength $flops] - $::fetch_arrival}]
}
set pads 0
set location [lmap value [centre $root] {expr {$value / double($dbu)}}]
while {[fetch_overshoot $fetch_flops] < -$branch_tolerance} {
    set cell [add_delay $block [$root findITerm A] $location clk_fetch_delay]
    shrink_delay $cell [list fetch_overshoot $fetch_flops]
    incr pads
    if {$pads > 20} {
        error "cts: 20 delay cells leave the fetch branch early"
    }
}
puts [format "cts: fetch branch padded with %d delay cells, mean arrival %.3f ns" $pads \
    [expr {[fetch_overshoot $fetch_flops] + $fetch_arrival}]]

# Fetch input hold
# The fetch inputs carry no minimum delay and their registers are clocked
# fetch_arrival after the clock pin, and hold repair leaves nets at the pins
# alone. Each input gets delay cells right after its pin until every pin
# that it reaches holds with cts_hold_margin at both corners.
proc worst_hold {pins} {
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [get_property [get_pins $pin] slack_min])}]
    }
    return $worst
}
set core_box [$block getCoreArea]
set hold_cells 0
foreach port [get_ports -filter "direction == input" $fetch_ports] {
    set name [get_full_name $port]
    set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        get_full_name $pin
    }]
    set box [[$block findBTerm $name] getBBox]
    set location [list [expr {[$core_box xMin] / double($dbu) + 10}] [expr {[$box yMin] / double($dbu)}]]
    set net [[[$block findBTerm $name] getNet] getName]
    set count 0
    while {[worst_hold $loads] < $cts_hold_margin && $count < $fetch_hold_cells} {
        insert_buffer -buffer_cell [lindex $delay_cells 0] -net $net -location $location \
            -buffer_name fetch_hold -net_name fetch_hold_net
        estimate_parasitics -placement
        incr count
    }
    incr hold_cells $count
}
puts [format "cts: %d delay cells on the fetch inputs, worst hold there %.3f ns" $hold_cells \
    [worst_hold [lmap pin [get_pins -of_objects [get_nets -of_objects [get_ports -filter "direction == input" $fetch_ports]] -filter "direction == input"] {get_full_name $pin}]]]

# Branch cells stay as built through repair
set branch_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(fetch|u_scorer|tree_delay)} [$inst getName]]} {
        lappend branch_cells [$inst getName]
    }
}
set_dont_touch $branch_cells

# Constraints again, against the built tree
read_constraints $::env(FLOW_SDC)
source flow/top_scan_paths.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_design
estimate_parasitics -placement
hold_pin_budgets
repair_timing -setup -setup_margin $setup_margin
release_pin_budgets
repair_timing -hold -hold_margin $cts_hold_margin {*}[expr {[info exists hold_repair_options] ? $hold_repair_options : ""}]
detailed_placement
check_placement -verbose
unset_dont_touch $branch_cells
estimate_parasitics -placement

# Scan enable tree
# Placement repair built the buffer tree of scan_en, of buffers or pairs of
# inverters. Its depth, size and worst fanout are reported, and a fanout over
# the limit stops the flow.
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set tree_buffers 0
set worst_fanout 0
while {[llength $level] > 0} {
    set next {}
    foreach net $level {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
        foreach iterm $loads {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend next [[[$iterm getInst] findITerm X] getNet]
                incr tree_buffers
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend next [[[$iterm getInst] findITerm Y] getNet]
                incr tree_buffers
            }
        }
    }
    set level $next
    incr depth
}
puts "cts: scan_en tree of $tree_buffers buffers in $depth levels, worst fanout $worst_fanout"
if {$worst_fanout > $max_fanout} {
    error "cts: scan_en drives $worst_fanout loads from one net"
}

# Clock report
set report [open $reports/clock_tree.txt w]
puts $report "scan_en_tree buffers $tree_buffers levels $depth worst_fanout $worst_fanout"
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    puts $report [format "%s top_mean_arrival_ns %.3f" $corner $mean]
    foreach {name end} $branch_ends {
        set arrival [clock_arrival [pin_name [lindex $end 1]] $corner]
        puts $report [format "%s %s clock_pin_ns %.3f target_ns %.3f insertion_ns %.3f" $corner $name \
            $arrival [expr {$mean - [dict get $insertion $corner]}] [dict get $insertion $corner]]
    }
    set fetch {}
    foreach inst $fetch_flops {
        lappend fetch [clock_arrival "[$inst getName]/CLK" $corner]
    }
    puts $report [format "%s fetch_registers_ns %.3f to %.3f" $corner \
        [tcl::mathfunc::min {*}$fetch] [tcl::mathfunc::max {*}$fetch]]
    puts $report [format "%s setup_slack_ns %.3f hold_slack_ns %.3f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $report
puts [read [set handle [open $reports/clock_tree.txt]]]
close $handle
report_clock_skew > $reports/clock_skew.rpt

write_db $build/cts.odb
