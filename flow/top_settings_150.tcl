# Motion estimator top layout settings of the 150 MHz grade, read by the layout scripts and by scripts/top_*.py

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
# The core reset's synchronizer at the middle of the strip's north edge: at
# the west pin its route to u_scorer_3's rst_n ran 5.1 mm and held +0.03 ns
# in the fourth run (-0.32 ns in the third, behind a hold cell)
set reset_cells {u_core_reset.*}
set reset_box_width 60.0
set reset_box_height 40.0
# Partition pin stages
# The stages next to each partition's pins (the shared and candidate buses'
# last, the scores' first) are held beside those pins, with ? for each
# bracket, as the QHD part's are on the same outline. Left free in R16,
# u_scorer_2's candidate stage gave its route to cand_dy[1] 62.9% of the
# period in flat timing, against the top's 60%.
set pin_stage_registers {g_partition?%d?.u_shared_pin.* g_partition?%d?.u_candidate_pin.* g_partition?%d?.u_score_arm.*}
set pin_stage_width 140.0
set pin_stage_margin 30.0
set pin_top_share 0.60
set output_budget_margin 0.4
set input_budget_margin 0.9
set setup_margin 0.0
# At 6.667 ns repair stopped with misses left and the core three quarters
# empty, since it priced 1% of the period at about 1.2% of area; the top's
# cells are a small share of its core, so period is priced higher here
set area_per_period 20
set hold_margin 0.0

# Clock tree
set cts_max_skew 0.15
set branch_buffer sg13g2_buf_16
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4}
set branch_spacing 1000.0
set branch_layers TopMetal1-TopMetal2
# The fetch port keeps 2.33 ns inside at 6.667 ns, so its branch reaches the
# port registers about 0.1 ns earlier than release 1.2's. The branch is
# padded to within 0.06 ns of this target, and the routed tree arrived
# 0.04 ns later than the placed one. At 1.25 (1.26 routed) the paths from
# the fetch registers into the core missed hold by 0.54 ns at global route,
# and at 1.3 (1.39 routed) the request outputs missed setup, so the target
# is 1.28 for about 1.32 ns (1.34 in the fourth run). In the fifth, 1.25
# gave 1.20 to 1.21, the outputs +0.13 ns at sign-off and the hold cells of
# the paths from the fetch registers into the core only +0.02 ns on the
# core's own paths through them, so 1.28 it is.
set fetch_arrival 1.28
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
# Sign-off's extraction: ours read the request walk's path from frame_height
# as met, and sign-off read it 0.104 ns short (R16), as on release 5.0's top
# on the same outline (RL9)
set extract_from_def 1
# Our extraction read setup up to 0.09 ns better and fast hold 0.022 ns better
# than sign-off's (runs T9 and T12). At 6.667 ns the ECO's repair aims 0.15 ns
# above zero. On sign-off's extraction, aims of 0.4 ns and 0.15 ns left the
# same two field BIST ends short as these (R16's fourth and fifth layouts of
# release 2.0), with 888 more hold cells.
set eco_setup_margin 0.15
# The ECO's setup repair takes out no buffers, as the QHD part's doesn't
set eco_setup_options -skip_buffer_removal
# Sign-off read the hold of a current-block SRAM's BIST data pin 0.025 ns
# worse than the flow in the sixth run (-0.016 ns against +0.009 ns), so the
# ECO's hold repair aims higher than release 1.2's
set eco_hold_margin 0.08
set eco_trim_hold_cells 1
# Hold repair adds cells only where an end misses its margin, as the QHD
# part's does. Without it, on sign-off's extraction, the ECO put delay cells
# on the fetch response bits into the response buffer, whose setup then read
# 0.96 ns short (R16's third layout of release 2.0).
set hold_repair_options $::env(HOLD_REPAIR_FEWEST)
# Buffer of an input port whose own buffer setup repair took out (GT8)
set port_buffer_cell sg13g2_buf_4
set eco_cap_margin 20
set eco_slew_margin 20
set spare_share 0.02
# Each group holds all eight spare types. The groups are laid down 135 um
# apart at most, which leaves 15 um of the 150 um limit for legal placement.
set spare_every_type 1
# A group laid down in a pin stage box joins the box, as in the QHD part
set spare_in_pin_stage_boxes 1
set spare_reach 135.0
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
