# The DRC of the 150 MHz grade's partition with the kit's extra rules as
# well as the main rules, run on its own (make grade-drc-extra), since the
# extra rules run on one core for over half an hour. The files and macros
# are the grade's.
include = "signoff/candidate_scorer_150.limits.toml"
design = "grade150/candidate_scorer.json"

[files]
synth = "build/g150/scorer/synth.v"
def = "build/g150/scorer/final.def"
gds = "build/g150/scorer/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
