# Paths through the scan-out gates

# scan_en is static in every mode (0 in functional use and BIST, 1 in scan
# shift) and the sign-off modes hold it by case analysis, so the path from it
# through the scan-out gates to the top's scan outputs never carries a
# transition. The layout's SDC leaves scan_en free, and would time it from
# clk to ring_clk, so the path is cut in the layout sessions alone.
set gated_outputs {}
foreach port $scan_chain_ports {
    lappend gated_outputs "scan_out\[$port\]"
}
set_false_path -from [get_ports scan_en] -to [get_ports $gated_outputs]
