# Settings and the slow and fast timing views for a session of the top

source $::env(TOP_SETTINGS)
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)

define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
