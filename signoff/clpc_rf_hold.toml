include = ["signoff/clpc.limits.toml", "signoff/clpc.common.toml", "signoff/clpc.scan.toml", "signoff/clpc_rf_hold.frozen.toml"]
design = "designs/clpc_rf_hold.json"
patience = 3

[files]
synth = "build/rf_hold/1_synth.v"
def = "build/rf_hold/6_final.def"
gds = "build/rf_hold/6_final.gds"


# Targets of the ECO
# No start cell moves. The patched synthesis adds 349 cells to release 1.0's netlist; the
# patch and its repair on the routed wires may add up to twice that, since the patch's cells
# come unsized from synthesis and drive nets that the frozen placement leaves long.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 698
