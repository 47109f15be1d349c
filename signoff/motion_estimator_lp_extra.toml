# The DRC of the low-power part's top with the kit's extra rules as well as
# the main rules and density, run on its own (make lp-drc-extra), since
# the extra rules take hours on this die. The files and macros are the
# part's.
include = "signoff/motion_estimator_lp.limits.toml"
design = "lowpower/motion_estimator.json"

[files]
synth = "build/lp/top/synth.v"
def = "build/lp/top/final.def"
gds = "build/lp/top/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "candidate_scorer"
lef = "build/lp/scorer/handoff/candidate_scorer.lef"
gds = "build/lp/scorer/final.gds"
lib = { slow = "build/lp/scorer/handoff/candidate_scorer_slow.lib", typical = "build/lp/scorer/handoff/candidate_scorer_typ.lib", fast = "build/lp/scorer/handoff/candidate_scorer_fast.lib" }
report = "build/lp/signoff_scorer/report.json"
