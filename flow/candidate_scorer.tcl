# Candidate scorer layout settings, read by the layout scripts and by scripts/*.py

# Floorplan
set design candidate_scorer
set target_utilization 0.54
set plan_width 1640.0
set plan_height 625.0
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

# Scan
set scan_chains 4
set scan_cell_prefix sg13g2_s
set synchronizer_first_stage {*.stage1$*}
