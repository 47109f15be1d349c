# The DRC of ECO 1's top with the kit's extra rules as well as the main
# rules and density, run on its own (make drc-extra), since the extra rules
# take hours on this die. The files and macros are the ECO's.
include = "signoff/motion_estimator.limits.toml"
design = "eco/motion_estimator.json"

[files]
synth = "build/eco1/top/synth.v"
def = "build/eco1/top/final.def"
gds = "build/eco1/top/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "candidate_scorer"
lef = "build/eco1/scorer/handoff/candidate_scorer.lef"
gds = "build/eco1/scorer/final.gds"
lib = { slow = "build/eco1/scorer/handoff/candidate_scorer_slow.lib", typical = "build/eco1/scorer/handoff/candidate_scorer_typ.lib", fast = "build/eco1/scorer/handoff/candidate_scorer_fast.lib" }
report = "build/eco1/signoff_scorer/report.json"
