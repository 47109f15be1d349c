# Partition port budgets for setup repair
# With the partitions as timing views, the top's side of a partition pin may
# take whatever the partition leaves of the period, and the placer drew the
# score and candidate registers of the far partitions towards the units they
# serve, up to 4.5 mm from the pins. Each side of a pin has its own share,
# 60% outside, so for setup repair the top's side of every data pin is a path
# of its own, held to that share less a margin for the clock tree's skew.
# The partitions' registers are clocked up to 0.7 ns before the mean of the
# top's (flat timing of T16), which takes that much from the top's side of
# an input and gives it to an output, so inputs keep the larger margin.
# Such a path cuts the pin's hold paths too, so the budgets come off again
# before any hold repair, and sign-off times the whole paths.

proc partition_data_pins {name direction} {
    return [get_pins -quiet -filter "direction == $direction && name !~ scan_* && name != test_mode && name != clk && name != rst_n" $name/*]
}

proc hold_pin_budgets {} {
    set share [expr {$::pin_top_share * [get_property [get_clocks clk] period]}]
    foreach name $::partition_order {
        set_max_delay [expr {$share - $::output_budget_margin}] -ignore_clock_latency \
            -from [partition_data_pins $name output]
        set_max_delay [expr {$share - $::input_budget_margin}] -ignore_clock_latency \
            -to [partition_data_pins $name input]
    }
    return [expr {$share - $::input_budget_margin}]
}

proc release_pin_budgets {} {
    foreach name $::partition_order {
        unset_path_exceptions -from [partition_data_pins $name output]
        unset_path_exceptions -to [partition_data_pins $name input]
    }
}
