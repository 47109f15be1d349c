# The top's DRC with the kit's extra rules as well as the main rules and
# density, run on its own (make drc-extra), since the extra rules take hours
# on this die. The files and macros are the main configuration's.
include = "signoff/motion_estimator.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "candidate_scorer"
lef = "build/scorer/handoff/candidate_scorer.lef"
gds = "build/scorer/final.gds"
lib = { slow = "build/scorer/handoff/candidate_scorer_slow.lib", typical = "build/scorer/handoff/candidate_scorer_typ.lib", fast = "build/scorer/handoff/candidate_scorer_fast.lib" }
report = "build/signoff_scorer/report.json"
