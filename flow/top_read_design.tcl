# Settings and slow timing views for a session of the top

source flow/top_settings.tcl
source flow/checks.tcl
set build $::env(BUILD_DIR)

foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
