# Release 1.1: the RF step dwell, as a functional ECO on the routed database of release 1.0.
# The frozen sources stay as they are; the patches are applied to a copy under $(ECO_BUILD).

ECO_BUILD ?= build/rf_hold

# The ECO's own rules; the make that runs release 1.0's later stages in $(ECO_BUILD) leaves them out
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rf_hold/*.patch)
ECO_DESIGN := designs/clpc_rf_hold.json

# Patched sources
# The model's tests read the case files beside it, so those are copied too.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell git ls-files rtl model tb tests/cases 2>/dev/null)
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/applied

eco-model: $(ECO_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model
.PHONY: eco-src eco-model

ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)
ECO_LOGS := $(ECO_BUILD)/logs

# Synthesis of the patched RTL with release 1.0's script: the ECO level's netlist
$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/applied $(ECO_DESIGN) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIB)
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_BUILD)/stages
	$(call synthesize,$@,$(ECO_BUILD)/stages,$(FUNC_SDC),$(SRAM_LIB),$(ECO_RTL),$(ECO_LOGS)/1_synth.log)

eco-synth: $(ECO_BUILD)/1_synth.v
.PHONY: eco-synth

# Layout ECO on release 1.0's routed database, $(ECO_START), from the main build
ECO_START ?= $(BUILD)/5_3_eco.odb
ECO_START_CHAINS ?= $(BUILD)/reports/scan_chains.rpt
ECO_START_SUMMARY ?= $(BUILD)/reports/5_2_route.summary.rpt
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LIBERTY := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
ECO_ENV = ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START)

# Reports of release 1.0 that come with its stitching and detailed route stages
$(ECO_START_CHAINS): $(BUILD)/3_scan_chains.odb ;
$(ECO_START_SUMMARY): $(BUILD)/5_2_route.odb ;

# Start of the ECO as DEF and netlist; the DEF is also the start of sign-off's frozen check
$(ECO_STAMPS)/start.md5: eco/rf_hold/start.tcl $(ECO_START) FORCE
	$(stamp)
$(ECO_BUILD)/start.def $(ECO_BUILD)/start.v &: $(ECO_STAMPS)/start.md5
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) $(call layout_stage,eco/rf_hold/start.tcl,$(ECO_LOGS)/start.log)

# Endpoints of the start against the patched netlist, and the cells that the change needs
$(ECO_STAMPS)/compare.md5: eco/rf_hold/compare_netlists.py $(ECO_BUILD)/start.v $(ECO_BUILD)/1_synth.v $(ECO_LIBERTY) FORCE
	$(stamp)
$(ECO_BUILD)/patch/patch.txt $(ECO_BUILD)/patch/compare.rpt &: $(ECO_STAMPS)/compare.md5
	@mkdir -p $(@D)
	python3 eco/rf_hold/compare_netlists.py --old $(ECO_BUILD)/start.v --new $(ECO_BUILD)/1_synth.v \
	    --liberty $(ECO_LIBERTY) --layout-only 'scan_lockup_*' --inserted-ports 'scan_out*' \
	    --workdir $(ECO_BUILD)/patch --patch $(ECO_BUILD)/patch/patch.txt --report $(ECO_BUILD)/patch/compare.rpt

# Patch: new cells placed, dead cells removed, new flops on their trees and chains
$(ECO_STAMPS)/patch.md5: eco/rf_hold/patch.tcl flow/settings.tcl flow/netlist.tcl $(ECO_START) $(ECO_START_CHAINS) \
    $(ECO_BUILD)/patch/patch.txt FORCE
	$(stamp)
$(ECO_BUILD)/5_1_patch.odb $(ECO_BUILD)/5_1_patch.nets $(ECO_BUILD)/5_1_patch.cells $(ECO_BUILD)/reports/5_1_patch.rpt \
    $(ECO_BUILD)/reports/scan_chains.rpt &: $(ECO_STAMPS)/patch.md5
	$(ECO_ENV) ECO_PATCH=$(ECO_BUILD)/patch/patch.txt ECO_START_CHAINS=$(ECO_START_CHAINS) \
	    $(call layout_stage,eco/rf_hold/patch.tcl,$(ECO_LOGS)/5_1_patch.log)

# Route of the touched nets
$(ECO_STAMPS)/route.md5: eco/rf_hold/route.tcl $(FLOW_COMMON) $(HOOKS) $(FUNC_SDC) $(ECO_START_SUMMARY) \
    $(ECO_BUILD)/5_1_patch.odb $(ECO_BUILD)/5_1_patch.nets $(ECO_BUILD)/5_1_patch.cells FORCE
	$(stamp)
$(ECO_BUILD)/5_2_route.odb $(ECO_BUILD)/reports/5_2_route.summary.rpt &: $(ECO_STAMPS)/route.md5
	$(ECO_ENV) ECO_START_SUMMARY=$(ECO_START_SUMMARY) $(call layout_stage,eco/rf_hold/route.tcl,$(ECO_LOGS)/5_2_route.log)

# The comparison must fail on a netlist with a register left out and find a changed gate
eco-compare-test: $(ECO_BUILD)/1_synth.v
	python3 eco/rf_hold/compare_netlists_test.py --netlist $(ECO_BUILD)/1_synth.v --liberty $(ECO_LIBERTY) \
	    --out $(ECO_BUILD)/tests

eco-start: $(ECO_BUILD)/start.def
eco-compare: $(ECO_BUILD)/patch/patch.txt
eco-patch: $(ECO_BUILD)/5_1_patch.odb
eco-route: $(ECO_BUILD)/5_2_route.odb

# Release 1.0's own ECO stage, fill, GDS and views on the ECO's route, in a make of its own.
# Its 5_2_route.odb is taken as it is, so nothing before flow/eco.tcl runs there.
eco-layout: $(ECO_BUILD)/5_2_route.odb $(ECO_BUILD)/start.def
	$(MAKE) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) -o $(ECO_BUILD)/5_2_route.odb gds views

# Sign-off's frozen table, with the cells that the patch removed and the flops that it added
signoff/clpc_rf_hold.frozen.toml: eco/rf_hold/frozen_except.py $(ECO_BUILD)/reports/5_1_patch.rpt
	python3 $< --patch-report $(ECO_BUILD)/reports/5_1_patch.rpt --start $(ECO_BUILD)/start.def --output $@
eco-frozen: signoff/clpc_rf_hold.frozen.toml

# Start cells in the final layout: none moved, none removed but by the patch
eco-check-placement: $(ECO_BUILD)/start.def $(ECO_BUILD)/reports/5_1_patch.rpt
	python3 eco/rf_hold/compare_placement.py --start $(ECO_BUILD)/start.def --final $(ECO_BUILD)/6_final.def \
	    --removed $(ECO_BUILD)/reports/5_1_patch.rpt

# The patch stage must stop on a net that the layout lacks, and the placement check on a moved
# or unlisted removed start cell
ECO_TESTS := $(ECO_BUILD)/tests
eco-stage-test: $(ECO_BUILD)/patch/patch.txt $(ECO_BUILD)/start.def $(ECO_BUILD)/reports/5_1_patch.rpt
	@mkdir -p $(ECO_TESTS)
	sed '0,/ net {[^}]*}$$/s// net {no_such_net}/' $(ECO_BUILD)/patch/patch.txt > $(ECO_TESTS)/bad_patch.txt
	@if ($(ECO_ENV) ECO_BUILD=$(ECO_TESTS) ECO_PATCH=$(ECO_TESTS)/bad_patch.txt ECO_START_CHAINS=$(ECO_START_CHAINS) \
	    $(call layout_stage,eco/rf_hold/patch.tcl,$(ECO_TESTS)/bad_patch.log)) > /dev/null; then \
	    echo "FAIL: the patch stage passed a patch with a net that the layout lacks"; exit 1; fi
	grep -m1 'layout net no_such_net not found' $(ECO_TESTS)/bad_patch.log
	python3 eco/rf_hold/compare_placement_test.py --start $(ECO_BUILD)/start.def --final $(ECO_BUILD)/6_final.def \
	    --removed $(ECO_BUILD)/reports/5_1_patch.rpt --out $(ECO_TESTS)

.PHONY: eco-start eco-compare eco-compare-test eco-stage-test eco-patch eco-route eco-layout eco-frozen eco-check-placement

# Our own checks of the ECO layout: chains and their crossing list, scan shift, four-state
# reset, clock trees, ADC paths, hold table in every mode, the start cells' places, and the
# views read back
ECO_CHECK_OUT ?= build/checks/rf_hold
ECO_VIEWS := $(ECO_BUILD)/views
eco-checks:
	python3 scripts/check_chains.py --def $(ECO_BUILD)/6_final.def
	$(MAKE) scan-crossings-check SCAN_REPORT=$(ECO_BUILD)/reports/scan_chains.rpt
	$(MAKE) eco-check-placement
	$(MAKE) -k layout-checks CHECK_NETLIST=$(ECO_BUILD)/6_final.v CHECK_DEF=$(ECO_BUILD)/6_final.def \
	    CHECK_CHAINS=$(ECO_BUILD)/reports/scan_chains.rpt CHECK_OUT=$(ECO_CHECK_OUT) \
	    $(call signoff_spefs,build/signoff/rf_hold)
	$(MAKE) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) -o $(ECO_BUILD)/5_2_route.odb views-check \
	    VIEW_CHECK=$(ECO_CHECK_OUT)/views

# Pictures with the patch's and the repair's cells marked (runs/eco-rf-hold*.png are copies)
$(ECO_BUILD)/eco.png $(ECO_BUILD)/eco_zoom.png &: eco/rf_hold/image.tcl $(ECO_BUILD)/6_final.def $(ECO_BUILD)/reports/5_3_eco.rpt
	BUILD_DIR=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash eco/rf_hold/image.tcl \
	    > $(ECO_LOGS)/image.log 2>&1 || { tail $(ECO_LOGS)/image.log; exit 1; }
	@grep -q '^patch cells' $(ECO_LOGS)/image.log || { tail $(ECO_LOGS)/image.log; exit 1; }
eco-image: $(ECO_BUILD)/eco.png $(ECO_BUILD)/eco_zoom.png
.PHONY: eco-image

# The ECO level's sign-off, then our own checks, which go on after a miss
eco-signoff: eco-layout
	signoff run signoff/clpc_rf_hold.toml -j $(THREADS) --out build/signoff/rf_hold $(SIGNOFF_FLAGS); \
	    status=$$?; $(MAKE) -k eco-checks || status=1; exit $$status

eco-clean:
	rm -rf $(ECO_BUILD)
clean: eco-clean

.PHONY: eco-checks eco-signoff eco-clean

# Edge cases of the RF step hold: counts of 1 and 15, and holds at RF steps 0 and 63. The bench
# runs beside the sign-off's, which stays as it is within its time budget, and passes only on
# its EDGES PASS line. The kit's SRAM model prints every access, and those lines are dropped.
EDGES_OUT := $(ECO_BUILD)/edges
EDGES_SOURCES := $(ECO_SRC)/tb/clpc_arith.sv tests/rf_hold_edges_tb.sv
EDGES_FAULTS := $(wildcard eco/rf_hold/faults/*.patch)

eco-edges: $(ECO_SRC)/applied
	@mkdir -p $(EDGES_OUT)
	@$(call bench_sim,rf_hold_edges_tb,$(EDGES_OUT)/edges.log,$(CELL_MODELS) $(ECO_RTL) $(EDGES_SOURCES)); \
	    status=$$?; sed -i '/ Writing \| Reading /d' $(EDGES_OUT)/edges.log; \
	    grep '^CASE \|^EDGES ' $(EDGES_OUT)/edges.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^EDGES PASS' $(EDGES_OUT)/edges.log || grep -q '^EDGES FAIL' $(EDGES_OUT)/edges.log; then \
	        echo "eco-edges: FAIL, simulator exit $$status, see $(EDGES_OUT)/edges.log"; \
	        grep -m 5 '^  FAIL' $(EDGES_OUT)/edges.log; tail -n 3 $(EDGES_OUT)/edges.log; exit 1; \
	    fi

# Each fault goes into its own copy of the patched RTL. The bench must end in EDGES FAIL, with
# every case named before the colon on the fault's first line among those that failed. The
# cases are named in the bench's order, and the run stops after the last of them. Each fault
# writes its line to a report, and the faults can run side by side (make -j).
EDGES_FAULT_OUT := $(EDGES_OUT)/faults
EDGES_REPORTS := $(patsubst eco/rf_hold/faults/%.patch,$(EDGES_FAULT_OUT)/%.rpt,$(EDGES_FAULTS))

$(EDGES_FAULT_OUT)/%.rpt: eco/rf_hold/faults/%.patch $(ECO_SRC)/applied FORCE
	@rm -rf $(EDGES_FAULT_OUT)/$* $@
	@mkdir -p $(EDGES_FAULT_OUT)/$*
	@cp -r $(ECO_SRC)/rtl $(EDGES_FAULT_OUT)/$*/
	@dir=$(EDGES_FAULT_OUT)/$*; \
	    if ! patch -s -p1 -d $$dir < $<; then echo "$*: NOT caught, the fault does not apply" > $@; exit 0; fi; \
	    cases=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); caught=yes; \
	    $(call bench_sim,rf_hold_edges_tb,$$dir/edges.log,$(CELL_MODELS) $(subst $(ECO_SRC)/,$$dir/,$(ECO_RTL)) \
	        $(EDGES_SOURCES),+until=$${cases##* }); \
	    sed -i '/ Writing \| Reading /d' $$dir/edges.log; \
	    grep -q '^EDGES FAIL' $$dir/edges.log || caught=no; \
	    for case in $$cases; do grep -q "^CASE $$case: FAIL" $$dir/edges.log || caught=no; done; \
	    verdict=$$(grep -m 1 '^EDGES ' $$dir/edges.log || echo 'no verdict'); \
	    if [ $$caught = yes ]; then echo "$*: caught, $$verdict" > $@; \
	    else echo "$*: NOT caught, expected to fail in: $$cases, $$verdict" > $@; fi; \
	    grep -m 1 '^  FAIL' $$dir/edges.log >> $@ || true

eco-edges-test: $(EDGES_REPORTS)
	@[ -n "$(EDGES_REPORTS)" ] || { echo "no faults in eco/rf_hold/faults"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught' $^ || { echo "faults not caught"; exit 1; }

.PHONY: eco-edges eco-edges-test

# The sign-off's mutant survivors, applied by hand to the patched RTL: each patch's copy must
# fail make rules in every run named before the colon on its first line, and the unchanged
# patched RTL must pass it. Each survivor writes its line to a report.
SURVIVOR_OUT := $(ECO_BUILD)/survivors
SURVIVOR_PATCHES := $(wildcard eco/rf_hold/survivors/*.patch)
SURVIVOR_REPORTS := $(patsubst eco/rf_hold/survivors/%.patch,$(SURVIVOR_OUT)/%.rpt,$(SURVIVOR_PATCHES))

$(SURVIVOR_OUT)/unchanged.rpt: $(ECO_SRC)/applied FORCE
	@mkdir -p $(SURVIVOR_OUT); rm -f $@
	@if $(MAKE) -s rules DESIGN_JSON=$(ECO_DESIGN) RULES_OUT=$(SURVIVOR_OUT)/unchanged > $(SURVIVOR_OUT)/unchanged.log 2>&1; \
	    then echo "unchanged patched RTL: passes make rules" > $@; \
	    else echo "unchanged patched RTL: FAILS make rules, see $(SURVIVOR_OUT)/unchanged.log" > $@; fi

$(SURVIVOR_OUT)/%.rpt: eco/rf_hold/survivors/%.patch $(ECO_SRC)/applied FORCE
	@rm -rf $(SURVIVOR_OUT)/$* $@
	@mkdir -p $(SURVIVOR_OUT)/$*
	@cp -r $(ECO_SRC)/rtl $(SURVIVOR_OUT)/$*/
	@dir=$(SURVIVOR_OUT)/$*; \
	    if ! patch -s -p1 -d $$dir < $<; then echo "$*: NOT caught, the patch does not apply" > $@; exit 0; fi; \
	    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.replace(sys.argv[2], sys.argv[3]) for f in d["files"]]; json.dump(d, open(sys.argv[4], "w"), indent=1)' \
	        $(ECO_DESIGN) $(ECO_SRC)/rtl $$dir/rtl $$dir/design.json; \
	    runs=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); \
	    if $(MAKE) -s rules DESIGN_JSON=$$dir/design.json RULES_OUT=$$dir/rules > $$dir/rules.log 2>&1; then \
	        echo "$*: NOT caught, make rules passes" > $@; exit 0; fi; \
	    failed=$$(grep -m 1 '^rules failed in:' $$dir/rules.log || echo 'no verdict'); caught=yes; \
	    for run in $$runs; do echo " $${failed#*:} " | grep -q " $$run " || caught=no; done; \
	    if [ $$caught = yes ]; then echo "$*: caught, $$failed" > $@; \
	    else echo "$*: NOT caught in every run of: $$runs, $$failed" > $@; fi; \
	    grep -m 1 '^BENCH FAIL' $$dir/rules.log | cut -c1-160 >> $@ || true

eco-survivors: $(SURVIVOR_OUT)/unchanged.rpt $(SURVIVOR_REPORTS)
	@[ -n "$(SURVIVOR_REPORTS)" ] || { echo "no patches in eco/rf_hold/survivors"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught\|FAILS' $^ || { echo "eco-survivors: FAIL"; exit 1; }

.PHONY: eco-survivors

endif
