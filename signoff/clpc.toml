include = "signoff/clpc.limits.toml"
design = "design.json"
patience = 3

# clk_dfe is the same PLL divided by 4
related_clocks = [["clk_core", "clk_dfe"]]

[files]
synth = "build/clpc/1_synth.v"
def = "build/clpc/3_place.def"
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

# drivers and loads of the pins; the budgets stand in the locked limits
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan ports in the test modes, at 40 ns
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [1.0, 10.0]
output_ns = [-1.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["u_mem.u_*_ram*.u_macro/addr0*", "u_mem.u_*_ram*.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell of the kit meets at ss; each pin has a 16x inverter next to it and is held to the SDC's limit"
