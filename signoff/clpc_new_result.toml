include = ["signoff/clpc_new_result.limits.toml", "signoff/clpc.common.toml", "signoff/clpc_compact.scan.toml",
    "signoff/clpc_new_result.frozen.toml"]
design = "designs/clpc_new_result.json"
patience = 3

[files]
synth = "build/new_result/1_synth.v"
def = "build/new_result/6_final.def"
gds = "build/new_result/6_final.gds"
