# Settings and the slow and fast timing libraries for a layout session

source flow/candidate_scorer.tcl
source flow/checks.tcl
set build $::env(BUILD_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
