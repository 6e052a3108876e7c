# clpc implementation flow. Tool commands live in tools/ (see tools/README.rst).

# LEVEL picks the outline, SRAM plan and clock-tree plan in flow/levels/
LEVEL ?= clpc
BUILD ?= build/$(LEVEL)
export BUILD_DIR := $(BUILD)
export FLOW_LEVEL := $(LEVEL)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
DESIGN_JSON ?= design.json
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

include tools/tools.mk

# The SRAM macro of the level, and how many of it the layout holds
SRAM_NAME ?= sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_COUNT ?= 8
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_SRAM_LIB := $(KIT_SRAM)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
KIT_SRAM_LEF := $(KIT_SRAM)/lef/$(SRAM_NAME).lef
SRAM_LIB := $(BUILD)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LEF := $(BUILD)/lib/$(SRAM_NAME).lef
MODE_SDCS := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
FUNC_SDC := constraints/func.sdc
FLOW_COMMON := flow/settings.tcl flow/levels/$(LEVEL).tcl flow/views.tcl $(SRAM_LEF) $(SRAM_LIB)
TIMED := flow/scenes.tcl $(MODE_SDCS)
PLACED_DEF := $(BUILD)/3_place.def

# Layout views for the GDS
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
TECH_LEF := $(CELL_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_DIR)/lef/sky130_fd_sc_hd.lef
CELL_GDS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT_SRAM)/gds/$(SRAM_NAME).gds
LAYER_MAP := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

VIEW_DIR := $(BUILD)/views
VIEWS := $(VIEW_DIR)/clpc.gds $(VIEW_DIR)/clpc.lef $(VIEW_DIR)/clpc.v $(VIEW_DIR)/pin_order.txt \
    $(foreach corner,ss tt ff,$(VIEW_DIR)/clpc_$(corner).lib $(VIEW_DIR)/clpc_$(corner).spef) \
    $(foreach mode,func shift capture,$(VIEW_DIR)/clpc_$(mode).sdc)

.PHONY: final-chains def-check
.PHONY: ci synth floorplan place report chains cts route eco final gds views signoff ci-flow equiv early check-floorplan test-check-floorplan image clean FORCE \
    scan-sim reset-check clock-check clock-levels fb-paths hold-table worst-paths cell-causes layout-checks test-checks check-chains test-check-chains rules \
    timing-gap test-timing-gap spares test-spares candidate-paths

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
place: $(BUILD)/3_place.odb
report: $(BUILD)/reports/3_place.summary.rpt
chains: $(BUILD)/3_scan_chains.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.def
gds: $(BUILD)/6_final.gds
views: $(VIEWS)

# Content stamps
# A stage depends on the checksum of its inputs, and the stamp is rewritten only when that
# checksum changes, so a touched but unchanged file reruns nothing.
define stamp
@mkdir -p $(@D) $(LOGS)
@md5sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM view without the 0.04 ns pin limit, for synthesis and layout only
$(SRAM_LIB): $(KIT_SRAM_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM abstract with an antenna gate area on each input
# The kit's LEF gives none, so the antenna check would pass nets into the SRAM that break the
# rule in the GDS. The figure is a guess at the macro's input gates.
$(SRAM_LEF): $(KIT_SRAM_LEF)
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Synthesis
# A level's period margin for synthesis (a share of the period) counts as an input too.
$(STAMPS)/synth.md5: $(RTL) $(DESIGN_JSON) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIB) FORCE
	@mkdir -p $(@D) $(LOGS)
	@{ md5sum $(filter-out FORCE,$^); [ -z "$(SYNTH_PERIOD_MARGIN)" ] || echo "period margin $(SYNTH_PERIOD_MARGIN)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	rm -rf $(BUILD)/stages
	$(call synthesize,$@,$(BUILD)/stages,$(FUNC_SDC),$(SRAM_LIB),$(RTL),$(LOGS)/1_synth.log)

# Floorplan, scan flops, power grid
$(STAMPS)/floorplan.md5: flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SRAM_LIB) $(BUILD)/1_synth.v FORCE
	$(stamp)
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call layout_stage,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(STAMPS)/scan.md5: flow/scan.tcl $(FLOW_COMMON) $(BUILD)/2_1_floorplan.odb FORCE
	$(stamp)
$(BUILD)/2_2_scan.odb: $(STAMPS)/scan.md5
	$(call layout_stage,flow/scan.tcl,$(LOGS)/2_2_scan.log)

$(STAMPS)/pdn.md5: flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/2_2_scan.odb FORCE
	$(stamp)
