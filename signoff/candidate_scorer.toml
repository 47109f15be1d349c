include = "signoff/candidate_scorer.limits.toml"
design = "designs/candidate_scorer.json"
