# Tool commands of the flow, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS := 8

# $(call synthesize,netlist,stages,sdc,sram_lib,sources,log)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1 || { tail -20 $(6); exit 1; }

# $(call layout_stage,script,log)
layout_stage = $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# $(call prove_equal,netlist,sram_lib,sources,stages,folder)
prove_equal = tools/equiv $(1) $(2) $(4) $(5) $(3)