$(BUILD)/2_3_pdn.odb: $(STAMPS)/pdn.md5
	$(call layout_stage,flow/pdn.tcl,$(LOGS)/2_3_pdn.log)

# Placement
$(STAMPS)/place.md5: flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/2_3_pdn.odb FORCE
	$(stamp)
$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(STAMPS)/place.md5
	$(call layout_stage,flow/place.tcl,$(LOGS)/3_place.log)

# Reports; the stage fails on unconstrained endpoints, misplaced macros and loose supplies
$(STAMPS)/report.md5: flow/report.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/3_place.odb FORCE
	$(stamp)
$(BUILD)/reports/3_place.summary.rpt: $(STAMPS)/report.md5
	$(call layout_stage,flow/report.tcl,$(LOGS)/3_report.log)
	@if sed -n '/^sdc read begin/,/^sdc read end/p' $(LOGS)/3_report.log | grep -E '^\[WARNING STA-'; then \
	    echo "Error: a constraint in $(FUNC_SDC) matches nothing"; rm -f $@; exit 1; fi

# Scan chains
$(STAMPS)/scan_chains.md5: flow/scan_chains.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/3_place.odb FORCE
	$(stamp)
$(BUILD)/3_scan_chains.odb $(BUILD)/3_scan_chains.def &: $(STAMPS)/scan_chains.md5
	$(call layout_stage,flow/scan_chains.tcl,$(LOGS)/3_scan_chains.log)

# Clock trees and timing repair
$(STAMPS)/cts.md5: flow/cts.tcl $(FLOW_COMMON) $(TIMED) $(HOOKS) $(BUILD)/3_scan_chains.odb FORCE
	$(stamp)
$(BUILD)/4_cts.odb $(BUILD)/4_cts.v &: $(STAMPS)/cts.md5
	$(call layout_stage,flow/cts.tcl,$(LOGS)/4_cts.log)

# Routing
$(STAMPS)/global_route.md5: flow/global_route.tcl $(FLOW_COMMON) $(TIMED) $(HOOKS) $(BUILD)/4_cts.odb FORCE
	$(stamp)
$(BUILD)/5_1_global_route.odb: $(STAMPS)/global_route.md5
	$(call layout_stage,flow/global_route.tcl,$(LOGS)/5_1_global_route.log)

$(STAMPS)/detail_route.md5: flow/detail_route.tcl $(FLOW_COMMON) $(HOOKS) $(BUILD)/5_1_global_route.odb FORCE
	$(stamp)
$(BUILD)/5_2_route.odb: $(STAMPS)/detail_route.md5
	$(call layout_stage,flow/detail_route.tcl,$(LOGS)/5_2_route.log)

# ECO on the routed wires: antennas, hold, slew and load
$(STAMPS)/eco.md5: flow/eco.tcl flow/fill.tcl $(FLOW_COMMON) $(TIMED) $(HOOKS) $(BUILD)/5_2_route.odb FORCE
	$(stamp)
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.md5
	$(call layout_stage,flow/eco.tcl,$(LOGS)/5_3_eco.log)

# Fill and final database
$(STAMPS)/final.md5: flow/final.tcl flow/fill.tcl $(FLOW_COMMON) $(TIMED) $(HOOKS) $(BUILD)/5_3_eco.odb FORCE
	$(stamp)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(STAMPS)/final.md5
	$(call layout_stage,flow/final.tcl,$(LOGS)/6_final.log)

# GDS
$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    --gds $(CELL_GDS) $(SRAM_GDS) --layer-map $(LAYER_MAP) --output $@ > $(LOGS)/6_gds.log 2>&1 \
	    || { tail -20 $(LOGS)/6_gds.log; exit 1; }

# Hand-off views
$(VIEW_DIR)/clpc.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEW_DIR)/clpc.v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
# Stand-alone constraints: each mode's SDC read on the routed layout at every corner, with the
# registers that its budgets count from written out
VIEW_SDC_SOURCES ?= constraints
$(VIEW_DIR)/clpc_%.sdc: $(VIEW_SDC_SOURCES)/%.sdc scripts/standalone_sdc.tcl flow/settings.tcl $(SRAM_LEF) $(SRAM_LIB) \
    $(BUILD)/6_final.def $(foreach corner,ss tt ff,$(VIEW_DIR)/clpc_$(corner).spef)
	@mkdir -p $(@D)
	SDC_MODE=$* SDC_SOURCE=$< SDC_OUT=$@ SDC_DEF=$(BUILD)/6_final.def SDC_SPEF_DIR=$(VIEW_DIR) \
	    $(call layout_stage,scripts/standalone_sdc.tcl,$(LOGS)/7_sdc_$*.log)
