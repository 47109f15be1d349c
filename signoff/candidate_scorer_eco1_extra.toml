# The DRC of ECO 1's partition with the kit's extra rules as well as the
# main rules, run on its own (make drc-extra), since the extra rules run on
# one core for over half an hour. The files and macros are the ECO's.
include = "signoff/candidate_scorer.limits.toml"
design = "eco/candidate_scorer.json"

[files]
synth = "build/eco1/scorer/synth.v"
def = "build/eco1/scorer/final.def"
gds = "build/eco1/scorer/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
