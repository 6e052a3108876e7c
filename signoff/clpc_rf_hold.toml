include = ["signoff/clpc.limits.toml", "signoff/clpc.common.toml"]
design = "designs/clpc_rf_hold.json"
patience = 3
