# clpc implementation flow. Tool commands live in tools/ (see tools/README.rst).

BUILD ?= build/clpc
export BUILD_DIR := $(BUILD)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
DESIGN_JSON ?= design.json
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

include tools/tools.mk

KIT_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FUNC_SDC := constraints/func.sdc
FLOW_COMMON := flow/settings.tcl flow/views.tcl
PLACED_DEF := $(BUILD)/3_place.def

.PHONY: synth floorplan place report ci-flow equiv early check-floorplan test-check-floorplan image clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
place: $(BUILD)/3_place.odb
report: $(BUILD)/reports/3_place.summary.rpt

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

# Synthesis
$(STAMPS)/synth.md5: $(RTL) $(DESIGN_JSON) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIB) FORCE
	$(stamp)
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
$(STAMPS)/place.md5: flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/2_3_pdn.odb FORCE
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

$(BUILD)/placed.png: $(PLACED_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail $(LOGS)/image.log; exit 1; }
image: $(BUILD)/placed.png

# Checks
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl

test-check-floorplan: $(PLACED_DEF)
	python3 tests/check_floorplan_test.py $(PLACED_DEF) $(BUILD)/tests

ci-flow: report check-floorplan test-check-floorplan

equiv: $(BUILD)/3_place.v
	$(call prove_equal,$(BUILD)/3_place.v,$(SRAM_LIB),$(RTL),$(BUILD)/stages,$(BUILD)/equiv)

early: $(PLACED_DEF)
	signoff run signoff/clpc.toml --early $(PLACED_DEF)

clean:
	rm -rf $(BUILD)
