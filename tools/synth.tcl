# Synthesis of one level, driven by the variables that tools.mk exports

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as written, for the register-by-register proofs of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
set_thread_count $::env(SYNTH_THREADS)
synthesize -stages $::env(SYNTH_STAGES)
write_netlist -flat $netlist
report_cell_usage -flat
report_design_area
report_checks -path_count 5
