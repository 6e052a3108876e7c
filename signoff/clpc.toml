include = ["signoff/clpc.limits.toml", "signoff/clpc.common.toml", "signoff/clpc.scan.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/clpc/1_synth.v"
def = "build/clpc/6_final.def"
gds = "build/clpc/6_final.gds"
