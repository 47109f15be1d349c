# Motion estimator top layout settings of the four-column derivative, read by the layout scripts and by scripts/top_*.py

# Floorplan
set design motion_estimator
set partition_master candidate_scorer
set partition_order {u_scorer_0 u_scorer_1 u_scorer_2 u_scorer_3}
set partition_orientations {R0 MY MX R180}
set arm_width 240.0
set channel_width 30.0
# The strip from the measured partition, 1,624.8 x 661.5 um: 354 um would
# give 2.2:1, and 469 um the 7,000,000 um2 limit. It takes 453.6 um, 120 rows,
# for the most room under the limit with 0.7% to spare (2.08:1).
set strip_height 453.6
set ratio_range {1.8 2.2}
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
# Puts the strip's straps within 18.9 um, a quarter pitch, of the lower
# partitions' pins of their net, so that short bridges join the two. VDD's
# pins lie 22.1 um past a pitch in the west partition and 73.1 um in the
# mirrored east one, which leaves strap centres from 3.2 to 16.4 um past a
# pitch. At 15.7 um (offset 8.0) a strap's via stacks stood in the gcell at
# the west arm's foot, the last one over capacity (CT3), so the straps sit at
# 6.0 um past a pitch, 232.8 um from the west edge.
set strap_offset_topmetal1 73.92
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
# The core reset's synchronizer at the middle of the strip's north edge, as in
# release 2.0, whose layout found its route from the west pin to u_scorer_3's
# rst_n 5.1 mm long with +0.03 ns of setup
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
# With release 1.2's 0.65 and 0.3 the route stage's global route ended 15
# tracks over at the arms' feet and in the strip (CT1), with 0.5 and 0.25 it
# ended 11 over after repair (CT2), and with 0.4 one (CT3). The top's
# detailed route is short, so it can spare the reserve.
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
# Sign-off's extraction: ours left a partition 2 candidate pin 0.031 ns short
# of hold and a rebuffer at 326 fF against the 300 fF limit at sign-off (R16),
# both read as met in the flow
set extract_from_def 1
# Our extraction read setup up to 0.09 ns better and fast hold 0.022 ns better
# than sign-off's (runs T9 and T12), so the margins cover that gap. The
# setup repair aims at 0.4 ns, as the low-power part's does: on the top
# with the ring slave's sample registers, 0.1 ns at the ECO's estimate left
# a score route from partition 2 to the winner select 0.173 ns short once
# routed (+0.140 ns estimated), with a 0.24 pF wire on the stage's output.
set eco_setup_margin 0.4
# Sign-off read hold up to 0.025 ns worse than the flow on release 2.0's
# layouts, so the ECO's hold repair aims at 0.08 ns
set eco_hold_margin 0.08
set eco_trim_hold_cells 1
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
