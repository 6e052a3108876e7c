# Release 1.4, power recovery: a full layout of release 1.3's function with clock gates on the
# SRAMs and on three register banks, in release 1.2's outline. The patches of releases 1.1 and
# 1.3 and then this release's are applied to a copy under $(LOW_POWER_SRC).

LOW_POWER_BUILD ?= build/clpc_low_power
LOW_POWER_CHECK_OUT ?= build/checks/low_power
LOW_POWER_SIGNOFF_OUT ?= build/signoff/low_power
LOW_POWER_DESIGN := designs/clpc_low_power.json
LOW_POWER_MAKE = $(MAKE) LEVEL=clpc_low_power BUILD=$(LOW_POWER_BUILD) DESIGN_JSON=$(LOW_POWER_DESIGN) \
    CHECK_OUT=$(LOW_POWER_CHECK_OUT) VIEW_CHECK=$(LOW_POWER_CHECK_OUT)/views WORST_SOURCE="the layout of release 1.4"

# Only the top make has these rules: the level's own make would otherwise call itself.
ifeq ($(filter $(abspath $(BUILD)),$(abspath $(LOW_POWER_BUILD)) $(abspath $(COMPACT_BUILD)) $(abspath $(NEW_RESULT_BUILD))),)
LOW_POWER_SRC := build/low_power/src
LOW_POWER_PATCHES := $(wildcard eco/rf_hold/*.patch) $(wildcard eco/new_result/*.patch) low_power/rtl.patch low_power/host_hold.patch

# Patched sources
$(LOW_POWER_SRC)/applied: $(LOW_POWER_PATCHES) $(shell git ls-files rtl model tb tests/cases 2>/dev/null)
	rm -rf $(LOW_POWER_SRC)
	@mkdir -p $(LOW_POWER_SRC)/tests
	cp -r rtl model tb $(LOW_POWER_SRC)/
	cp -r tests/cases $(LOW_POWER_SRC)/tests/
	for patch in $(LOW_POWER_PATCHES); do patch -s -p1 -d $(LOW_POWER_SRC) < $$patch || exit 1; done
	touch $@

low-power-src: $(LOW_POWER_SRC)/applied

low-power-model: $(LOW_POWER_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(LOW_POWER_SRC)/model
.PHONY: low-power-src low-power-model

# Any stage of the level, e.g. make low-power-place or low-power-gds
low-power-%: $(LOW_POWER_SRC)/applied
	$(LOW_POWER_MAKE) $*

low-power-layout: $(LOW_POWER_SRC)/applied
	$(LOW_POWER_MAKE) report gds views image

# Our own checks of the level, all on the sign-off's parasitics: floorplan and utilization, the
# scan crossing list, chains with the spare flops, scan shift, four-state reset, clock trees,
# ADC paths, hold table in every mode, views read back, cells by cause, spare table and worst paths
low-power-checks:
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do [ -s $(LOW_POWER_SIGNOFF_OUT)/parasitics/$$corner.spef ] || \
	    { echo "no sign-off parasitics for $$corner in $(LOW_POWER_SIGNOFF_OUT)"; exit 1; }; done
	$(LOW_POWER_MAKE) -k check-floorplan scan-crossings-check final-chains spares layout-checks views-check cell-causes \
	    worst-paths SPARE_TARGET="make low-power-spares" $(call signoff_spefs,$(LOW_POWER_SIGNOFF_OUT))

# Power by the sign-off's figures, by class and by unit, against release 1.3's sign-off
LOW_POWER_BEFORE ?= $(NEW_RESULT_SIGNOFF_OUT)
low-power-power-table: scripts/power_table.py
	@mkdir -p $(LOW_POWER_CHECK_OUT)
	python3 $< --run "release 1.3=$(LOW_POWER_BEFORE)" --run "release 1.4=$(LOW_POWER_SIGNOFF_OUT)" \
	    --source "the sign-off runs in $(LOW_POWER_BEFORE) and $(LOW_POWER_SIGNOFF_OUT)" --table $(LOW_POWER_CHECK_OUT)/power_table.rst

# The level's sign-off, then our own checks, which go on after a miss
low-power-signoff: low-power-layout $(SRAM_LEF) $(LOW_POWER_SRC)/applied
	signoff run signoff/clpc_low_power.toml -j $(THREADS) --out $(LOW_POWER_SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	    status=$$?; $(MAKE) -k low-power-checks || status=1; exit $$status

low-power-clean:
	rm -rf $(LOW_POWER_BUILD) build/low_power
clean: low-power-clean

.PHONY: low-power-checks low-power-power-table low-power-signoff low-power-clean

# Hand-made faults, each in its own copy of the level's RTL. Every run of the sign-off's bench
# named before the colon on a fault's first line must end in BENCH FAIL, and the unchanged RTL
# must pass those runs. The kit's SRAM model prints every access, and those lines are dropped.
LOW_POWER_FAULT_OUT := build/low_power/faults
LOW_POWER_FAULTS := $(wildcard low_power/faults/*.patch)
LOW_POWER_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOW_POWER_DESIGN) 2>/dev/null)
LOW_POWER_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(LOW_POWER_DESIGN) 2>/dev/null)
LOW_POWER_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(LOW_POWER_DESIGN) 2>/dev/null)

$(LOW_POWER_FAULT_OUT)/unchanged.rpt: $(LOW_POWER_FAULTS) $(LOW_POWER_SRC)/applied FORCE
	@rm -rf $(LOW_POWER_FAULT_OUT)/unchanged $@
	@mkdir -p $(LOW_POWER_FAULT_OUT)/unchanged
	@dir=$(LOW_POWER_FAULT_OUT)/unchanged; \
	    runs=$$(for fault in $(LOW_POWER_FAULTS); do head -n 1 $$fault | cut -d: -f1 | tr ',' ' '; echo; done | tr ' ' '\n' | sort -u); \
	    failed=; \
	    for run in $$runs; do \
	        $(call bench_sim,clpc_tb,$$dir/$$run.log,$(CELL_MODELS) $(LOW_POWER_RTL) $(LOW_POWER_BENCH),+test=$$run +period_ns=$(LOW_POWER_PERIOD)); \
	        status=$$?; sed -i '/ Writing \| Reading /d' $$dir/$$run.log; \
	        if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$dir/$$run.log || ! grep -q '^BENCH PASS' $$dir/$$run.log; then \
	            failed="$$failed $$run"; fi; \
	    done; \
	    if [ -z "$$runs" ]; then echo "unchanged RTL of release 1.4: FAILS, no runs named" > $@; \
	    elif [ -n "$$failed" ]; then echo "unchanged RTL of release 1.4: FAILS in:$$failed, see $$dir" > $@; \
	    else echo "unchanged RTL of release 1.4: passes" $$runs > $@; fi

$(LOW_POWER_FAULT_OUT)/%.rpt: low_power/faults/%.patch $(LOW_POWER_SRC)/applied FORCE
	@rm -rf $(LOW_POWER_FAULT_OUT)/$* $@
	@mkdir -p $(LOW_POWER_FAULT_OUT)/$*
	@cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_FAULT_OUT)/$*/
	@dir=$(LOW_POWER_FAULT_OUT)/$*; \
	    if ! patch -s -p1 -d $$dir < $<; then echo "$*: NOT caught, the fault does not apply" > $@; exit 0; fi; \
	    runs=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); \
	    [ -n "$$runs" ] || { echo "$*: NOT caught, no runs named" > $@; exit 0; }; \
	    passed=; \
	    for run in $$runs; do \
	        $(call bench_sim,clpc_tb,$$dir/$$run.log,$(CELL_MODELS) $(subst $(LOW_POWER_SRC)/,$$dir/,$(LOW_POWER_RTL)) \
	            $(LOW_POWER_BENCH),+test=$$run +period_ns=$(LOW_POWER_PERIOD)); \
	        sed -i '/ Writing \| Reading /d' $$dir/$$run.log; \
	        grep -q '^BENCH FAIL' $$dir/$$run.log || passed="$$passed $$run"; \
	    done; \
	    if [ -z "$$passed" ]; then echo "$*: caught in" $$runs > $@; \
	    else echo "$*: NOT caught, no BENCH FAIL in:$$passed" > $@; fi; \
	    for run in $$runs; do grep -m 1 '^BENCH FAIL' $$dir/$$run.log | cut -c1-140 | sed "s/^/    $$run: /" >> $@; done; true

