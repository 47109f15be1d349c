# Settings and slow timing views for a session of the top

source $::env(TOP_SETTINGS)
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)

foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
