# Hold into the banks, for repair only

set bank_clock_pins {}
foreach bank [get_cells -filter "is_memory"] {
    lappend bank_clock_pins [get_pins [get_full_name $bank]/A_CLK]
}
set_clock_uncertainty -hold [expr {0.05 + $bank_hold_margin}] $bank_clock_pins
