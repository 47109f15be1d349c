# Supply nets and grid of the top: TopMetal2 over the die, TopMetal1, Metal5 and
# Metal1 rails in the top's own area, Metal5 over the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The partitions close Metal1 to TopMetal1, so those straps stop at their
# halos and only the TopMetal2 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_metal5 \
    -pitch $strap_pitch_metal5 -offset $strap_offset_metal5
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_topmetal1 \
    -pitch $strap_pitch_topmetal1 -offset [expr {$strap_pitch_topmetal1 / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_topmetal2 \
    -pitch $strap_pitch_topmetal2 -offset [expr {$strap_pitch_topmetal2 / 4}] -extend_to_boundary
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

pdngen
