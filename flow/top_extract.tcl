# Extracted wires at sign-off's corners
# Sign-off times the slow corner with the extracted capacitance at 1.12 of
# nominal and the fast corner at 0.88, and the nominal extraction alone left
# long top-side wires 0.2 ns or more better in the flow than at sign-off.
proc extract_corners {spef} {
    extract_wires $::env(EXTRACTION_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        set copy [file rootname $spef]_$corner.spef
        exec $::env(PYTHON) scripts/spef_corner.py --spef $spef --capacitance-scale $::env(SPEF_SCALE_[string toupper $corner]) \
            --out $copy
        read_spef -corner $corner $copy
    }
}
