# Motion estimator top layout settings of release 1.2, read by the layout scripts and by scripts/top_*.py

# Floorplan
set design motion_estimator
set partition_master candidate_scorer
set partition_order {u_scorer_0 u_scorer_1 u_scorer_2 u_scorer_3}
set partition_orientations {R0 MY MX R180}
set arm_width 240.0
set channel_width 30.0
set strip_height 480.0
set edge_margin 20.0
set core_margin 7.56
set macro_halo 10.0
set block_sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set block_srams {u_current_block_buffer.g_block_sram[0].* u_current_block_buffer.g_block_sram[1].*}
set field_sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set field_srams {u_field_rows.u_field_previous.* u_field_rows.u_field_current.*}
set sram_orientation MX
set sram_gap 20.16
set side_pin_layer Metal3
set edge_pin_layer Metal4
set pin_pitch_tracks 2

# Routing
set signal_layers Metal2-TopMetal2
set max_signal_layer TopMetal2
set supply_layers {Metal5 TopMetal1 TopMetal2}
set strap_keepout 5.0
set max_fanout 8

# Power grid
set rail_width 0.44
set strap_width_metal5 1.8
set strap_pitch_metal5 75.6
set strap_offset_metal5 20.79
set strap_width_topmetal1 2.2
set strap_pitch_topmetal1 75.6
# Puts the strip's straps within 16 um of the lower partitions' pins of their
# net, so that short bridges join the two.
set strap_offset_topmetal1 30.0
set strap_width_topmetal2 10.0
set strap_pitch_topmetal2 80.0
set bridge_via_length 10.0
set sram_strap_width 2.2
set sram_strap_pitch 10.08
set taps_per_edge 3

# Placement and repair
set place_density 0.45
set fetch_ports ref_*
set fetch_region_width 80.0
set fetch_region_margin 20.0
# The core reset's synchronizer at the middle of the strip's north edge, as
# in releases 2.0 to 5.0: left beside the west pin, its route to u_scorer_3's
# rst_n missed recovery by 0.700 ns at sign-off on release 1.2's first new
# top, through a chain of 30 buffers
set reset_cells {u_core_reset.*}
set reset_box_width 60.0
set reset_box_height 40.0
set pin_top_share 0.60
set output_budget_margin 0.4
set input_budget_margin 0.9
set setup_margin 0.0
set hold_margin 0.0

# Clock tree
set cts_max_skew 0.15
set branch_buffer sg13g2_buf_16
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4}
set branch_spacing 1000.0
set branch_layers TopMetal1-TopMetal2
set fetch_arrival 1.4
set fetch_hold_cells 8
set branch_arm_inset 40.0
set branch_tolerance 0.06
set cts_hold_margin 0.05

# Routing and sign-off cells
set route_setup_margin 0.05
set route_hold_margin 0.1
set route_metal2_adjustment 0.65
set route_metal3_adjustment 0.3
set route_upper_adjustment 0.05
set antenna_margin 20
# The antenna stage after the last ECO round (flow/top_antenna.tcl): diodes
# at the SRAMs' inputs and at the gates that hardened blocks drive, and the
# margin of its repair of the detailed routes, in percent
set macro_antennas 1
set antenna_route_margin 45

# ECO on the routed database
# Our extraction read setup up to 0.09 ns better and fast hold 0.022 ns better
# than sign-off's (runs T9 and T12), so the margins cover that gap.
# The ECO's setup repair aims at 0.4 ns and takes out no buffers, as the
# low-power part's does on the same outline and clock, where sign-off read
# routes up to 0.155 ns worse than the flow's extraction
set eco_setup_margin 0.4
set eco_setup_options -skip_buffer_removal
# The ECO's hold repair aims at 0.1 ns (RL10)
set eco_hold_margin 0.1
# Buffer of an input port whose own buffer setup repair took out, as in
# release 4.0 (RL10)
set port_buffer_cell sg13g2_buf_4
set eco_cap_margin 20
set eco_slew_margin 20
set spare_share 0.02
set spare_reach 120.0
set spare_limit 150.0
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_and2_1}
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.032
set gap_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_chain_ports {16 17 18 19}
set scan_chain_clocks {clk clk clk ring_clk}
set scan_cell sg13g2_sdfrbpq_1
set scan_row_height 40.0
set scan_out_gate sg13g2_and2_1
set scan_out_buffer sg13g2_buf_2
set synchronizer_first_stage {*.stage1$*}
