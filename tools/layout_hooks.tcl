# Layout tool's own commands behind the names that the flow's scripts use

# Fan-in and fan-out queries under their SDC names
if {[info commands all_fanout] eq ""} {
    proc all_fanout {args} {
        return [get_fanout {*}$args]
    }
}
if {[info commands all_fanin] eq ""} {
    proc all_fanin {args} {
        return [get_fanin {*}$args]
    }
}

# Layer range of single nets
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Clock tree with a bound on skew, which the tree builder otherwise spends on timing
proc build_clock_tree {cluster_size max_skew} {
    clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew
}

# Extraction of the routed wires for timing, with the platform's rules
proc extract_wires {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing
}

# Percent of cell area that timing repair may spend on 1% of the period
proc price_period {percent} {
    set_opt_config -area_per_period $percent
}
