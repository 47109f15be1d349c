# Metal-only ECO on a routed level: the gate script's logic on spare cells,
# and only the nets whose pins changed routed again, below the held layers

source $::env(ECO_READ)
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
file mkdir $build/reports
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

# Spare cells and the nets that the edit touches
set ::spare_pattern {^spare_[0-9]+_(cell_)?[0-9]+$}
set ::changed_nets {}
set ::used_spares {}
set ::patch_lines {}
set ::unloaded_cells {}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mark_changed {net} {
    $net setDoNotTouch 0
    if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
        lappend ::changed_nets [$net getName]
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc is_tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "L_LO"} {
            return 1
        }
    }
    return 0
}

# Nearest free spare of a function to the cells that its nets reach
proc spare_gate {name function inputs outputs} {
    set xs {}
    set ys {}
    foreach {pin net_name} [concat $inputs $outputs] {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {$xs eq ""} {
        error "eco: gate $name reaches no placed cell"
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]

    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp $::spare_pattern [$inst getName]]} {
            continue
        }
        if {[lsearch -exact $::used_spares [$inst getName]] >= 0} {
            continue
        }
        if {![string match "sg13g2_${function}_*" [[$inst getMaster] getName]]} {
            continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $function for $name"
    }
    lappend ::used_spares [$best getName]
    $best setDoNotTouch 0

    # Listed pins leave the tie net for their new nets; the others must stay tied low
    set listed [dict keys [concat $inputs $outputs]]
    foreach iterm [$best getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [lsearch -exact $listed $pin] < 0} {
            if {![is_tied_low [$iterm getNet]]} {
                error "eco: [$best getName]/$pin is neither listed nor tied low"
            }
        }
    }
    foreach {pin net_name} [concat $inputs $outputs] {
        set iterm [$best findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            mark_changed $old
            $iterm disconnect
        }
        set net [find_net $net_name]
        mark_changed $net
        $iterm connect $net
    }
    lappend ::patch_lines [format "gate\t%s\t%s\t%s\t%.1f um\t%s" $name [$best getName] [[$best getMaster] getName] \
        [expr {double($best_distance) / $::dbu}] [concat $inputs $outputs]]
}

proc reconnect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    mark_changed $old
    $iterm disconnect
    set net [find_net $net_name]
    mark_changed $net
    $iterm connect $net
    lappend ::patch_lines [format "pin\t%s/%s\t%s -> %s" $inst_name $pin [$old getName] $net_name]
}

# Cells of the old logic that the patch leaves without a load
proc unloaded {inst_name} {
    lappend ::unloaded_cells $inst_name
}

proc check_unloaded {inst_name} {
    set inst [$::block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    error "eco: $inst_name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    lappend ::patch_lines [format "unloaded\t%s\t%s" $inst_name [[$inst getMaster] getName]]
}

# Every cell and net is held while the session lasts, so that the router
# neither moves fillers nor reroutes or cures a net that the patch leaves
# alone; the patch frees what it edits
set held_instances {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_instances $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# Edit, then route the changed nets alone on the ECO's layers
global_route -start_incremental
source $::env(ECO_GATES)
foreach name $::unloaded_cells {
    check_unloaded $name
}
set routed {}
foreach name $::changed_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed $name
    }
}
route_on_layers $::env(ECO_LAYERS) $routed
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt
set handle [open $build/reports/route_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
puts "eco: $violations routing violations"
if {$violations != 0} {
    error "eco: the router left $violations violations"
}
foreach inst $held_instances {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set antenna_count [check_antennas -report_file $build/reports/antenna.rpt]
if {$antenna_count != 0} {
    error "eco: $antenna_count antenna violations"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_wires $::env(EXTRACTION_RULES)
write_spef $build/final.spef

# Netlist for the equivalence check, which compares functional mode only
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build/without_scan_out.v

# Record of the patch
set handle [open $build/reports/patch.tsv w]
puts $handle [join $::patch_lines \n]
foreach name $::changed_nets {
    puts $handle "net\t$name"
}
close $handle

# Spares left in each group
set left [dict create]
foreach inst [$block getInsts] {
    if {[regexp $::spare_pattern [$inst getName]] && [lsearch -exact $::used_spares [$inst getName]] < 0} {
        regexp {^(spare_[0-9]+)_} [$inst getName] -> group
        dict incr left $group
    }
}
set handle [open $build/reports/spares_left.tsv w]
dict for {group count} $left {
    puts $handle "$group\t$count"
}
close $handle
puts "eco: [llength $::used_spares] spares used ([join $::used_spares {, }]), [llength $::changed_nets] nets changed"
