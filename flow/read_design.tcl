# Settings and timing libraries for a layout session

source $::env(SCORER_SETTINGS)
source flow/checks.tcl
set build $::env(BUILD_DIR)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
