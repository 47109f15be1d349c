# Motion estimator top level of release 3.0, layout timing
#
# Release 1.2's constraints, which release 3.0 keeps, with the bounds that
# release 1.2's layout takes. The layout reads this file with scan_en and
# test_mode left free, so that hold repair sees the shift paths from flop to
# flop. Sign-off times every mode from motion_estimator_func.sdc and
# motion_estimator_scan_shift.sdc, as before.
source constraints/motion_estimator.sdc

# test_mode changes only between modes, and it is 1 only in scan shift, whose
# period is 40 ns, so the layout bounds its paths by that period, as release
# 1.2's layout does (RL10). Release 2.0's top, read with sign-off's
# extraction, showed the same paths taking the setup repair's effort (R16).
set_max_delay 40.0 -from [get_ports test_mode]

# The reset synchronizers' bypass passes a reset pin straight to the flops
# only in scan shift, whose period is 40 ns. At the functional period these
# paths don't exist (test_mode is 0), so the layout doesn't time them there;
# sign-off times them in scan shift at 40 ns. The flops behind each bypass
# stay timed from their synchronizer.
set_false_path -through [get_pins {u_core_reset.u_bypass/A1 u_ring_reset.u_bypass/A1 u_core_power_on_reset.u_bypass/A1 u_ring_power_on_reset.u_bypass/A1}]
