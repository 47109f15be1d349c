# Motion estimator top layout settings of the low-power part (release 4.0), read by the layout scripts and by scripts/top_*.py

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
# net, so that short bridges join the two. A strap stands in the gcell at
# each arm's inner edge here, and the route stage once ended 1 track over at
# the east arm's foot (LP6). Release 3.0's remedy, the straps moved clear of
# both arms' edges at 23 um (the bridges allow 21 to 33 um), put a VSS strap
# into the east arm and ended 1 and 3 tracks over (LP8, LP9), with a hold miss
# of 0.047 ns at the fast corner in LP9, so release 1.2's offset stays.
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
# Release 1.2's fetch branch target, at its period
set fetch_arrival 1.4
set fetch_hold_cells 8
set branch_arm_inset 40.0
set branch_tolerance 0.06
set cts_hold_margin 0.05

# Routing and sign-off cells
set route_setup_margin 0.05
set route_hold_margin 0.1
# First attempt at the route stage's overflow: release 3.0's derates, which
# ended its route stage with none (CT4)
set route_metal2_adjustment 0.4
set route_metal3_adjustment 0.25
set route_upper_adjustment 0.05
set antenna_margin 20
# The antenna stage after the last ECO round (flow/top_antenna.tcl): diodes
# at the SRAMs' inputs and at the gates that hardened blocks drive, and the
# margin of its repair of the detailed routes, in percent
set macro_antennas 1
set antenna_route_margin 45

# ECO on the routed database
# Sign-off's extraction: ours left the core reset route into u_scorer_2 0.091
# ns short and a response buffer hold end 0.025 ns short at sign-off (RL8)
set extract_from_def 1
# Port delays from the register that sign-off picks: two scan input ports
# missed hold by 0.04 ns at sign-off where the flow read them as met (RL11)
set constraints_after_extraction 1
# Our extraction read setup up to 0.09 ns better and fast hold 0.022 ns better
# than sign-off's (runs T9 and T12), so the margins cover that gap.
# Sign-off read the far score route 0.155 ns worse than the flow's extraction
# (-0.070 ns against +0.085 ns, LS4 on LP10), and the core reset route into
# u_scorer_2 0.136 ns worse (-0.009 ns against +0.127 ns, R11), where the
# ECO's setup repair had aimed 0.25 ns above zero. It aims at 0.4 ns, as
# power recovery keeps.
set eco_setup_margin 0.4
# The ECO's setup repair and power recovery take out no buffers: at 0.25 ns
# with buffers taken out, the rerouted nets read worse at sign-off than in
# the flow, with 2.95 ns of slew into a score route stage and the core reset
# route to u_scorer_2 0.013 ns short (LS5 on LP12); without, sign-off's slack
# and electrical checks passed (LP13)
set eco_setup_options -skip_buffer_removal
# The ECO's setup repair after power recovery prices period as the 150 MHz
# grade does. At the tool's default price (1% of the period for 2.4% of area)
# the second round stopped with the winner word 0.012 ns short, on a path
# with a buf_2 driving 264 fF and an o21ai_1 at 1.17 ns of slew, and with
# free room in the core of three times its cells' area (RL20).
set eco_area_per_period 20
# The ECO's hold repair aims higher than release 1.2's 0.05 ns. With only the
# missing ends mended, the 150 MHz grade's 0.08 ns at the ECO's estimate left
# +0.020 ns in the flow's extraction (LP11) and +0.004 ns at sign-off (LS4,
# on LP10's +0.026 ns), and 0.12 ns left +0.003 ns at sign-off on the
# partition with its decap (LP14), so the part aims at 0.15 ns (LP15: +0.047
# ns at sign-off).
set eco_hold_margin 0.15
set eco_trim_hold_cells 1
# Hold repair adds cells only where an end misses its margin, as the QHD
# part's does. Without it, the ECO's last hold repair put in 1,293 cells, and
# a path from frame_width into the candidate generator stayed 0.143 ns short
# of setup (R16).
set hold_repair_options $::env(HOLD_REPAIR_FEWEST)
# Buffer of an input port whose own buffer setup repair took out (GT8)
set port_buffer_cell sg13g2_buf_4
set eco_cap_margin 20
set eco_slew_margin 20
set spare_share 0.02
# Each group holds all eight spare types. The groups are laid down 135 um
# apart at most, which leaves 15 um of the 150 um limit for legal placement.
set spare_every_type 1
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

# Power recovery in the ECO on the routed top: paths with more setup slack
# than this, on the layout's own extraction, give the rest up for smaller
# cells. The margin covers the flow's extraction against sign-off's, which
# read up to 0.155 ns worse (LS4).
set power_recovery_margin 0.4
# Hold repair adds cells only where an end misses its margin
set hold_repair_options $::env(HOLD_REPAIR_FEWEST)
