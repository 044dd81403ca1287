include = "signoff/bombarral.limits.toml"
design = "designs/bombarral.json"
