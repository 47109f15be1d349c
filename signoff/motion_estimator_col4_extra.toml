# The DRC of the four-column derivative's top with the kit's extra rules as
# well as the main rules and density, run on its own (make col4-drc-extra), since the
# extra rules take hours on a die of this size. The files and macros are the derivative's.
include = "signoff/motion_estimator_col4.limits.toml"
design = "col4/motion_estimator.json"

[files]
synth = "build/col4/top/synth.v"
def = "build/col4/top/final.def"
gds = "build/col4/top/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "candidate_scorer"
lef = "build/col4/scorer/handoff/candidate_scorer.lef"
gds = "build/col4/scorer/final.gds"
lib = { slow = "build/col4/scorer/handoff/candidate_scorer_slow.lib", typical = "build/col4/scorer/handoff/candidate_scorer_typ.lib", fast = "build/col4/scorer/handoff/candidate_scorer_fast.lib" }
report = "build/col4/signoff_scorer/report.json"