$(VIEW_DIR)/clpc.lef $(VIEW_DIR)/pin_order.txt &: flow/abstract.tcl scripts/fix_lef_outline.py $(FLOW_COMMON) $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	$(call layout_stage,flow/abstract.tcl,$(LOGS)/7_abstract.log)
	python3 scripts/fix_lef_outline.py --def $(BUILD)/6_final.def $(VIEW_DIR)/clpc.lef
$(VIEW_DIR)/clpc_%.lib $(VIEW_DIR)/clpc_%.spef &: flow/timing_model.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(call layout_stage,flow/timing_model.tcl,$(LOGS)/7_timing_model_$*.log)

# Checks of the views
# Each view is read back by a tool other than the one that wrote it: the GDS by our own stream
# reader, the LEF by KLayout and our parser, the timing views by OpenSTA, and the netlist,
# parasitics and constraints by OpenROAD, in one session for each corner and mode as sign-off
# times them. The port arcs of each timing view are compared with the layout at its corner.
VIEW_CHECK ?= build/checks/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift capture
ARC_TOLERANCE_PS ?= 25
REFERENCE_TOLERANCE_PS ?= 50
VIEW_SOURCE = the layout of commit $(shell git describe --always --dirty --abbrev=7)
READ_BACKS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_CHECK)/read_back_$(corner)_$(mode).txt))

$(VIEW_CHECK)/abstract.txt: scripts/check_abstract.py $(VIEW_DIR)/clpc.lef $(VIEW_DIR)/pin_order.txt $(BUILD)/6_final.def FORCE
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON_EXE) $< --lef $(VIEW_DIR)/clpc.lef --def $(BUILD)/6_final.def --pin-order $(VIEW_DIR)/pin_order.txt \
	    > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@

$(VIEW_CHECK)/gds.txt: scripts/read_gds.py $(VIEW_DIR)/clpc.gds $(VIEW_DIR)/clpc.lef $(SRAM_LEF) $(BUILD)/6_final.def FORCE
	@mkdir -p $(@D)
	@rm -f $@
	timeout 1200 python3 $< --gds $(VIEW_DIR)/clpc.gds --def $(BUILD)/6_final.def --lef $(VIEW_DIR)/clpc.lef \
	    --sram-lef $(SRAM_LEF) > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@

$(VIEW_CHECK)/layout_%.txt: scripts/layout_arcs.tcl scripts/port_arcs.tcl scripts/load_layout.tcl $(VIEW_DIR)/clpc_%.spef \
    $(BUILD)/6_final.def FORCE
	@mkdir -p $(@D)
	@rm -f $@
	CHECK_CORNER=$* CHECK_MODES= CHECK_DEF=$(BUILD)/6_final.def CHECK_SPEF=$(VIEW_DIR)/clpc_$*.spef CHECK_FIGURES=$@ \
	    $(call layout_check,$<,$(VIEW_CHECK)/layout_$*.log)

# The timing view read back by OpenSTA; any message from it fails the read.
$(VIEW_CHECK)/model_%.txt: scripts/model_arcs.tcl scripts/port_arcs.tcl $(VIEW_DIR)/clpc_%.lib FORCE
	@mkdir -p $(@D)
	@rm -f $@
	ARC_LIB=$(VIEW_DIR)/clpc_$*.lib ARC_FIGURES=$@ timeout 600 sta -no_splash -exit $< > $(VIEW_CHECK)/model_$*.log 2>&1 \
	    || { tail -20 $(VIEW_CHECK)/model_$*.log; exit 1; }
	@if grep -E '^(Warning|Error)' $(VIEW_CHECK)/model_$*.log; then rm -f $@; exit 1; fi

$(VIEW_CHECK)/arcs.rst: scripts/compare_arcs.py $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/layout_$(corner).txt \
    $(VIEW_CHECK)/model_$(corner).txt)
	@rm -f $@
	python3 $< --corners $(VIEW_CORNERS) --figures $(VIEW_CHECK) --views $(VIEW_DIR) --tolerance-ps $(ARC_TOLERANCE_PS) \
	    --source "$(VIEW_SOURCE)" --table $@.part --all $(VIEW_CHECK)/arcs.tsv
	@mv $@.part $@

