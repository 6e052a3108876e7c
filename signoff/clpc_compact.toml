include = ["signoff/clpc_compact.limits.toml", "signoff/clpc.common.toml", "signoff/clpc_compact.scan.toml"]
design = "designs/clpc_rf_hold.json"
patience = 3

[files]
synth = "build/clpc_compact/1_synth.v"
def = "build/clpc_compact/6_final.def"
gds = "build/clpc_compact/6_final.gds"
