# Release 1.0's routed database as DEF and Verilog, the start of the ECO
read_db $::env(ECO_START)
write_def $::env(ECO_BUILD)/start.def
write_verilog $::env(ECO_BUILD)/start.v
