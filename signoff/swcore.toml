include = "signoff/swcore.limits.toml"
design = "designs/swcore.json"
