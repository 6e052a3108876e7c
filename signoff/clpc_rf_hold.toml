include = ["signoff/clpc.limits.toml", "signoff/clpc.common.toml", "signoff/clpc_rf_hold.frozen.toml"]
design = "designs/clpc_rf_hold.json"
patience = 3

[files]
synth = "build/rf_hold/1_synth.v"
def = "build/rf_hold/6_final.def"
gds = "build/rf_hold/6_final.gds"

