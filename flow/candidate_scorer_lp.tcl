# Candidate scorer layout settings of the low-power part (release 4.0), read by the layout scripts and by scripts/*.py

# Floorplan
set design candidate_scorer
set target_utilization 0.54
set plan_width 1640.0
set plan_height 625.0
# The part is a drop-in, so it keeps release 1.2's core, 1,747.68 x 657.72 um
set fixed_core {1747.68 657.72}
set core_margin 7.56
# Placement repair added about 6% to the scan netlist's cell area; the rest
# of the 10% is left for the clock tree and hold buffers
set repair_growth 1.10
set macro_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_order {u_bank_0 u_bank_1}
set macro_orientation R0
set macro_gap 20.16
set macro_halo 10.0
set datapath_units {u_aligner u_pass1}
set pin_layer Metal3
set pin_pitch_tracks 2

# Routing
set signal_layers Metal2-Metal5
set max_signal_layer Metal5
set supply_pin_layer TopMetal1

# Power grid
set rail_width 0.44
set strap_width_metal5 1.8
set strap_pitch_metal5 75.6
set strap_offset_metal5 20.79
set strap_width_topmetal1 2.2
set strap_pitch_topmetal1 75.6
set sram_strap_width 2.2
set sram_strap_pitch 10.08

# Placement and repair
set place_density 0.62
set setup_margin 0.0
set hold_margin 0.0

# Clock tree
# The kit's Liberty holds every pin to a fanout of 8, clock pins included
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_max_skew 0.15

# Repair after the tree, at the slow and fast corners
set route_setup_margin 0.05
# With only the ends that miss mended, release 1.2's margin of 0.03 ns left
# 0.003 ns at the fast corner after detailed routing (LB2)
set route_hold_margin 0.06
# Hold into the banks gets this much on top of the clock's own uncertainty
# during repair, because the banks' fast-corner hold times leave little room
# once the routed wires are extracted.
set bank_hold_margin 0.10

# Global route, antennas, decap and spares
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
# Decap and spares are sized with room for the cells that repair adds after
# them, because both shares are counted on the final design
set decap_share 0.03
set spare_share 0.02
set share_growth 1.10
set spare_pitch 200.0
set spare_cells {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1}
set spare_reach 150.0
set tie_low_cell sg13g2_tielo

# Detailed route and fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_chains 4
set scan_cell_prefix sg13g2_s
set scan_out_gate sg13g2_and2_1
set synchronizer_first_stage {*.stage1$*}

# Power recovery after routing: paths with more setup slack than this, on
# the layout's own extraction, give the rest up for smaller cells. The
# margin covers the difference to sign-off's extraction and the top's use
# of the partition's pin timing.
set power_recovery_margin 0.3
# Buffer of an input port whose own buffer repair took out
set port_buffer_cell sg13g2_buf_4
# Hold repair adds cells only where an end misses its margin
set hold_repair_options $::env(HOLD_REPAIR_FEWEST)