low-power-faults: $(LOW_POWER_FAULT_OUT)/unchanged.rpt $(patsubst low_power/faults/%.patch,$(LOW_POWER_FAULT_OUT)/%.rpt,$(LOW_POWER_FAULTS))
	@[ -n "$(LOW_POWER_FAULTS)" ] || { echo "no faults in low_power/faults"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught\|FAILS' $^ > /dev/null || { echo "low-power-faults: FAIL"; exit 1; }

.PHONY: low-power-faults

# The two forms of the SRAM gates for the mutant check: csb0 held low with the gate as the
# only select (the sources above), or csb0 kept as the select (low_power/select_kept.patch on
# top). Each form gets its sources, its design file and a configuration of the sign-off with
# the level's limits, under build/low_power/forms.
LOW_POWER_FORMS := select_kept select_low
LOW_POWER_FORM_DIR := build/low_power/forms
LOW_POWER_SEEDS ?= 1 2
LOW_POWER_MUTANT_THREADS ?= 6

$(LOW_POWER_FORM_DIR)/%/applied: $(LOW_POWER_SRC)/applied low_power/select_kept.patch
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb $(LOW_POWER_SRC)/model $(@D)/
	if [ $* = select_kept ]; then patch -s -p1 -d $(@D) < low_power/select_kept.patch; fi
	sed 's#$(LOW_POWER_SRC)/#$(@D)/#g' $(LOW_POWER_DESIGN) > $(@D)/design.json
	printf '%s\n' 'include = ["signoff/clpc_low_power.limits.toml", "signoff/clpc.common.toml"]' \
	    'design = "$(@D)/design.json"' > $(@D)/function.toml
	touch $@

# One mutant run of the sign-off for each form and draw; the runs go side by side under make -j.
LOW_POWER_FORM_RUNS := $(foreach form,$(LOW_POWER_FORMS),$(foreach seed,default $(LOW_POWER_SEEDS),\
    $(LOW_POWER_FORM_DIR)/$(form)/mutants_$(seed).verdict))

$(LOW_POWER_FORM_DIR)/%.verdict: $(foreach form,$(LOW_POWER_FORMS),$(LOW_POWER_FORM_DIR)/$(form)/applied)
	@seed=$(subst mutants_,,$(notdir $*)); form=$(patsubst %/,%,$(dir $*)); \
	    flags=$$([ $$seed = default ] || echo "--seed $$seed"); \
	    signoff run $(LOW_POWER_FORM_DIR)/$$form/function.toml --only mutants -j $(LOW_POWER_MUTANT_THREADS) $$flags \
	        --out $(LOW_POWER_FORM_DIR)/$* > $(LOW_POWER_FORM_DIR)/$*.log 2>&1; \
	    tail -n 1 $(LOW_POWER_FORM_DIR)/$*.log | sed "s#^#$$form $$seed: #" > $@

low-power-form-mutants: $(LOW_POWER_FORM_RUNS) scripts/mutant_forms.py
	@cat $(LOW_POWER_FORM_RUNS)
	@mkdir -p $(LOW_POWER_CHECK_OUT)
	python3 scripts/mutant_forms.py --table $(LOW_POWER_CHECK_OUT)/mutant_forms.rst \
	    $(foreach form,$(LOW_POWER_FORMS),$(foreach seed,default $(LOW_POWER_SEEDS),\
	    --run $(form):$(seed)=$(LOW_POWER_FORM_DIR)/$(form)/mutants_$(seed)/mutants/mutants.csv))

.PHONY: low-power-form-mutants low-power-layout

# Release 1.4's netlist against release 1.3's RTL, with the SRAM clock pins left out. The
# register port mend is applied to release 1.3's copy too, since it is the one change of
# function between the two.
LOW_POWER_EQUIV_OUT ?= build/low_power/equiv_release
LOW_POWER_EQUIV_REF := build/low_power/equiv_ref

$(LOW_POWER_EQUIV_REF)/applied: $(NEW_RESULT_SRC)/applied low_power/host_hold.patch
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r $(NEW_RESULT_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < low_power/host_hold.patch
	touch $@

low-power-equiv-release: $(LOW_POWER_SRC)/applied $(LOW_POWER_EQUIV_REF)/applied $(SRAM_LIB)
	$(LOW_POWER_MAKE) synth
	$(call prove_release_equal,$(LOW_POWER_BUILD)/1_synth.v,$(SRAM_LIB),$(subst $(NEW_RESULT_SRC)/rtl/,$(LOW_POWER_EQUIV_REF)/rtl/,$(NEW_RESULT_RTL)),$(LOW_POWER_BUILD)/stages,$(LOW_POWER_EQUIV_OUT))

.PHONY: low-power-equiv-release

endif

# The new-result flag's edge cases on release 1.4's RTL (tests/new_result_edges_tb.sv)
ifeq ($(filter $(abspath $(BUILD)),$(abspath $(LOW_POWER_BUILD)) $(abspath $(COMPACT_BUILD)) $(abspath $(NEW_RESULT_BUILD))),)
low-power-edges: $(LOW_POWER_SRC)/applied low_power/edge_misses.txt
	@$(call edges_check,low-power-edges,$(LOW_POWER_RTL),$(LOW_POWER_SRC)/tb/clpc_arith.sv,build/low_power/edges,low_power/edge_misses.txt,)
.PHONY: low-power-edges
endif
