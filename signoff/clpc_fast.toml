include = ["signoff/clpc_fast.limits.toml", "signoff/clpc_fast.common.toml", "signoff/clpc_fast.scan.toml"]
design = "designs/clpc_fast.json"
patience = 3

[files]
synth = "build/clpc_fast/1_synth.v"
def = "build/clpc_fast/6_final.def"
gds = "build/clpc_fast/6_final.gds"

# Release 1.5 draws more power than release 1.4's 77.7 mW: its logic and trees switch half as
# often again, while each SRAM's gated clock still fires once per access. Recorded, not bounded.
[[goal]]
figure = "power_mw"
