# Global placement of the top with repair, then legal placement

source flow/top_read_design.tcl
read_db $build/floorplan.odb
read_constraints $::env(FLOW_SDC)
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)

# The test ports' paths miss far beyond reach at the core period, so repair
# goes on past the worst end to the functional paths behind it. Every port
# keeps a buffer of its own, as the electrical sign-off asks.
set_opt_config -close_reachable 1 -keep_port_buffers 1
# A layout that prices period higher than the tool's default gives it here
if {[info exists area_per_period]} {
    price_period $area_per_period
}

# Fetch port registers
# The fetch port's budget leaves about 2.3 ns inside the block for the clock
# arrival, clock to output and the wire, so its registers are held in a
# region beside its pins on the west edge. They are the registers that the
# inputs reach and those that drive the outputs, through logic too (the
# request handshake takes ref_req_ready into three state registers).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fetch_low {}
set fetch_high {}
foreach bterm [$block getBTerms] {
    if {[string match $fetch_ports [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend fetch_low [$box yMin]
        lappend fetch_high [$box yMax]
    }
}
set fetch_names {}
foreach pin [all_fanout -from [get_ports -filter "direction == input" $fetch_ports] -endpoints_only] {
    if {![get_property $pin is_port]} {
        lappend fetch_names [get_full_name [get_cells -of_objects $pin]]
    }
}
foreach pin [all_fanin -to [get_ports -filter "direction == output" $fetch_ports] -startpoints_only] {
    if {![get_property $pin is_port]} {
        lappend fetch_names [get_full_name [get_cells -of_objects $pin]]
    }
}
set fetch_flops {}
foreach name [lsort -unique $fetch_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "place: no instance $name in the database"
    }
    if {[[$inst getMaster] isSequential]} {
        lappend fetch_flops $inst
    }
}
if {[llength $fetch_flops] == 0} {
    error "place: no registers on the fetch port"
}
set margin [expr {round($fetch_region_margin * $dbu)}]
set region [odb::dbRegion_create $block fetch_registers]
odb::dbBox_create $region [$core xMin] [expr {[tcl::mathfunc::min {*}$fetch_low] - $margin}] \
    [expr {[$core xMin] + round($fetch_region_width * $dbu)}] [expr {[tcl::mathfunc::max {*}$fetch_high] + $margin}]
set group [odb::dbGroup_create $region fetch_registers]
foreach inst [lsort -unique $fetch_flops] {
    $group addInst $inst
}
puts "place: [llength [lsort -unique $fetch_flops]] fetch port registers held beside their pins"

# Core reset synchronizer
# The core reset reaches every register of the top and the four partitions'
# rst_n pins. Left to the placer, its synchronizer sits beside the west pin,
# 5.1 mm from the north-east partition's pin. A layout may hold it in a box
# at the middle of the strip's north edge instead, which leaves about 3 mm to
# the farthest pin.
if {[info exists reset_cells]} {
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set half_width [expr {round($reset_box_width * $dbu / 2)}]
    set box_top [expr {round(($strip_height - $macro_halo) * $dbu)}]
    set reset_region [odb::dbRegion_create $block core_reset]
    odb::dbBox_create $reset_region [expr {$centre_x - $half_width}] \
        [expr {$box_top - round($reset_box_height * $dbu)}] [expr {$centre_x + $half_width}] $box_top
    set reset_group [odb::dbGroup_create $reset_region core_reset]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $reset_cells [$inst getName]]} {
            $reset_group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "place: no instance matches $reset_cells"
    }
    puts "place: $count cells of the core reset synchronizer held at the middle of the strip"
}

