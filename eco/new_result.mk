# Release 1.3: the new-result flag, as a metal-only change on release 1.2's routed database.
# The patches of release 1.1 and then this release's are applied to a copy under $(NEW_RESULT_BUILD).

NEW_RESULT_BUILD ?= build/new_result

# Only the top make has these rules: the makes of release 1.2 and of the change's own stages
# would otherwise call themselves.
ifeq ($(filter $(abspath $(BUILD)),$(abspath $(NEW_RESULT_BUILD)) $(abspath $(COMPACT_BUILD))),)
NEW_RESULT_SRC := $(NEW_RESULT_BUILD)/src
NEW_RESULT_PATCHES := $(wildcard eco/rf_hold/*.patch) $(wildcard eco/new_result/*.patch)
NEW_RESULT_DESIGN := designs/clpc_new_result.json

# Patched sources
$(NEW_RESULT_SRC)/applied: $(NEW_RESULT_PATCHES) $(shell git ls-files rtl model tb tests/cases 2>/dev/null)
	rm -rf $(NEW_RESULT_SRC)
	@mkdir -p $(NEW_RESULT_SRC)/tests
	cp -r rtl model tb $(NEW_RESULT_SRC)/
	cp -r tests/cases $(NEW_RESULT_SRC)/tests/
	for patch in $(NEW_RESULT_PATCHES); do patch -s -p1 -d $(NEW_RESULT_SRC) < $$patch || exit 1; done
	touch $@

new-result-src: $(NEW_RESULT_SRC)/applied

new-result-model: $(NEW_RESULT_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(NEW_RESULT_SRC)/model
.PHONY: new-result-src new-result-model

NEW_RESULT_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(NEW_RESULT_DESIGN) 2>/dev/null)
NEW_RESULT_LOGS := $(NEW_RESULT_BUILD)/logs

# Synthesis of the patched RTL, the netlist that the routed change must equal
$(NEW_RESULT_BUILD)/1_synth.v: $(NEW_RESULT_SRC)/applied $(NEW_RESULT_DESIGN) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIB)
	@mkdir -p $(NEW_RESULT_LOGS)
	rm -rf $(NEW_RESULT_BUILD)/stages
	$(call synthesize,$@,$(NEW_RESULT_BUILD)/stages,$(FUNC_SDC),$(SRAM_LIB),$(NEW_RESULT_RTL),$(NEW_RESULT_LOGS)/1_synth.log)

new-result-synth: $(NEW_RESULT_BUILD)/1_synth.v
.PHONY: new-result-synth

# Layout: the change on release 1.2's routed database from before fill, in this order:
# spares chosen by distance, reconnected, the touched nets routed alone in a scratch
# database and spliced back, then release 1.2's final stage, GDS and views in a make of its own
NEW_RESULT_START ?= $(COMPACT_BUILD)/5_3_eco.odb
NEW_RESULT_STAMPS := $(NEW_RESULT_BUILD)/stamps
NEW_RESULT_ENV = NEW_RESULT_BUILD=$(NEW_RESULT_BUILD) NEW_RESULT_START=$(NEW_RESULT_START) \
    BUILD_DIR=$(COMPACT_BUILD) FLOW_LEVEL=clpc_compact
NEW_RESULT_PATCH := $(NEW_RESULT_BUILD)/patch
NEW_RESULT_MAKE = $(MAKE) LEVEL=clpc_compact BUILD=$(NEW_RESULT_BUILD) DESIGN_JSON=$(NEW_RESULT_DESIGN) \
    -o $(NEW_RESULT_BUILD)/5_3_eco.odb

# Release 1.2's layout, built or found up to date by its own make
$(NEW_RESULT_START) $(COMPACT_BUILD)/6_final.def: new-result-base ;
new-result-base: eco-src
	$(COMPACT_MAKE) eco final
.PHONY: new-result-base

$(NEW_RESULT_STAMPS)/start.md5: eco/rf_hold/start.tcl $(NEW_RESULT_START) FORCE
	$(stamp)
$(NEW_RESULT_BUILD)/start.def $(NEW_RESULT_BUILD)/start.v &: $(NEW_RESULT_STAMPS)/start.md5
	@mkdir -p $(NEW_RESULT_LOGS)
	ECO_START=$(NEW_RESULT_START) ECO_BUILD=$(NEW_RESULT_BUILD) $(call layout_stage,eco/rf_hold/start.tcl,$(NEW_RESULT_LOGS)/start.log)

# Spares by distance
$(NEW_RESULT_STAMPS)/plan.md5: eco/new_result/plan.py eco/new_result/patch.txt $(NEW_RESULT_BUILD)/start.def $(CELL_LEF) FORCE
	$(stamp)
$(NEW_RESULT_PATCH)/plan.txt $(NEW_RESULT_PATCH)/touched.txt $(NEW_RESULT_PATCH)/first.txt $(NEW_RESULT_PATCH)/spares.tsv &: \
    $(NEW_RESULT_STAMPS)/plan.md5
	@mkdir -p $(@D)
	python3 eco/new_result/plan.py --patch eco/new_result/patch.txt --def $(NEW_RESULT_BUILD)/start.def --lef $(CELL_LEF) \
	    --plan $(NEW_RESULT_PATCH)/plan.txt --nets $(NEW_RESULT_PATCH)/touched.txt --first $(NEW_RESULT_PATCH)/first.txt \
	    --spares $(NEW_RESULT_PATCH)/spares.tsv
	grep -vxF -f $(NEW_RESULT_PATCH)/first.txt $(NEW_RESULT_PATCH)/touched.txt > $(NEW_RESULT_PATCH)/rest.txt || true

# Spares reconnected
$(NEW_RESULT_STAMPS)/patch.md5: eco/new_result/patch.tcl flow/views.tcl flow/settings.tcl $(NEW_RESULT_START) \
    $(NEW_RESULT_PATCH)/plan.txt $(NEW_RESULT_PATCH)/touched.txt FORCE
	$(stamp)
$(NEW_RESULT_BUILD)/5_1_patch.odb $(NEW_RESULT_BUILD)/5_1_patch.def $(NEW_RESULT_BUILD)/5_1_patch.v &: $(NEW_RESULT_STAMPS)/patch.md5
	$(NEW_RESULT_ENV) NEW_RESULT_PLAN=$(NEW_RESULT_PATCH)/plan.txt NEW_RESULT_NETS=$(NEW_RESULT_PATCH)/touched.txt \
	    $(call layout_stage,eco/new_result/patch.tcl,$(NEW_RESULT_LOGS)/5_1_patch.log)

# Touched nets routed alone and spliced into the patched layout: the nets named first in a pass
# of their own, then the rest
# The nets named first take the clock trees' rule of wider spacing, which keeps the others off
# their sides.
# $(call route_pass,input,nets,later nets,patched DEF,output DEF,name,rule)
route_pass = $(NEW_RESULT_ENV) NEW_RESULT_INPUT=$(1) NEW_RESULT_NETS=$(2) NEW_RESULT_LATER=$(3) NEW_RESULT_NDR=$(7) \
	    NEW_RESULT_SCRATCH=$(NEW_RESULT_BUILD)/5_2_$(6)_scratch.def \
	    $(call layout_stage,eco/new_result/route.tcl,$(NEW_RESULT_LOGS)/5_2_$(6).log) && \
	grep '^route ' $(NEW_RESULT_LOGS)/5_2_$(6).log && \
	{ grep -q '^route router_violations 0 on touched nets' $(NEW_RESULT_LOGS)/5_2_$(6).log || \
	    { echo "router violations in pass $(6), see $(NEW_RESULT_BUILD)/reports/5_2_route.drc.rpt"; exit 1; }; } && \
	python3 eco/new_result/splice.py --patched $(4) --scratch $(NEW_RESULT_BUILD)/5_2_$(6)_scratch.def --nets $(2) --output $(5)

$(NEW_RESULT_STAMPS)/route.md5: eco/new_result/route.tcl eco/new_result/splice.py flow/views.tcl flow/settings.tcl $(HOOKS) \
    $(NEW_RESULT_BUILD)/5_1_patch.odb $(NEW_RESULT_BUILD)/5_1_patch.def $(NEW_RESULT_PATCH)/touched.txt \
    $(NEW_RESULT_PATCH)/first.txt FORCE
	$(stamp)
$(NEW_RESULT_BUILD)/5_2_route.def: $(NEW_RESULT_STAMPS)/route.md5
	if [ -s $(NEW_RESULT_PATCH)/first.txt ]; then \
	    $(call route_pass,$(NEW_RESULT_BUILD)/5_1_patch.odb,$(NEW_RESULT_PATCH)/first.txt,$(NEW_RESULT_PATCH)/rest.txt,$(NEW_RESULT_BUILD)/5_1_patch.def,$(NEW_RESULT_BUILD)/5_2_first.def,first,CTS_NDR_0) && \
	    $(call route_pass,$(NEW_RESULT_BUILD)/5_2_first.def,$(NEW_RESULT_PATCH)/rest.txt,,$(NEW_RESULT_BUILD)/5_2_first.def,$@,rest,); \
	else \
	    $(call route_pass,$(NEW_RESULT_BUILD)/5_1_patch.odb,$(NEW_RESULT_PATCH)/touched.txt,,$(NEW_RESULT_BUILD)/5_1_patch.def,$@,rest,); \
	fi

# The database before fill, with its antenna check
$(NEW_RESULT_STAMPS)/load.md5: eco/new_result/load.tcl flow/views.tcl flow/settings.tcl $(NEW_RESULT_BUILD)/5_2_route.def FORCE
	$(stamp)
$(NEW_RESULT_BUILD)/5_3_eco.odb: $(NEW_RESULT_STAMPS)/load.md5
	$(NEW_RESULT_ENV) $(call layout_stage,eco/new_result/load.tcl,$(NEW_RESULT_LOGS)/5_3_load.log)
	@if [ -s $(NEW_RESULT_BUILD)/reports/5_3_eco.antenna.rpt ]; then \
	    echo "antenna violations, see $(NEW_RESULT_BUILD)/reports/5_3_eco.antenna.rpt"; rm -f $@; exit 1; fi

new-result-plan: $(NEW_RESULT_PATCH)/plan.txt
new-result-route: $(NEW_RESULT_BUILD)/5_3_eco.odb

# Release 1.2's final stage, GDS and views on the change
new-result-layout: $(NEW_RESULT_BUILD)/5_3_eco.odb
	$(NEW_RESULT_MAKE) gds views

# Any stage of the change's own make, e.g. make new-result-image
new-result-%: $(NEW_RESULT_BUILD)/5_3_eco.odb
	$(NEW_RESULT_MAKE) $*

# Sign-off's frozen table and change goals, from the patch
signoff/clpc_new_result.frozen.toml: eco/new_result/frozen.py $(NEW_RESULT_PATCH)/touched.txt
	python3 $< --nets $(NEW_RESULT_PATCH)/touched.txt --output $@
new-result-frozen: signoff/clpc_new_result.frozen.toml

.PHONY: new-result-plan new-result-route new-result-layout new-result-frozen

# Pictures with the used spares and the touched nets highlighted (runs/new-result*.png are copies)
$(NEW_RESULT_BUILD)/new_result.png $(NEW_RESULT_BUILD)/new_result_zoom.png &: eco/new_result/image.tcl \
    $(NEW_RESULT_BUILD)/6_final.def $(NEW_RESULT_PATCH)/spares.tsv $(NEW_RESULT_PATCH)/touched.txt
	$(NEW_RESULT_ENV) NEW_RESULT_SPARES=$(NEW_RESULT_PATCH)/spares.tsv NEW_RESULT_NETS=$(NEW_RESULT_PATCH)/touched.txt \
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash eco/new_result/image.tcl \
	    > $(NEW_RESULT_LOGS)/image.log 2>&1 || { tail $(NEW_RESULT_LOGS)/image.log; exit 1; }
	@grep '^used spares' $(NEW_RESULT_LOGS)/image.log
new-result-image: $(NEW_RESULT_BUILD)/new_result.png
.PHONY: new-result-image

# Worst setup at ss and hold at ff through each touched net, on the sign-off's parasitics
new-result-paths: $(NEW_RESULT_PATCH)/touched.txt
	@mkdir -p $(NEW_RESULT_CHECK_OUT)
	NEW_RESULT_NETS=$< CHECK_CORNER=ss CHECK_MODES=func CHECK_DEF=$(NEW_RESULT_BUILD)/6_final.def \
	    CHECK_SPEF=$(NEW_RESULT_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef CHECK_FIGURES=$(NEW_RESULT_CHECK_OUT)/paths_ss.txt \
	    $(call layout_check,eco/new_result/paths.tcl,$(NEW_RESULT_CHECK_OUT)/paths_ss.log)
	NEW_RESULT_NETS=$< CHECK_CORNER=ff CHECK_MODES=func CHECK_DEF=$(NEW_RESULT_BUILD)/6_final.def \
	    CHECK_SPEF=$(NEW_RESULT_SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef CHECK_FIGURES=$(NEW_RESULT_CHECK_OUT)/paths_ff.txt \
	    $(call layout_check,eco/new_result/paths.tcl,$(NEW_RESULT_CHECK_OUT)/paths_ff.log)
	@paste $(NEW_RESULT_CHECK_OUT)/paths_ss.txt $(NEW_RESULT_CHECK_OUT)/paths_ff.txt | cut -f1,2,6
.PHONY: new-result-paths

# Nets whose wiring differs between release 1.2's and release 1.3's final DEFs, against the
# touched nets; the metal fill counts apart
new-result-rerouted: $(NEW_RESULT_PATCH)/touched.txt
	python3 eco/new_result/rerouted.py --touched $< $(COMPACT_BUILD)/6_final.def $(NEW_RESULT_BUILD)/6_final.def

# Slew and load margins on the nets of the bit 8 read-back branch at ss, on the sign-off's layout
# and parasitics, which only OpenROAD's own database reader takes
NEW_RESULT_SLEW_NETS ?= net4194 _01309_
new-result-slew:
	@mkdir -p $(NEW_RESULT_CHECK_OUT)
	SLEW_ODB=$(NEW_RESULT_SIGNOFF_OUT)/layout/final.odb SLEW_SPEF=$(NEW_RESULT_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    SLEW_NETS="$(NEW_RESULT_SLEW_NETS)" CHECK_CORNER=ss timeout 1200 openroad -exit -no_splash -threads $(THREADS) \
	    eco/new_result/slew.tcl > $(NEW_RESULT_CHECK_OUT)/slew_ss.log 2>&1 || { tail -20 $(NEW_RESULT_CHECK_OUT)/slew_ss.log; exit 1; }
	@grep -i '^slew\|^net\|margin' $(NEW_RESULT_CHECK_OUT)/slew_ss.log | head -20

test-rerouted:
	python3 tests/rerouted_test.py $(NEW_RESULT_BUILD)/tests/rerouted
.PHONY: new-result-rerouted test-rerouted new-result-slew

# Our own checks of the change. The placement and the chains are release 1.2's, which the
# sign-off's frozen check holds them to, so the floorplan check and the crossing list read
# release 1.2's placed design and chain report. Timing checks read the sign-off's own
# parasitics, since the flow's extraction reads hold up to 0.057 ns better at ff. The reset
# check also watches the flag's flop.
NEW_RESULT_CHECK_OUT ?= build/checks/new_result
NEW_RESULT_SIGNOFF_OUT ?= build/signoff/new_result
NEW_RESULT_FLAG_FLOP = $(shell awk -F'\t' '$$6 == "new_result" { print $$1 }' $(NEW_RESULT_PATCH)/spares.tsv 2>/dev/null)
NEW_RESULT_CHECKS = PLACED_DEF=$(COMPACT_BUILD)/3_place.def SCAN_REPORT=$(COMPACT_BUILD)/reports/scan_chains.rpt \
    CHECK_CHAINS=$(COMPACT_BUILD)/reports/scan_chains.rpt CHECK_OUT=$(NEW_RESULT_CHECK_OUT) \
    VIEW_CHECK=$(NEW_RESULT_CHECK_OUT)/views SPARE_TARGET="make new-result-spares" \
    RESET_DEFINES=-DSTATE_FLOP=$(NEW_RESULT_FLAG_FLOP) WORST_SOURCE="the layout of release 1.3" \
    CHECK_SPEF_ss=$(NEW_RESULT_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
    CHECK_SPEF_tt=$(NEW_RESULT_SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
    CHECK_SPEF_ff=$(NEW_RESULT_SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef

new-result-checks: $(NEW_RESULT_PATCH)/spares.tsv
	@[ -n "$(NEW_RESULT_FLAG_FLOP)" ] || { echo "no flop for new_result in $(NEW_RESULT_PATCH)/spares.tsv"; exit 1; }
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do [ -s $(NEW_RESULT_SIGNOFF_OUT)/parasitics/$$corner.spef ] || \
	    { echo "no sign-off parasitics for $$corner in $(NEW_RESULT_SIGNOFF_OUT)"; exit 1; }; done
	$(NEW_RESULT_MAKE) -k check-floorplan scan-crossings-check final-chains spares layout-checks views-check worst-paths \
	    $(NEW_RESULT_CHECKS)

# The reset check must fail on the change with the flag flop holding its own output, so that
# no reset reaches it
new-result-test-reset: $(NEW_RESULT_PATCH)/spares.tsv $(NEW_RESULT_BUILD)/6_final.v
	@mkdir -p $(NEW_RESULT_CHECK_OUT)/tests
	python3 eco/new_result/unreset.py --netlist $(NEW_RESULT_BUILD)/6_final.v --spares $(NEW_RESULT_PATCH)/spares.tsv \
	    --function new_result --output $(NEW_RESULT_CHECK_OUT)/tests/unreset.v
	@if $(MAKE) -s reset-check CHECK_NETLIST=$(NEW_RESULT_CHECK_OUT)/tests/unreset.v CHECK_OUT=$(NEW_RESULT_CHECK_OUT)/tests \
	    RESET_DEFINES=-DSTATE_FLOP=$(NEW_RESULT_FLAG_FLOP) > $(NEW_RESULT_CHECK_OUT)/tests/reset.out 2>&1; then \
	    echo "FAIL: the reset check passed the flag without its reset"; exit 1; fi
	grep -m1 '$(NEW_RESULT_FLAG_FLOP) unknown' $(NEW_RESULT_CHECK_OUT)/tests/reset.log

# The change's sign-off, then our own checks, which go on after a miss
new-result-signoff: new-result-layout new-result-image $(SRAM_LEF) $(NEW_RESULT_SRC)/applied $(NEW_RESULT_BUILD)/1_synth.v
	signoff run signoff/clpc_new_result.toml -j $(THREADS) --out $(NEW_RESULT_SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	    status=$$?; $(MAKE) -k new-result-checks new-result-test-reset || status=1; exit $$status

.PHONY: new-result-checks new-result-test-reset new-result-signoff

new-result-clean:
	rm -rf $(NEW_RESULT_BUILD)
clean: new-result-clean
.PHONY: new-result-clean

include eco/new_result/bench.mk

endif
