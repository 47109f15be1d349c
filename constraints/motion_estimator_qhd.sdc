# Motion estimator top level of the QHD part (release 5.0), layout and functional timing
#
# Release 2.0's constraints at 6.667 ns, with the field rows' two-cycle read.
source constraints/motion_estimator_150.sdc

# Field-row read
# The 512x32's clock-to-output at the slow corner is 6.70 to 7.02 ns with the
# 5% derate, more than the period, so its read takes two cycles. The RTL
# captures the read data at the second edge after the read, keeps the macro
# idle in the cycle between and asserts both, and the bench's model of the
# macro shows the complement of the word until the first edge. Setup is
# therefore checked at the second edge and hold at the launching one.
# A_DOUT times from A_CLK alone in the kit's Liberty (the BIST port's reads
# leave through the same pins), so A_BIST_CLK needs no exception.
set_multicycle_path -setup 2 -from [get_pins u_field_rows.u_field_previous.u_macro/A_CLK] \
    -to [get_pins u_field_rows.previous_data*/D]
set_multicycle_path -hold 1 -from [get_pins u_field_rows.u_field_previous.u_macro/A_CLK] \
    -to [get_pins u_field_rows.previous_data*/D]
set_multicycle_path -setup 2 -from [get_pins u_field_rows.u_field_current.u_macro/A_CLK] \
    -to [get_pins u_field_rows.current_data*/D]
set_multicycle_path -hold 1 -from [get_pins u_field_rows.u_field_current.u_macro/A_CLK] \
    -to [get_pins u_field_rows.current_data*/D]