# SRAM capture registers
# A layout may hold the registers that capture a macro's read data just
# beyond its pin edge. The edge is cut into slices of capture_slice_width,
# each with a box whose rows start past the halo, and each register goes in
# the slice of the pin that reaches its D input, directly or through at most
# capture_depth gates (a load enable's mux). A register that no such pin
# reaches stops the placement, because the box would be no place for it.
proc capture_source {inst macro pin_prefix depth} {
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
        return ""
    }
    set nets [list [$data getNet]]
    for {set level 0} {$level <= $depth} {incr level} {
        set drivers {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                    continue
                }
                set owner [$iterm getInst]
                if {$owner eq $macro && [string match $pin_prefix* [[$iterm getMTerm] getName]]} {
                    return $iterm
                }
                lappend drivers $owner
            }
        }
        set nets {}
        foreach owner $drivers {
            set master [$owner getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                continue
            }
            foreach input [$owner getITerms] {
                if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return ""
}

if {[info exists capture_macros]} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set slice [expr {round($capture_slice_width * $dbu)}]
    set box_height [expr {round($capture_box_height * $dbu)}]
    set halo [expr {round($macro_halo * $dbu)}]
    foreach macro_name $capture_macros pattern $capture_registers {
        set macro [$block findInst $macro_name]
        if {$macro eq "NULL"} {
            error "place: no macro $macro_name"
        }
        set outline [$macro getBBox]
        set slices [dict create]
        set above 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
                continue
            }
            set source [capture_source $inst $macro $capture_pin $capture_depth]
            if {$source eq ""} {
                error "place: no $capture_pin pin of $macro_name reaches [$inst getName]"
            }
            set pin [$source getBBox]
            dict lappend slices [expr {([$pin xCenter] - [$outline xMin]) / $slice}] $inst
            set above [expr {[$pin yCenter] > [$outline yCenter]}]
        }
        if {[dict size $slices] == 0} {
            error "place: no instance matches $pattern"
        }
        if {$above} {
            set low [expr {[$core yMin] + int(ceil(double([$outline yMax] + $halo - [$core yMin]) / $row_height)) * $row_height}]
            set high [expr {$low + $box_height}]
        } else {
            set high [expr {[$core yMin] + int(floor(double([$outline yMin] - $halo - [$core yMin]) / $row_height)) * $row_height}]
            set low [expr {$high - $box_height}]
        }
        set count 0
        dict for {index members} $slices {
            set name capture_[string map {. _} $macro_name]_$index
            set region [odb::dbRegion_create $block $name]
            odb::dbBox_create $region [expr {[$outline xMin] + $index * $slice}] $low \
                [expr {min([$outline xMin] + ($index + 1) * $slice, [$outline xMax])}] $high
            set group [odb::dbGroup_create $region $name]
            foreach inst $members {
                $group addInst $inst
                incr count
            }
        }
        puts "place: $count capture registers of $macro_name held in [dict size $slices] boxes at its pins"
    }
}

# Partition pin stages
# The register stage next to a partition's pins is free, as far as wire
# length goes, to sit anywhere along its route, and the placer can leave it
# beside the unit at the other end, with the whole route to or from the
# partition on the pin's side. A layout may hold such stages in a box beside
# the pins that they drive or take: pin_stage_width wide, clear of the
# partition's halo, and as tall as those pins reach plus pin_stage_margin
# above and below. Each pattern takes the partition's index in the order of
# the settings, and is matched against names without their escapes, as the
# capture registers' are.
if {[info exists pin_stage_registers]} {
    set width [expr {round($pin_stage_width * $dbu)}]
    set margin [expr {round($pin_stage_margin * $dbu)}]
    set halo [expr {round($macro_halo * $dbu)}]
    set index 0
    foreach name $partition_order {
        set partition [$block findInst $name]
        set outline [$partition getBBox]
        set patterns [lmap template $pin_stage_registers {format $template $index}]
        set members {}
        set pins_y {}
        set pins_x {}
        foreach inst [$block getInsts] {
            set inst_name [string map {\\ {}} [$inst getName]]
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $inst_name]} {
                    set matched 1
                }
            }
            if {!$matched} {
                continue
            }
            lappend members $inst
            foreach pin {Q D} {
                set register_pin [$inst findITerm $pin]
                if {$register_pin eq "NULL" || [$register_pin getNet] eq "NULL"} {
                    continue
                }
                foreach iterm [[$register_pin getNet] getITerms] {
                    if {[$iterm getInst] eq $partition} {
                        set box [$iterm getBBox]
                        lappend pins_y [$box yMin] [$box yMax]
                        lappend pins_x [$box xCenter]
                    }
                }
            }
        }
        if {[llength $members] == 0 || [llength $pins_y] == 0} {
            error "place: no register of $patterns meets a pin of $name"
        }
        set pins_mean [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
        if {$pins_mean < [$outline xCenter]} {
            set high [expr {[$outline xMin] - $halo}]
            set low [expr {$high - $width}]
        } else {
            set low [expr {[$outline xMax] + $halo}]
            set high [expr {$low + $width}]
        }
        set region [odb::dbRegion_create $block pin_stage_$name]
        odb::dbBox_create $region $low [expr {[tcl::mathfunc::min {*}$pins_y] - $margin}] \
            $high [expr {[tcl::mathfunc::max {*}$pins_y] + $margin}]
        set group [odb::dbGroup_create $region pin_stage_$name]
        foreach inst $members {
            $group addInst $inst
        }
        puts "place: [llength $members] pin stage registers of $name held beside its pins"
        incr index
    }
}

# Partition port budgets
source flow/top_budgets.tcl
puts [format "place: the top's side of each partition input held to %.3f ns" [hold_pin_budgets]]

# Placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# Port buffers
# Every port that switches gets a buffer of its own, which repair keeps.
buffer_ports

# Repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

write_db $build/place.odb