$(VIEW_CHECK)/read_back_%.txt: scripts/read_back_timing.tcl $(VIEWS) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(word 1,$(subst _, ,$*)) VIEW_MODE=$(word 2,$(subst _, ,$*)) READBACK_FIGURES=$@ \
	    READBACK_TOLERANCE_PS=$(REFERENCE_TOLERANCE_PS) timeout 1200 openroad -exit -no_splash -threads $(THREADS) $< \
	    > $(VIEW_CHECK)/read_back_$*.log 2>&1 || { tail -20 $(VIEW_CHECK)/read_back_$*.log; exit 1; }
	@if sed -n '/^read back begin/,/^read back end/p' $(VIEW_CHECK)/read_back_$*.log | grep -E '^\[(WARNING|ERROR)|^(Warning|Error)'; then \
	    echo "Error: messages while reading the views at $*"; rm -f $@; exit 1; fi
	@if ! grep -q '^result	pass' $@; then grep '^fail' $@; rm -f $@; exit 1; fi

views-check: $(VIEW_CHECK)/abstract.txt $(VIEW_CHECK)/gds.txt $(VIEW_CHECK)/arcs.rst $(READ_BACKS)
	@cat $(VIEW_CHECK)/abstract.txt $(VIEW_CHECK)/gds.txt
	@grep -h '^annotation\|^reference' $(READ_BACKS)
	@cat $(VIEW_CHECK)/arcs.rst

# Each view check must fail on a broken copy of its input
test-views-check: $(VIEWS) $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/layout_$(corner).txt $(VIEW_CHECK)/model_$(corner).txt)
	python3 tests/views_check_test.py --views $(VIEW_DIR) --def $(BUILD)/6_final.def --sram-lef $(SRAM_LEF) \
	    --figures $(VIEW_CHECK) --out $(VIEW_CHECK)/tests

.PHONY: views-check test-views-check

# Sign-off, from a clean build
# Sign-off, from a clean build: the command, then our own checks (which go on after a miss)
SIGNOFF_FLAGS ?=
# Every level is rebuilt from a clean tree in five chains, which run side by side as
# SIGNOFF_JOBS allows: release 1.5, release 1.0 and then the ECO level of release 1.1 on its
# routed database, the derivative of release 1.2 and then release 1.3's metal-only change on
# it, release 1.4 and release 1.6. The patched sources come first, since two chains read
# release 1.1's. Our own timing checks of each level read the sign-off's parasitics of that
# level. The final DEFs of the levels built must equal the recorded ones. Two chains at a time
# fit in 47 GB: with three, a routing check of the sign-off was killed for want of memory.
# make signoff-delivered runs the chains of releases 1.4 to 1.6 alone.
SIGNOFF_JOBS ?= 2
SIGNOFF_CHAINS ?= fast-signoff signoff-release-1.2 low-power-signoff signoff-release-1.0 sram1k-signoff
DEF_CHECK_LEVELS ?= clpc rf_hold clpc_compact new_result clpc_low_power clpc_fast clpc_sram1k
signoff:
	$(MAKE) clean
	$(MAKE) eco-src new-result-src low-power-src fast-src sram1k-src $(SRAM_LEF)
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=recurse $(SIGNOFF_CHAINS); \
	    status=$$?; $(MAKE) def-check || status=1; exit $$status

signoff-delivered:
	$(MAKE) signoff SIGNOFF_CHAINS="fast-signoff low-power-signoff sram1k-signoff" \
	    DEF_CHECK_LEVELS="clpc_low_power clpc_fast clpc_sram1k"

signoff-release-1.0:
	$(MAKE) -j 1 report gds views image
	signoff run signoff/clpc.toml -j $(THREADS) --out build/signoff/full $(SIGNOFF_FLAGS); \
	    status=$$?; $(MAKE) -j 1 -k check-chains scan-crossings-check layout-checks views-check cell-causes \
	    $(call signoff_spefs,build/signoff/full) || status=1; \
	    $(MAKE) -j 1 eco-signoff || status=1; exit $$status

signoff-release-1.2:
	$(MAKE) -j 1 compact-signoff; status=$$?; $(MAKE) -j 1 new-result-signoff || status=1; exit $$status

.PHONY: signoff-release-1.0 signoff-release-1.2 signoff-delivered

# Final DEFs of the levels built against their record; a level without a record fails
empty :=
space := $(empty) $(empty)
def-check:
	@for level in $(DEF_CHECK_LEVELS); do \
	    grep -q " build/$$level/6_final.def$$" runs/final-defs.md5 || { echo "no recorded final DEF for $$level"; exit 1; }; \
	done
	grep -E " build/($(subst $(space),|,$(strip $(DEF_CHECK_LEVELS))))/6_final.def$$" runs/final-defs.md5 | md5sum -c

$(BUILD)/%.png: $(BUILD)/%.def flow/image.tcl
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(LOGS)/image_$*.log 2>&1 || { tail $(LOGS)/image_$*.log; exit 1; }
image: $(BUILD)/3_place.png $(BUILD)/6_final.png

