# CLPC faster speed grade (clk_core at 122.88 MHz, release 1.4's function in the compact outline) sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# twice the grade's estimate of 42,000 cells (release 1.4's 36,700 and the added pipeline stages), as a ceiling
cells = 84000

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
period_ns = 8.138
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

# 6 mW in each SRAM, all eight active
[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 6.0 }

# one gain update per 0.5 ms slot (61,440 clk_core cycles at 122.88 MHz)
[[goal]]
figure = "bench_update_cycles"
max = 61440

# the compact outline: an L of about 4.65 mm^2, a die box of about 2.86 x 2.21 mm
[[goal]]
figure = "die_area_um2"
max = 6310000
