include = ["signoff/clpc_sram1k.limits.toml", "signoff/clpc_sram1k.common.toml", "signoff/clpc_sram1k.scan.toml"]
design = "designs/clpc_sram1k.json"
patience = 3

[files]
synth = "build/clpc_sram1k/1_synth.v"
def = "build/clpc_sram1k/6_final.def"
gds = "build/clpc_sram1k/6_final.gds"

# The SRAMs' stated power doubles to 96 mW with sixteen macros at 6 mW each, and the design's own
# part is compared with release 1.4's in the run record. Recorded, not bounded.
[[goal]]
figure = "power_mw"
