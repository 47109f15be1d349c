# One mode's constraints at one corner as the timer resolves them on the routed layout, for hand-off

source flow/checks.tcl

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(MODE_DB)
read_spef $::env(MODE_SPEF)

# Port budgets that count from the mean clock arrival take the register
# nearest the routed tree's mean at this session's one corner as their
# reference pin. A pin chosen at one corner lies off the mean at another, so
# each corner gets a file of its own.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
    read_constraints $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(MODE_SPEF)
write_sdc -no_timestamp -digits 4 $::env(MODE_OUT)
