include = "signoff/motion_estimator.limits.toml"
design = "design.json"
