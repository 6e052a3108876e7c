# Tool commands of the flow, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS := 8

# $(call synthesize,netlist,stages,sdc,sram_lib,sources,log)
synthesize = SYNTH_PERIOD_MARGIN=$(SYNTH_PERIOD_MARGIN) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1 || { tail -20 $(6); exit 1; }

# $(call layout_stage,script,log)
layout_stage = $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# $(call prove_equal,netlist,sram_lib,sources,stages,folder)
prove_equal = tools/equiv $(1) $(2) $(4) $(5) $(3)

# $(call prove_release_equal,netlist,sram_lib,sources of the earlier release,stages,folder)
prove_release_equal = tools/equiv_release $(1) $(2) $(4) $(5) $(3)

# Options that only the place-and-route tool knows, handed to the stages by hooks
export FLOW_HOOKS := tools/hooks
HOOKS := $(wildcard tools/hooks/*.tcl)

# Checks of the routed layout
# $(call layout_check,script,log): one timing session of the place-and-route tool
layout_check = timeout 1200 $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# $(call gate_sim,top,log,sources,plusargs file)
# The kit's cell models in their functional form. Flops and latches take one time unit from
# clock to output, so that a tree of zero-delay clock buffers cannot race the data behind it.
gate_sim = timeout 1200 $(SIM) sim --top $(1) -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 $(if $(4),-f $(4)) $(3) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call bench_sim,top,log,sources,plusargs)
# Registers start at 0, because from X the divider's start assertion fires on the first edge
# of its gated clock, before any reset has acted. One simulation thread, so a run repeats.
bench_sim = timeout 300 $(SIM) sim --top $(1) --threads 1 --build-threads $(THREADS) --cache $(dir $(2))cache \
    --x-initial 0 -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps $(3) $(4) > $(2) 2>&1
