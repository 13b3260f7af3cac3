include = ["signoff/butare_jbm_100mhz.limits.toml", "signoff/butare_jbm.layout.toml", "signoff/butare_jbm.sources.toml"]
name = "butare_jbm_100mhz"
