include = "signoff/clpc.limits.toml"
design = "design.json"
patience = 3

# clk_dfe is the same PLL divided by 4
related_clocks = [["clk_core", "clk_dfe"]]

[files]
synth = "build/clpc/1_synth.v"
def = "build/clpc/final.def"
gds = "build/clpc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
