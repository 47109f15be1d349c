# Extracted wires at sign-off's corners
# Sign-off times the slow corner with the extracted capacitance at 1.12 of
# nominal and the fast corner at 0.88, and the nominal extraction alone left
# long top-side wires 0.2 ns or more better in the flow than at sign-off.
#
# Our own extraction read the top's clock trunks with less resistance than
# sign-off's (497 against 822 ohm on one trunk net of release 4.0's top), and
# hold 0.12 ns and setup 0.2 ns better at sign-off's worst ends. A layout that
# sets extract_from_def extracts as sign-off does instead: the routed DEF in
# the open tools, whose SPEF both corners then read.
proc extract_corners {spef} {
    if {[info exists ::extract_from_def] && $::extract_from_def} {
        set def [file rootname $spef].def
        write_def $def
        exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_init -no_splash -threads 4 -exit \
            flow/extract_def.tcl > [file rootname $spef]_extract.log 2>@1
    } else {
        extract_wires $::env(EXTRACTION_RULES)
        write_spef $spef
    }
    foreach corner {slow fast} {
        set copy [file rootname $spef]_$corner.spef
        exec $::env(PYTHON) scripts/spef_corner.py --spef $spef --capacitance-scale $::env(SPEF_SCALE_[string toupper $corner]) \
            --out $copy
        read_spef -corner $corner $copy
    }
}

# The SDC's port delays count from the register nearest the mean clock
# arrival, which it picks when it is read. Read before extraction, it picked
# a register of release 4.0's top whose clock came later than the one that
# sign-off picks, and two scan input ports missed hold by 0.04 ns at sign-off
# where the flow read them as met. A layout that sets
# constraints_after_extraction reads the SDC again on the extracted wires.
proc reread_constraints {} {
    if {[info exists ::constraints_after_extraction] && $::constraints_after_extraction} {
        read_constraints $::env(FLOW_SDC)
        uplevel #0 source flow/top_scan_paths.tcl
        set_propagated_clock [all_clocks]
    }
}
