# CLPC derivative with the 1 KB SRAM (release 1.4's function, sixteen 256 x 32 macros, an L at 45%) sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# twice the estimated 38,000 cells, as a ceiling
cells = 76000

[limits]
ir_drop_pct = 3

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_dfe"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_fb"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.37]

# test clock on all four clock ports
[[timing.clock]]
name = "clk_scan"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

# ADC data, timed at the pins against the forwarded clk_fb
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [1.0, 5.7]
against = "pin"

# DFE interface on clk_dfe, 0.5 ns hold at the DFE
[[timing.port]]
name = "dfe_*"
modes = ["func"]
input_ns = [0.3, 6.5]
output_ns = [-0.5, 6.5]

# register port on clk_host
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.5, 13.0]
output_ns = [0.5, 13.0]

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 6 mW in each SRAM macro, all sixteen active
[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 6.0 }

# one gain update per 0.5 ms slot (40,960 clk_core cycles)
[[goal]]
figure = "bench_update_cycles"
max = 40960

# the outline at 45%: an L of about 8.1 mm^2, a die box of about 3.77 x 2.90 mm
[[goal]]
figure = "die_area_um2"
max = 10950000
