# Candidate scorer at the 150 MHz grade, layout and functional timing
#
# Release 1.2's constraints at 6.667 ns. Every budget of the partition is a
# share of the period, so nothing else changes.
if {![info exists clock_period]} {
    set clock_period 6.667
}
source constraints/candidate_scorer.sdc
