# Motion estimator top level of the low-power part (release 4.0), layout timing
#
# Release 1.2's constraints. The layout reads this file with scan_en and
# test_mode left free, as release 1.2's does, so that hold repair sees the
# shift paths from flop to flop.
source constraints/motion_estimator.sdc

# scan_en is timed against clk, but chain 19 shifts on ring_clk. Its paths
# into the ring domain's scan flops fall under the one-core-period bound of
# the clk to ring_clk crossing, counted from the mean arrival at the core's
# registers, which the part's gated tree puts later: they missed by up to
# 0.14 ns (LP1). scan_en is static in every mode (sign-off holds it at 0 in
# func and bist and at 1 in scan shift), so these paths get the ring
# domain's own bound of one ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# test_mode changes only between modes, and it is 1 only in scan shift, whose
# period is 40 ns, so the layout bounds its paths by that period. At the
# functional period its paths into the partitions' reset bypasses missed by
# up to 0.07 ns (LP4), as release 3.0's first tops did (CT1 to CT3).
set_max_delay 40.0 -from [get_ports test_mode]

# Each partition passes scan_en to its scan outputs through a gate, so paths
# run from scan_en through the partitions to scan_out. scan_en is static in
# every mode, so sign-off never times them, but at the functional period they
# missed by 0.34 ns after routing (RL19), and both ECO rounds spent their
# repairs on them. Sign-off then found a field row's address 0.06 ns short of
# hold and the winner word 0.013 ns short of setup. The layout bounds them by
# the shift period, as for test_mode.
set_max_delay 40.0 -from [get_ports scan_en] -to $core_scan_outputs

# The reset synchronizers' bypass passes a reset pin straight to the flops
# only in scan shift, whose period is 40 ns. At the functional period these
# paths don't exist (test_mode is 0), so the layout doesn't time them there;
# sign-off times them in scan shift at 40 ns. The flops behind each bypass
# stay timed from their synchronizer.
set_false_path -through [get_pins {u_core_reset.u_bypass/A1 u_ring_reset.u_bypass/A1 u_core_power_on_reset.u_bypass/A1 u_ring_power_on_reset.u_bypass/A1}]
