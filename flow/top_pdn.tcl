# Supply nets and grid of the top: TopMetal2 over the die, TopMetal1, Metal5 and
# Metal1 rails in the top's own area, Metal5 over the SRAMs, and TopMetal2
# bridges from the partitions' pins across the seams between the rows

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

# Partition pins by row
# Each pin is kept as {net x_centre y_low y_high width}, in microns.
set middle [[$block getDieArea] yCenter]
set pins {lower {} upper {}}
set strip_top Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set outline [[$inst getBBox] getBox]
    set row [expr {[$outline yCenter] < $middle ? "lower" : "upper"}]
    if {$row eq "lower"} {
        set strip_top [expr {min($strip_top, [$outline yMin] / double($dbu) - $macro_halo)}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $top_metal1} {
                    continue
                }
                set box [$shape getBox]
                [$inst getTransform] apply $box
                dict lappend pins $row [list [[$iterm getNet] getName] [expr {[$box xCenter] / double($dbu)}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                    [expr {[$box dx] / double($dbu)}]]
            }
        }
    }
}
foreach row {lower upper} {
    set low($row) [tcl::mathfunc::min {*}[lmap pin [dict get $pins $row] {lindex $pin 2}]]
    set high($row) [tcl::mathfunc::max {*}[lmap pin [dict get $pins $row] {lindex $pin 3}]]
}

# Core grid
# The partitions close Metal1 to TopMetal1, so those straps stop at their
# halos and only the TopMetal2 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_metal5 \
    -pitch $strap_pitch_metal5 -offset $strap_offset_metal5
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_topmetal1 \
    -pitch $strap_pitch_topmetal1 -offset $strap_offset_topmetal1 -starts_with POWER

# TopMetal2 straps
# VSS and VDD alternate at half the pitch. No strap goes into the two seams
# that the bridges cross (strip to lower row, lower row to upper row), nor
# north of the last one that still crosses the upper row's pins, so that the
# north taps of both rails feed the upper row directly.
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set seams [list \
    [list [expr {$strip_top - $bridge_via_length}] [expr {$low(lower) + $bridge_via_length}]] \
    [list [expr {$high(lower) - $bridge_via_length}] [expr {$low(upper) + $bridge_via_length}]]]
set straps {}
for {set index 0} {1} {incr index} {
    set y [expr {$core_low + $strap_pitch_topmetal2 * (0.25 + $index / 2.0)}]
    if {$y - $strap_width_topmetal2 / 2 > $high(upper) - $bridge_via_length} {
        break
    }
    set clear 1
    foreach seam $seams {
        lassign $seam seam_low seam_high
        if {$y + $strap_width_topmetal2 / 2 + $strap_keepout > $seam_low
            && $y - $strap_width_topmetal2 / 2 - $strap_keepout < $seam_high} {
            set clear 0
        }
    }
    if {$clear} {
        lappend straps [list [lindex {VSS VDD} [expr {$index % 2}]] $y]
    }
}
foreach strap $straps {
    lassign $strap net y
    add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $strap_width_topmetal2 \
        -pitch $strap_pitch_topmetal2 -offset [expr {$y - $core_low}] -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# TopMetal1 joins those straps to the core grid.
define_pdn_grid -name sram -macro -cells [list $block_sram_master $field_sram_master] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partition grid: vias from the TopMetal2 straps down to the partitions' TopMetal1 pins
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# The lane repair of pdngen would otherwise lay a strap along the middle seam,
# across the other net's bridges, so TopMetal2 is blocked in the seams while
# the grid is built.
set die [$block getDieArea]
set blockages {}
foreach seam $seams {
    lassign $seam seam_low seam_high
    lappend blockages [odb::dbObstruction_create $block $top_metal2 [$die xMin] \
        [expr {round(($seam_low - $strap_keepout) * $dbu)}] [$die xMax] \
        [expr {round(($seam_high + $strap_keepout) * $dbu)}]]
}
pdngen
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# Seam bridges
# TopMetal1 can't enter a partition and TopMetal2 runs east to west, so
# without these the partitions draw their current through the arms alone.
# Each lower-row pin gets a TopMetal2 link across the middle seam to the pin
# above it, and one across the south seam to the strip's nearest strap of its
# net, with a via array at either end.
set cut [$tech findLayer TopVia2]
set via_rule ""
set enclosure 0
foreach rule [$tech getViaGenerateRules] {
    set layer_rules {}
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        lappend layer_rules [$rule getViaLayerRule $index]
    }
    if {$cut ni [lmap layer_rule $layer_rules {$layer_rule getLayer}]} {
        continue
    }
    set via_rule $rule
    foreach layer_rule $layer_rules {
        if {[$layer_rule hasEnclosure]} {
            set enclosure [tcl::mathfunc::max $enclosure {*}[$layer_rule getEnclosure]]
        }
    }
}
set pin_width [lindex [dict get $pins lower] 0 4]
set cut_size [$cut getWidth]
set side_enclosure [expr {(round($pin_width * $dbu) - $cut_size) / 2}]
if {$via_rule eq "" || $side_enclosure < $enclosure} {
    error "grid: no TopVia2 array fits on a $pin_width um pin"
}
set params [odb::dbViaParams]
$params setBottomLayer $top_metal1
$params setCutLayer $cut
$params setTopLayer $top_metal2
$params setXCutSize $cut_size
$params setYCutSize $cut_size
$params setXCutSpacing [$cut getSpacing]
$params setYCutSpacing [$cut getSpacing]
$params setXBottomEnclosure $side_enclosure
$params setXTopEnclosure $side_enclosure
$params setYBottomEnclosure $enclosure
$params setYTopEnclosure $enclosure
$params setNumCutCols 1
$params setNumCutRows [expr {(round($bridge_via_length * $dbu) - $cut_size - 2 * $enclosure)
    / ($cut_size + [$cut getSpacing]) + 1}]
