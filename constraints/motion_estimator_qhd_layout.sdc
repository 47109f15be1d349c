# Motion estimator top level of the QHD part (release 5.0), layout timing
#
# The part's constraints, with the bounds that the layouts of releases 1.2,
# 2.0 and 4.0 take. The layout reads this file with scan_en and test_mode left
# free, so that hold repair sees the shift paths from flop to flop. Sign-off
# times every mode from motion_estimator_qhd_func.sdc and
# motion_estimator_qhd_scan_shift.sdc, as before.
source constraints/motion_estimator_qhd.sdc

# test_mode changes only between modes, and it is 1 only in scan shift, whose
# period is 40 ns, so the layout bounds its paths by that period. Read with
# sign-off's extraction at the functional period, its paths missed by up to
# 1.61 ns and took the setup repair's effort, while the core reset's route
# into partition 2's pin stage missed recovery by 0.514 ns at sign-off (R16).
set_max_delay 40.0 -from [get_ports test_mode]

# The reset synchronizers' bypass passes a reset pin straight to the flops
# only in scan shift, whose period is 40 ns. At the functional period these
# paths don't exist (test_mode is 0), so the layout doesn't time them there;
# sign-off times them in scan shift at 40 ns. The flops behind each bypass
# stay timed from their synchronizer.
set_false_path -through [get_pins {u_core_reset.u_bypass/A1 u_ring_reset.u_bypass/A1 u_core_power_on_reset.u_bypass/A1 u_ring_power_on_reset.u_bypass/A1}]
