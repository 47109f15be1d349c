# The partition's DRC with the kit's extra rules as well as the main rules,
# run on its own (make drc-extra), since the extra rules run on one core for
# over half an hour. The files and macros are the main configuration's.
include = "signoff/candidate_scorer.limits.toml"
design = "designs/candidate_scorer.json"

[files]
synth = "build/scorer/synth.v"
def = "build/scorer/final.def"
gds = "build/scorer/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
