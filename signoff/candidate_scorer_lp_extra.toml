# The DRC of the low-power part's partition with the kit's extra rules as
# well as the main rules, run on its own (make lp-drc-extra), since the
# extra rules run on one core for over half an hour. The files and macros
# are the part's.
include = "signoff/candidate_scorer_lp.limits.toml"
design = "lowpower/candidate_scorer.json"

[files]
synth = "build/lp/scorer/synth.v"
def = "build/lp/scorer/final.def"
gds = "build/lp/scorer/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
