# Candidate scorer of the low-power part (release 4.0), layout timing
#
# Release 1.2's constraints, read as they are. The layout keeps test_mode
# timed: the partition's rst_n has no input delay, and test_mode's path
# through the reset bypass is what holds the reset tree behind it to its
# budget. With test_mode cut (trial LB1), that tree came out 2 ns slower, and
# the partition's timing view gave rst_n a setup time of 2.73 ns against
# 0.74 ns in release 1.1's, which the top's core reset route then missed by
# up to 1.46 ns.
source constraints/candidate_scorer.sdc
