# Abstract and one corner's timing view of the routed top, for chip integration

source $::env(TOP_SETTINGS)
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set design motion_estimator

# One corner a session, so that no view takes another corner's delays
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $build/final.odb

# The views' SDC has no driving cell, which would count into every arc
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
