include = ["signoff/butare_jbm.limits.toml", "signoff/butare_jbm.layout.toml", "signoff/butare_jbm.sources.toml"]
