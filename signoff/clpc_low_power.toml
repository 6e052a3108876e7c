include = ["signoff/clpc_low_power.limits.toml", "signoff/clpc.common.toml", "signoff/clpc_low_power.scan.toml"]
design = "designs/clpc_low_power.json"
patience = 3

[files]
synth = "build/clpc_low_power/1_synth.v"
def = "build/clpc_low_power/6_final.def"
gds = "build/clpc_low_power/6_final.gds"

# Release 1.4's own target: release 1.3 drew 96.8 mW in the func workload at tt, of which
# 48 mW are the SRAMs' stated 6 mW each; the clock gates and the tree built for power are to
# take 16.8 mW of the design's own 48.8 mW.
[[goal]]
figure = "power_mw"
max = 80.0