set bridge_via [odb::dbVia_create $block bridge_via]
$bridge_via setViaGenerateRule $via_rule
$bridge_via setViaParams $params

# bridge WIRE SOUTH NORTH: a link from the end {x y} of a wire below to the
# end {x y} of one above, each end under a via array of bridge_via_length
proc bridge {wire south north} {
    global bridge_via bridge_via_length pin_width dbu top_metal2
    lassign $south x_south y_south
    lassign $north x_north y_north
    odb::dbSBox_create $wire $top_metal2 \
        [expr {round((min($x_south, $x_north) - $pin_width / 2) * $dbu)}] \
        [expr {round(($y_south - $bridge_via_length) * $dbu)}] \
        [expr {round((max($x_south, $x_north) + $pin_width / 2) * $dbu)}] \
        [expr {round(($y_north + $bridge_via_length) * $dbu)}] STRIPE
    odb::dbSBox_create $wire $bridge_via [expr {round($x_south * $dbu)}] \
        [expr {round(($y_south - $bridge_via_length / 2) * $dbu)}] STRIPE
    odb::dbSBox_create $wire $bridge_via [expr {round($x_north * $dbu)}] \
        [expr {round(($y_north + $bridge_via_length / 2) * $dbu)}] STRIPE
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set strip {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal1
                && abs([$box yMax] / double($dbu) - $strip_top) < $macro_halo
                && [$box getDY] > $strip_height * $dbu / 2} {
                lappend strip [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    set upper [lsearch -all -inline -index 0 [dict get $pins upper] $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach pin [lsearch -all -inline -index 0 [dict get $pins lower] $net_name] {
        lassign $pin - x y_low y_high
        set above [lsearch -inline -index 1 -real $upper $x]
        if {$above eq ""} {
            error "grid: no $net_name pin of the upper row above x = $x um"
        }
        bridge $wire [list $x $y_high] [list $x [lindex $above 2]]

        set nearest [lindex [lsort -real -index 0 [lmap end $strip {
            list [expr {abs([lindex $end 0] - $x)}] {*}$end
        }]] 0]
        if {$nearest eq "" || [lindex $nearest 0] > $strap_pitch_topmetal1 / 4} {
            error "grid: no $net_name strap of the strip within [expr {$strap_pitch_topmetal1 / 4}] um of x = $x um"
        }
        bridge $wire [lrange $nearest 1 2] [list $x $y_low]
        incr count
    }
    puts "grid: $count $net_name pins bridged across both seams"
}
