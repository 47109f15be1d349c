# Abstract and one corner's timing view of the routed partition, for the top

source $::env(SCORER_SETTINGS)
source flow/checks.tcl
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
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

# The top uses only TopMetal2 over the partition, so every occupied layer is closed
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
