# Settings and timing libraries for a layout session

source flow/candidate_scorer.tcl
source flow/checks.tcl
set build $::env(BUILD_DIR)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
