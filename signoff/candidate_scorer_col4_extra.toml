# The DRC of the four-column derivative's partition with the kit's extra rules as
# well as the main rules, run on its own (make col4-drc-extra), since the
# extra rules run on one core for over half an hour. The files and macros are the derivative's.
include = "signoff/candidate_scorer_col4.limits.toml"
design = "col4/candidate_scorer.json"

[files]
synth = "build/col4/scorer/synth.v"
def = "build/col4/scorer/final.def"
gds = "build/col4/scorer/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
