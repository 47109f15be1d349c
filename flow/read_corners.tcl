# Settings and the slow and fast timing libraries for a layout session

source $::env(SCORER_SETTINGS)
source flow/checks.tcl
set build $::env(BUILD_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