# Checks
# The floorplan check reads the level's settings and its locked die area.
FLOOR_LIMITS ?= signoff/$(LEVEL).limits.toml
check-floorplan: $(PLACED_DEF) $(SRAM_LEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl --limits $(FLOOR_LIMITS)

test-check-floorplan: $(PLACED_DEF) $(SRAM_LEF)
	python3 tests/check_floorplan_test.py $(PLACED_DEF) $(BUILD)/tests

ci-flow: report check-floorplan test-check-floorplan check-chains test-check-chains scan-crossings-check test-scan-crossings

# Crossing entries of the scan outputs, generated from the chain report of the scan step
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.rpt
SCAN_CROSSINGS ?= signoff/$(LEVEL).scan.toml
SCAN_GENERATOR = python3 scripts/scan_crossings.py --report $(SCAN_REPORT) --level $(LEVEL) --output $(SCAN_CROSSINGS)

scan-crossings: $(SCAN_REPORT)
	$(SCAN_GENERATOR)

scan-crossings-check: $(SCAN_REPORT)
	$(SCAN_GENERATOR) --check

# The generator must fail on a stale list, a first-stage tail and a report it can't read
test-scan-crossings: $(SCAN_REPORT)
	python3 tests/scan_crossings_test.py --report $(SCAN_REPORT) --level $(LEVEL) --committed $(SCAN_CROSSINGS) \
	    --other $(filter-out $(SCAN_CROSSINGS),$(wildcard signoff/*.scan.toml)) --out $(BUILD)/tests/scan_crossings

.PHONY: scan-crossings scan-crossings-check test-scan-crossings

# Scan chains, traced in the stitched layout and again in the final one
check-chains: $(BUILD)/3_scan_chains.def
	python3 scripts/check_chains.py --def $<
final-chains: $(BUILD)/6_final.def
	python3 scripts/check_chains.py --def $<

test-check-chains: $(BUILD)/3_scan_chains.def
	python3 tests/check_chains_test.py $< $(BUILD)/tests

# Spare cells by name, type and place, from the final layout unless SPARE_DEF names another
SPARE_DEF ?= $(BUILD)/6_final.def
SPARE_TARGET ?= make spares
$(BUILD)/reports/spares.rst: scripts/spare_table.py scripts/check_chains.py $(SPARE_DEF) FORCE
	@mkdir -p $(@D)
	python3 $< --def $(SPARE_DEF) --lef $(CELL_LEF) --table $@ --target "$(SPARE_TARGET)"
spares: $(BUILD)/reports/spares.rst

test-spares: $(SPARE_DEF)
	python3 tests/spare_table_test.py $< $(CELL_LEF) $(BUILD)/tests/spares

# Checks of the routed layout
# They read the flow's final files unless others are named on the command line, so any copy
# of a run can be checked. Nothing here rebuilds the layout.
CHECK_NETLIST ?= $(BUILD)/6_final.v
CHECK_DEF ?= $(BUILD)/6_final.def
CHECK_CHAINS ?= $(BUILD)/reports/scan_chains.rpt
CHECK_SPEF_ss ?= $(VIEW_DIR)/clpc_ss.spef
CHECK_SPEF_tt ?= $(VIEW_DIR)/clpc_tt.spef
CHECK_SPEF_ff ?= $(VIEW_DIR)/clpc_ff.spef
# $(call signoff_spefs,folder): the sign-off's own parasitics of a level, for the timing checks
signoff_spefs = CHECK_SPEF_ss=$(1)/parasitics/ss_100C_1v60.spef CHECK_SPEF_tt=$(1)/parasitics/tt_025C_1v80.spef \
    CHECK_SPEF_ff=$(1)/parasitics/ff_n40C_1v95.spef
CHECK_OUT ?= build/checks
CHECK_CORNERS := ss tt ff
CELL_MODELS := $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v \
    $(KIT_SRAM)/verilog/$(SRAM_NAME).v

scan-sim:
	@mkdir -p $(CHECK_OUT)
	python3 scripts/scan_chain_lengths.py --report $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) --out $(CHECK_OUT)/scan_shift.args
	$(call gate_sim,scan_shift_tb,$(CHECK_OUT)/scan_shift.log,$(CELL_MODELS) $(CHECK_NETLIST) tests/scan_shift_tb.sv,$(CHECK_OUT)/scan_shift.args)
	@sed -n '/^scan shift:/,/^scan shift PASSED/p' $(CHECK_OUT)/scan_shift.log
	@grep -q '^scan shift PASSED' $(CHECK_OUT)/scan_shift.log

# RESET_DEFINES may name a register to watch beside the outputs (-DSTATE_FLOP=INSTANCE)
RESET_DEFINES ?=
reset-check:
	@mkdir -p $(CHECK_OUT)
	@echo "reset check of $(CHECK_NETLIST)"
	$(call gate_sim,reset_tb,$(CHECK_OUT)/reset.log,$(RESET_DEFINES) $(CELL_MODELS) $(CHECK_NETLIST) tests/reset_tb.sv)
	@sed -n '/^reset check:/,/^reset check PASSED/p' $(CHECK_OUT)/reset.log
	@grep -q '^reset check PASSED' $(CHECK_OUT)/reset.log

# One timing session per corner
$(CHECK_OUT)/clock_%.txt: scripts/clock_tree.tcl scripts/load_layout.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	CHECK_CORNER=$* CHECK_MODES=func CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_$*) CHECK_FIGURES=$@ \
	    $(call layout_check,$<,$(CHECK_OUT)/clock_$*.log)
$(CHECK_OUT)/hold_%.txt: scripts/hold_paths.tcl scripts/load_layout.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	CHECK_CORNER=$* CHECK_MODES="func shift capture" CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_$*) CHECK_FIGURES=$@ \
	    $(call layout_check,$<,$(CHECK_OUT)/hold_$*.log)

# clk_core latency by tree level at ss, for the run records
$(CHECK_OUT)/clock_levels_ss.txt: scripts/clock_levels.tcl scripts/load_layout.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	CHECK_CLOCK=clk_core CHECK_CORNER=ss CHECK_MODES=func CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_ss) CHECK_FIGURES=$@ \
	    $(call layout_check,$<,$(CHECK_OUT)/clock_levels_ss.log)
clock-levels: $(CHECK_OUT)/clock_levels_ss.txt
	@cat $<

# Paths from the ADC pins, setup at ss and hold at ff
$(CHECK_OUT)/fb_paths_%.txt: scripts/port_paths.tcl scripts/load_layout.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	CHECK_PORTS='fb_*' CHECK_CORNER=$* CHECK_MODES=func CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_$*) CHECK_FIGURES=$@ \
	    $(call layout_check,$<,$(CHECK_OUT)/fb_paths_$*.log)
fb-paths: $(CHECK_OUT)/fb_paths_ss.txt $(CHECK_OUT)/fb_paths_ff.txt
	@grep -h -A1 -E '^Startpoint|slack' $^

# Worst setup paths at ss in func and worst hold paths at ff in every mode, for the run records
WORST_SOURCE ?= the layout in $(CHECK_DEF)
$(CHECK_OUT)/worst_setup_ss.txt: scripts/worst_paths.tcl scripts/load_layout.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	CHECK_DELAY=max CHECK_COUNT=2 CHECK_CORNER=ss CHECK_MODES=func CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_ss) \
	    CHECK_FIGURES=$@ $(call layout_check,$<,$(CHECK_OUT)/worst_setup_ss.log)
$(CHECK_OUT)/worst_hold_ff.txt: scripts/worst_paths.tcl scripts/load_layout.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	CHECK_DELAY=min CHECK_COUNT=1 CHECK_CORNER=ff CHECK_MODES="func shift capture" CHECK_DEF=$(CHECK_DEF) \
	    CHECK_SPEF=$(CHECK_SPEF_ff) CHECK_FIGURES=$@ $(call layout_check,$<,$(CHECK_OUT)/worst_hold_ff.log)
worst-paths: scripts/worst_paths.py $(CHECK_OUT)/worst_setup_ss.txt $(CHECK_OUT)/worst_hold_ff.txt
	python3 $< --require max:ss:func min:ff:func min:ff:shift min:ff:capture --source "$(WORST_SOURCE)" \
	    --table $(CHECK_OUT)/worst_paths.rst $(filter-out $<,$^)

# Our timing against the sign-off's on one setup path
# The path is timed on the flow's SPEF, then point for point and edge for edge on the sign-off's,
# and the table sets both beside the sign-off's own report and its slack list. GAP_FROM (a launch
# register or pin) and GAP_TO (an endpoint pin) name the path; left empty, our worst setup path
# in the mode is taken. Names are passed as written, so a '$' in them needs no escape.
GAP_CORNER ?= ss
GAP_SIGNOFF_CORNER ?= ss_100C_1v60
GAP_MODE ?= func
GAP_DEF ?= $(CHECK_DEF)
GAP_NETLIST ?= $(CHECK_NETLIST)
GAP_SPEF ?= $(VIEW_DIR)/clpc_$(GAP_CORNER).spef
GAP_SIGNOFF ?= build/signoff/full
GAP_SIGNOFF_SPEF ?= $(GAP_SIGNOFF)/parasitics/$(GAP_SIGNOFF_CORNER).spef
GAP_SIGNOFF_TIMING ?= $(GAP_SIGNOFF)/timing/$(GAP_MODE)/$(GAP_SIGNOFF_CORNER)
GAP_FROM ?=
GAP_TO ?=
GAP_OUT ?= $(CHECK_OUT)/timing_gap_$(GAP_CORNER).rst
GAP_SOURCE ?= the layout in $(GAP_DEF)
GAP_WORK = $(basename $(GAP_OUT))

timing-gap: scripts/timing_gap.tcl scripts/timing_gap.py scripts/load_layout.tcl
	@mkdir -p $(dir $(GAP_OUT))
	@rm -f $(GAP_OUT) $(GAP_WORK)_flow.txt $(GAP_WORK)_signoff.txt
	GAP_FROM='$(value GAP_FROM)' GAP_TO='$(value GAP_TO)' CHECK_CORNER=$(GAP_CORNER) CHECK_MODES=$(GAP_MODE) \
	    CHECK_DEF=$(GAP_DEF) CHECK_SPEF=$(GAP_SPEF) CHECK_FIGURES=$(GAP_WORK)_flow.txt \
	    $(call layout_check,scripts/timing_gap.tcl,$(GAP_WORK)_flow.log)
	GAP_FOLLOW=$(GAP_WORK)_flow.txt CHECK_CORNER=$(GAP_CORNER) CHECK_MODES=$(GAP_MODE) \
	    CHECK_DEF=$(GAP_DEF) CHECK_SPEF=$(GAP_SIGNOFF_SPEF) CHECK_FIGURES=$(GAP_WORK)_signoff.txt \
	    $(call layout_check,scripts/timing_gap.tcl,$(GAP_WORK)_signoff.log)
	python3 scripts/timing_gap.py --flow $(GAP_WORK)_flow.txt --signoff $(GAP_WORK)_signoff.txt \
	    --flow-spef $(GAP_SPEF) --signoff-spef $(GAP_SIGNOFF_SPEF) --def $(GAP_DEF) --netlist $(GAP_NETLIST) \
	    --signoff-report $(GAP_SIGNOFF_TIMING)/setup.rpt --signoff-sdc $(GAP_SIGNOFF_TIMING)/effective.sdc \
	    --signoff-slacks $(GAP_SIGNOFF_TIMING)/sta.tsv --source "$(GAP_SOURCE)" --table $(GAP_OUT)

# The timing gap table must fail on a missing input and on a path that cannot be matched
test-timing-gap:
	python3 tests/timing_gap_test.py --def $(GAP_DEF) --netlist $(GAP_NETLIST) --flow-spef $(GAP_SPEF) \
	    --signoff-spef $(GAP_SIGNOFF_SPEF) --signoff-timing $(GAP_SIGNOFF_TIMING) --threads $(THREADS) \
	    --out $(CHECK_OUT)/tests/timing_gap

# SRAM paths and pin slews after the clock tree, on placement estimates, for judging SRAM
# arrangements (make LEVEL=clpc_compact_swapped BUILD=... for a candidate)
$(BUILD)/reports/candidate_paths.txt: scripts/candidate_paths.tcl $(BUILD)/4_cts.odb
	@mkdir -p $(@D)
	CHECK_ODB=$(BUILD)/4_cts.odb CHECK_FIGURES=$@ $(call layout_check,$<,$(LOGS)/candidate_paths.log)
candidate-paths: $(BUILD)/reports/candidate_paths.txt
	@cat $<

clock-check: $(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/clock_$(corner).txt)
	python3 scripts/clock_check.py --srams $(SRAM_COUNT) $^

hold-table: $(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/hold_$(corner).txt)
	python3 scripts/hold_table.py --table $(CHECK_OUT)/hold_table.rst $^

layout-checks: scan-sim reset-check clock-check fb-paths hold-table

# Cells and area by cause at each stage, against the synthesized netlist
CAUSE_NETLIST ?= $(BUILD)/1_synth.v
CAUSE_LAYOUTS ?= $(foreach stage,3_place 4_cts 5_1_global_route 6_final,$(BUILD)/$(stage).odb)
$(CHECK_OUT)/cells_%.txt: scripts/cell_causes.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	CAUSE_LAYOUT="$(strip $(foreach layout,$(CAUSE_LAYOUTS),$(if $(filter $*,$(basename $(notdir $(layout)))),$(layout))))" \
	    CAUSE_LIST=$@ $(call layout_check,$<,$(CHECK_OUT)/cells_$*.log)

cell-causes: $(foreach layout,$(CAUSE_LAYOUTS),$(CHECK_OUT)/cells_$(basename $(notdir $(layout))).txt)
	python3 scripts/cell_causes.py --netlist $(CAUSE_NETLIST) --table $(CHECK_OUT)/cell_causes.rst $^

# Each check must fail on a broken copy of its input
test-checks:
	python3 tests/layout_checks_test.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --def $(CHECK_DEF) \
	    --out $(CHECK_OUT)/tests

# Testbench with the rules of tb/clpc_rules.sv bound into the units. The sign-off's bench takes
# no bind, so this one runs beside it, and every run must end in BENCH PASS with no failed
# assertion. The kit's SRAM model prints every access, and those lines are dropped.
RULES_OUT ?= build/rules
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)
BENCH_TESTS = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) 2>/dev/null)
BENCH_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON) 2>/dev/null)

rules:
	@mkdir -p $(RULES_OUT)
	@[ -n "$(BENCH_TESTS)" ] || { echo "no bench runs in $(DESIGN_JSON)"; exit 1; }
	@failed=; for test in $(BENCH_TESTS); do \
	    $(call bench_sim,clpc_tb,$(RULES_OUT)/$$test.log,$(CELL_MODELS) $(RTL) $(BENCH_FILES) tb/clpc_rules.sv,+test=$$test +period_ns=$(BENCH_PERIOD)); \
	    status=$$?; \
	    sed -i '/ Writing \| Reading /d' $(RULES_OUT)/$$test.log; \
	    for kind in gate sequencer synchronizer capture; do \
	        grep -q "^RULE $$kind " $(RULES_OUT)/$$test.log || { echo "no $$kind rule bound"; status=1; }; \
	    done; \
	    if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $(RULES_OUT)/$$test.log && grep -q '^BENCH PASS' $(RULES_OUT)/$$test.log; then \
	        echo "rules $$test: pass"; \
	    else \
	        echo "rules $$test: FAIL"; grep -m 5 'BENCH FAIL\|ERROR' $(RULES_OUT)/$$test.log; failed="$$failed $$test"; \
	    fi; \
	done; [ -z "$$failed" ] || { echo "rules failed in:$$failed"; exit 1; }

equiv: $(BUILD)/3_place.v
	$(call prove_equal,$(BUILD)/3_place.v,$(SRAM_LIB),$(RTL),$(BUILD)/stages,$(BUILD)/equiv)

EARLY_OUT ?= build/signoff/early
early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) --out $(EARLY_OUT)

# met3 and met4 at global route in the gcells along every SRAM pin face, against their tracks,
# with a map; the test shows it failing on routes crowded along a face
face-gcells: $(BUILD)/5_1_global_route.odb $(SRAM_LEF)
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/face_gcells.py --def $(PLACED_DEF) --guide $(BUILD)/5_1_global_route.guide --lef $(SRAM_LEF) \
	    --master $(SRAM_NAME) --image $(BUILD)/face_gcells.png --summary $(BUILD)/reports/face_gcells.txt

test-face-gcells: $(BUILD)/5_1_global_route.odb $(SRAM_LEF)
	$(PYTHON_EXE) tests/face_gcells_test.py $(PLACED_DEF) $(BUILD)/5_1_global_route.guide $(SRAM_LEF) $(SRAM_NAME) \
	    $(BUILD)/tests/face_gcells

.PHONY: face-gcells test-face-gcells

# The checks of every landing
ci:
	scripts/ci.sh

# The ECO stage's margin judgement on made-up reports: what it must count, and the reports that
# it must refuse
test-eco-margin: tests/eco_margin_test.tcl flow/eco.tcl
	tclsh tests/eco_margin_test.tcl $(BUILD)/tests/eco_margin
.PHONY: test-eco-margin

clean:
	rm -rf $(BUILD)

include flow/congestion.mk

# Release 1.1, the ECO level
include eco/rf_hold.mk

# Release 1.2, the compact outline
include flow/levels/clpc_compact.mk

# Release 1.3, the new-result flag in metal only
include eco/new_result.mk

# Release 1.4, power recovery
include flow/levels/clpc_low_power.mk

# Release 1.5: the faster speed grade
include flow/levels/clpc_fast.mk

# Release 1.6: the 1 KB SRAM
include flow/levels/clpc_sram1k.mk

# Host reset inside a register write, on releases 1.0 and 1.4 to 1.6
include flow/host_reset.mk
