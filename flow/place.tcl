# Global placement with repair, then legal placement

source flow/read_design.tcl
read_db $build/floorplan.odb
read_constraints $::env(FLOW_SDC)
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE)

# Placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

write_db $build/place.odb
