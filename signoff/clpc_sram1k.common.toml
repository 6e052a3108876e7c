# Settings of release 1.6's level (clpc_sram1k): release 1.0's shared settings with the level's constraints and SRAM

# clk_dfe is the same PLL divided by 4
related_clocks = [["clk_core", "clk_dfe"]]

# the kit's density rules on the filled block, beside the spacing and width rules
[decks]
density = true

[[mode]]
name = "func"
sdc = ["sram1k/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sram1k/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sram1k/constraints/capture.sdc"]

# run-time copy of the kit's LEF with an antenna gate area on each input, made by the Makefile
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/clpc_sram1k/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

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

# scan ports in func mode carry no data; a token budget against the mean clk_core arrival
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.macro_pin]]
name = ["u_mem.u_*_ram*.u_macro*/addr0*", "u_mem.u_*_ram*.u_macro*/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell of the kit meets at ss; each pin has a 16x inverter next to it and is held to the SDC's limit"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_fifo.wr_gray"]
stages = 3
reason = "FIFO write pointer into clk_core, Gray coded; three stages, so that the reader sees the writer's reset flag no later than any bit of a cleared pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_fifo.rd_gray", "u_fb_fifo.rd_flag", "u_fb_fifo.rd_ack", "u_fb_fifo.wr_flag", "u_fb_fifo.wr_ack"]
reason = "FIFO read pointer into clk_fb, Gray coded, and the reset handshake flags of both sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.req_held", "u_host_bridge.ack_core"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_fb_fifo.entry"]
to = ["u_fb_fifo.rd_sample", "u_fb_fifo.rd_gap"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.addr_held", "u_host_bridge.we_held", "u_host_bridge.wdata_held"]
to = ["u_host_bridge.access_addr", "u_host_bridge.access_write", "u_host_bridge.access_wdata"]
reason = "the request word is loaded only on the edge that registers the request and held until the next one is registered, which a host reset puts off to the fifth clk_host edge after its assertion; the core takes it after the synchronized request, two clk_core edges after the first stage has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.rdata_core"]
to = ["u_host_bridge.host_rdata"]
reason = "read data is held in clk_core until the acknowledge falls and taken only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dfe_n", "rst_fb_n", "rst_host_n"]
modes = ["func"]
reason = "each reset pin reaches only its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dfe_n", "rst_fb_n", "rst_host_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives the resets directly, holding them still while the test clock runs"
