# Abstract and timing views of the placed candidate scorer for the top

source flow/candidate_scorer.tcl
source flow/checks.tcl
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# One corner a session, so that each view keeps its own corner's delays
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $build/scan.odb

# The views' SDC has no driving cell, which would count into every arc
read_constraints $::env(VIEWS_SDC)
source flow/parasitics.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# The top uses only TopMetal2 over the partition, so every occupied layer is closed
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
