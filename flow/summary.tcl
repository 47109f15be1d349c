# Worst slack and limit violations of a stage, at each corner

proc stage_summary {stage} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%s %s setup_slack_ns %.3f" $stage $corner [worst_slack -max -corner $corner]]
        lappend lines [format "%s %s setup_tns_ns %.3f" $stage $corner [total_negative_slack -max -corner $corner]]
        lappend lines [format "%s %s hold_slack_ns %.3f" $stage $corner [worst_slack -min -corner $corner]]
        lappend lines [format "%s %s hold_tns_ns %.3f" $stage $corner [total_negative_slack -min -corner $corner]]
    }
    lappend lines "$stage slew_violations [sta::max_slew_violation_count]"
    lappend lines "$stage capacitance_violations [sta::max_capacitance_violation_count]"
    lappend lines "$stage fanout_violations [sta::max_fanout_violation_count]"
    file mkdir $::build/reports
    set handle [open $::build/reports/$stage.txt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}
