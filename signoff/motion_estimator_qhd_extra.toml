# The DRC of the QHD part's top with the kit's extra rules as well as the
# main rules and density, run on its own (make qhd-drc-extra-top), since the
# extra rules take hours on this die. The files and macros are the part's.
include = "signoff/motion_estimator_qhd.limits.toml"
design = "qhd/motion_estimator.json"

[files]
synth = "build/qhd/top/synth.v"
def = "build/qhd/top/final.def"
gds = "build/qhd/top/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "candidate_scorer"
lef = "build/g150/scorer/handoff/candidate_scorer.lef"
gds = "build/g150/scorer/final.gds"
lib = { slow = "build/g150/scorer/handoff/candidate_scorer_slow.lib", typical = "build/g150/scorer/handoff/candidate_scorer_typ.lib", fast = "build/g150/scorer/handoff/candidate_scorer_fast.lib" }
report = "build/g150/signoff_scorer/report.json"
