# Supply nets and grid: Metal1 rails, Metal5 and TopMetal1 straps, Metal5 over the banks

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the partition's supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_topmetal1 \
    -pitch $strap_pitch_topmetal1 -offset [expr {$strap_pitch_topmetal1 / 4}]
# Metal5 runs along the rails, so its straps sit halfway between two rails
# to leave the rails' via stacks up to TopMetal1 free.
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_metal5 \
    -pitch $strap_pitch_metal5 -offset $strap_offset_metal5
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Bank grid
# The banks' supply pins run upright on Metal4, so Metal5 straps cross them
# and TopMetal1 joins those straps to the core grid.
define_pdn_grid -name bank -macro -cells $macro_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen
