# Release 1.5, faster speed grade: a full layout of release 1.4's function at clk_core 8.138 ns,
# with pipeline stages in the arithmetic units, in release 1.2's outline. The patches of
# releases 1.1, 1.3 and 1.4 and then this release's are applied to a copy under $(FAST_SRC).

FAST_BUILD ?= build/clpc_fast
FAST_CHECK_OUT ?= build/checks/fast
FAST_SIGNOFF_OUT ?= build/signoff/fast
FAST_DESIGN := designs/clpc_fast.json
FAST_SDCS := fast/constraints/func.sdc fast/constraints/shift.sdc fast/constraints/capture.sdc
# Synthesis keeps this share of the period free for the scan flops' setup and the repair of
# placement, which its estimate leaves out (run record "Faster speed grade").
FAST_SYNTH_MARGIN ?= 0.12
FAST_MAKE = $(MAKE) LEVEL=clpc_fast BUILD=$(FAST_BUILD) DESIGN_JSON=$(FAST_DESIGN) SYNTH_PERIOD_MARGIN=$(FAST_SYNTH_MARGIN) \
    FUNC_SDC=fast/constraints/func.sdc MODE_SDCS="$(FAST_SDCS)" VIEW_SDC_SOURCES=fast/constraints \
    CHECK_OUT=$(FAST_CHECK_OUT) VIEW_CHECK=$(FAST_CHECK_OUT)/views WORST_SOURCE="the layout of release 1.5"

# Only the top make has these rules: the level's own make would otherwise call itself.
ifneq ($(abspath $(BUILD)),$(abspath $(FAST_BUILD)))
FAST_SRC := build/fast/src
FAST_PATCHES := $(wildcard eco/rf_hold/*.patch) $(wildcard eco/new_result/*.patch) low_power/rtl.patch low_power/host_hold.patch \
    $(wildcard fast/rtl.patch fast/model.patch fast/bench.patch)

# Patched sources
$(FAST_SRC)/applied: $(FAST_PATCHES) $(shell git ls-files rtl model tb tests/cases 2>/dev/null)
	rm -rf $(FAST_SRC)
	@mkdir -p $(FAST_SRC)/tests
	cp -r rtl model tb $(FAST_SRC)/
	cp -r tests/cases $(FAST_SRC)/tests/
	for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; done
	touch $@

fast-src: $(FAST_SRC)/applied

fast-model: $(FAST_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(FAST_SRC)/model
.PHONY: fast-src fast-model

# Any stage of the level, e.g. make fast-place or fast-gds
fast-%: $(FAST_SRC)/applied
	$(FAST_MAKE) $*

fast-layout: $(FAST_SRC)/applied
	$(FAST_MAKE) report gds views image

# Our own checks of the level, all on the sign-off's parasitics: floorplan and utilization, the
# scan crossing list, chains with the spare flops, scan shift, four-state reset, clock trees,
# ADC paths, hold table in every mode, views read back, cells by cause, spare table and worst paths
fast-checks:
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do [ -s $(FAST_SIGNOFF_OUT)/parasitics/$$corner.spef ] || \
	    { echo "no sign-off parasitics for $$corner in $(FAST_SIGNOFF_OUT)"; exit 1; }; done
	$(FAST_MAKE) -k check-floorplan scan-crossings-check final-chains spares layout-checks views-check cell-causes \
	    worst-paths SPARE_TARGET="make fast-spares" $(call signoff_spefs,$(FAST_SIGNOFF_OUT))

# Power by the sign-off's figures, by class and by unit, against release 1.4's sign-off
FAST_BEFORE ?= $(LOW_POWER_SIGNOFF_OUT)
fast-power-table: scripts/power_table.py
	@mkdir -p $(FAST_CHECK_OUT)
	python3 $< --run "release 1.4=$(FAST_BEFORE)" --run "release 1.5=$(FAST_SIGNOFF_OUT)" \
	    --source "the sign-off runs in $(FAST_BEFORE) and $(FAST_SIGNOFF_OUT)" --table $(FAST_CHECK_OUT)/power_table.rst

# The level's sign-off, then our own checks, which go on after a miss
fast-signoff: fast-layout $(SRAM_LEF) $(FAST_SRC)/applied
	signoff run signoff/clpc_fast.toml -j $(THREADS) --out $(FAST_SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	    status=$$?; $(MAKE) -k fast-checks || status=1; exit $$status

# Hand-made faults, each in its own copy of the level's RTL. Every run of the sign-off's bench
# named before the colon on a fault's first line must end in BENCH FAIL, and the unchanged RTL
# must pass those runs. The kit's SRAM model prints every access, and those lines are dropped.
FAST_FAULT_OUT := build/fast/faults
FAST_FAULTS := $(wildcard fast/faults/*.patch)
FAST_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FAST_DESIGN) 2>/dev/null)
FAST_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(FAST_DESIGN) 2>/dev/null)
FAST_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(FAST_DESIGN) 2>/dev/null)

$(FAST_FAULT_OUT)/unchanged.rpt: $(FAST_FAULTS) $(FAST_SRC)/applied FORCE
	@rm -rf $(FAST_FAULT_OUT)/unchanged $@
	@mkdir -p $(FAST_FAULT_OUT)/unchanged
	@dir=$(FAST_FAULT_OUT)/unchanged; \
	    runs=$$(for fault in $(FAST_FAULTS); do head -n 1 $$fault | cut -d: -f1 | tr ',' ' '; echo; done | tr ' ' '\n' | sort -u); \
	    failed=; \
	    for run in $$runs; do \
	        $(call bench_sim,clpc_tb,$$dir/$$run.log,$(CELL_MODELS) $(FAST_RTL) $(FAST_BENCH),+test=$$run +period_ns=$(FAST_PERIOD)); \
	        status=$$?; sed -i '/ Writing \| Reading /d' $$dir/$$run.log; \
	        if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$dir/$$run.log || ! grep -q '^BENCH PASS' $$dir/$$run.log; then \
	            failed="$$failed $$run"; fi; \
	    done; \
	    if [ -z "$$runs" ]; then echo "unchanged RTL of release 1.5: FAILS, no runs named" > $@; \
	    elif [ -n "$$failed" ]; then echo "unchanged RTL of release 1.5: FAILS in:$$failed, see $$dir" > $@; \
	    else echo "unchanged RTL of release 1.5: passes" $$runs > $@; fi

$(FAST_FAULT_OUT)/%.rpt: fast/faults/%.patch $(FAST_SRC)/applied FORCE
	@rm -rf $(FAST_FAULT_OUT)/$* $@
	@mkdir -p $(FAST_FAULT_OUT)/$*
	@cp -r $(FAST_SRC)/rtl $(FAST_FAULT_OUT)/$*/
	@dir=$(FAST_FAULT_OUT)/$*; \
	    if ! patch -s -p1 -d $$dir < $<; then echo "$*: NOT caught, the fault does not apply" > $@; exit 0; fi; \
	    runs=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); \
	    [ -n "$$runs" ] || { echo "$*: NOT caught, no runs named" > $@; exit 0; }; \
	    passed=; \
	    for run in $$runs; do \
	        $(call bench_sim,clpc_tb,$$dir/$$run.log,$(CELL_MODELS) $(subst $(FAST_SRC)/,$$dir/,$(FAST_RTL)) \
	            $(FAST_BENCH),+test=$$run +period_ns=$(FAST_PERIOD)); \
	        sed -i '/ Writing \| Reading /d' $$dir/$$run.log; \
	        grep -q '^BENCH FAIL' $$dir/$$run.log || passed="$$passed $$run"; \
	    done; \
	    if [ -z "$$passed" ]; then echo "$*: caught in" $$runs > $@; \
	    else echo "$*: NOT caught, no BENCH FAIL in:$$passed" > $@; fi; \
	    for run in $$runs; do grep -m 1 '^BENCH FAIL' $$dir/$$run.log | cut -c1-140 | sed "s/^/    $$run: /" >> $@; done; true

fast-faults: $(FAST_FAULT_OUT)/unchanged.rpt $(patsubst fast/faults/%.patch,$(FAST_FAULT_OUT)/%.rpt,$(FAST_FAULTS))
	@[ -n "$(FAST_FAULTS)" ] || { echo "no faults in low_power/faults"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught\|FAILS' $^ > /dev/null || { echo "fast-faults: FAIL"; exit 1; }

.PHONY: fast-faults

# The grade's own bench (tests/speed_grade_tb.sv): back-to-back measurements, abandons, a reset
# of each domain while an access or a step is inside the new registers, a capture with gaps at
# OFFSET_MAX, and the clamps. Every run must pass on the grade's RTL.
SPEED_GRADE_OUT := build/fast/speed_grade
SPEED_GRADE_RUNS := back_to_back abandon resets offset_max_gaps clamp neighbours
SPEED_GRADE_SOURCES := $(FAST_SRC)/tb/clpc_arith.sv tests/speed_grade_tb.sv
SPEED_GRADE_FAULTS := $(wildcard fast/bench_faults/*.patch)

# $(call speed_grade_run,rtl folder,log folder,run)
speed_grade_run = $(call bench_sim,speed_grade_tb,$(2)/$(3).log,$(CELL_MODELS) \
    $(subst $(FAST_SRC)/rtl/,$(1)/,$(FAST_RTL)) $(SPEED_GRADE_SOURCES),+test=$(3)); \
    sed -i '/ Writing \| Reading /d' $(2)/$(3).log

speed-grade-bench: $(FAST_SRC)/applied
	@mkdir -p $(SPEED_GRADE_OUT)
	@failed=; for run in $(SPEED_GRADE_RUNS); do \
	    $(call speed_grade_run,$(FAST_SRC)/rtl,$(SPEED_GRADE_OUT),$$run); \
	    if grep -q '^BENCH FAIL' $(SPEED_GRADE_OUT)/$$run.log || ! grep -q '^BENCH PASS' $(SPEED_GRADE_OUT)/$$run.log; then \
	        failed="$$failed $$run"; echo "$$run: FAIL"; grep -m 1 '^BENCH FAIL' $(SPEED_GRADE_OUT)/$$run.log; \
	    else echo "$$run: pass"; fi; \
	done; [ -z "$$failed" ] || { echo "speed-grade-bench: FAIL in:$$failed"; exit 1; }

# Each fault goes into its own copy of the grade's RTL, and every run named before the colon on
# its first line must end in BENCH FAIL.
SPEED_GRADE_FAULT_OUT := $(SPEED_GRADE_OUT)/faults
SPEED_GRADE_REPORTS := $(patsubst fast/bench_faults/%.patch,$(SPEED_GRADE_FAULT_OUT)/%.rpt,$(SPEED_GRADE_FAULTS))

$(SPEED_GRADE_FAULT_OUT)/%.rpt: fast/bench_faults/%.patch $(FAST_SRC)/applied FORCE
	@rm -rf $(SPEED_GRADE_FAULT_OUT)/$* $@
	@mkdir -p $(SPEED_GRADE_FAULT_OUT)/$*
	@cp -r $(FAST_SRC)/rtl $(SPEED_GRADE_FAULT_OUT)/$*/
	@dir=$(SPEED_GRADE_FAULT_OUT)/$*; \
	    if ! patch -s -p1 -d $$dir < $<; then echo "$*: NOT caught, the fault does not apply" > $@; exit 0; fi; \
	    runs=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); \
	    [ -n "$$runs" ] || { echo "$*: NOT caught, no runs named" > $@; exit 0; }; \
	    passed=; for run in $$runs; do \
	        $(call speed_grade_run,$$dir/rtl,$$dir,$$run); \
	        grep -q '^BENCH FAIL' $$dir/$$run.log || passed="$$passed $$run"; \
	    done; \
	    if [ -z "$$passed" ]; then echo "$*: caught in" $$runs > $@; \
	    else echo "$*: NOT caught, no BENCH FAIL in:$$passed" > $@; fi; \
	    for run in $$runs; do grep -m 1 '^BENCH FAIL' $$dir/$$run.log | cut -c1-140 | sed "s/^/    $$run: /" >> $@; done; true

speed-grade-bench-test: $(SPEED_GRADE_REPORTS)
	@[ -n "$(SPEED_GRADE_REPORTS)" ] || { echo "no faults in fast/bench_faults"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught' $^ > /dev/null || { echo "speed-grade-bench-test: FAIL"; exit 1; }

.PHONY: speed-grade-bench speed-grade-bench-test

# Trial and stage tables: release 1.4's sources placed at the grade without and with the
# synthesis margin, and the grade's own sources, each with the setup endpoints under 0.6 ns by
# unit and the worst path of each, before the placer's setup repair and after it
FAST_TRIAL_OUT := build/checks/fast/trial
FAST_TRIAL_BUILDS := build/fast_trial build/fast_trial_margin $(FAST_BUILD)
FAST_LEVEL_ARGS = LEVEL=clpc_fast FUNC_SDC=fast/constraints/func.sdc MODE_SDCS="$(FAST_SDCS)"

# $(call unit_table,build,stage database,place here (0 or 1),table,title)
unit_table = UNIT_PATHS_SLACK=0.6 UNIT_PATHS_PLACE=$(3) UNIT_PATHS_DB=$(1)/$(2) UNIT_PATHS_OUT=$(4).txt \
    FLOW_LEVEL=clpc_fast BUILD_DIR=$(1) $(call layout_check,scripts/unit_paths.tcl,$(4).log) && \
    python3 scripts/unit_paths.py $(4).txt --limit 0.6 --title "$(5)" --table $(4).rst

fast-trial: $(LOW_POWER_SRC)/applied $(FAST_SRC)/applied scripts/unit_paths.tcl scripts/unit_paths.py
	@mkdir -p $(FAST_TRIAL_OUT)
	$(MAKE) $(FAST_LEVEL_ARGS) BUILD=build/fast_trial DESIGN_JSON=$(LOW_POWER_DESIGN) SYNTH_PERIOD_MARGIN= report
	$(MAKE) $(FAST_LEVEL_ARGS) BUILD=build/fast_trial_margin DESIGN_JSON=$(LOW_POWER_DESIGN) SYNTH_PERIOD_MARGIN=0.12 report
	$(FAST_MAKE) report
	@set -e; for build in $(FAST_TRIAL_BUILDS); do name=$$(basename $$build); \
	    $(call unit_table,$$build,2_3_pdn.odb,1,$(FAST_TRIAL_OUT)/$${name}_unrepaired,$$name: before setup repair); \
	    $(call unit_table,$$build,3_place.odb,0,$(FAST_TRIAL_OUT)/$${name}_placed,$$name: after the placement stage); \
	done

.PHONY: fast-trial

# Tests of the mutant survivors of release 1.4's extra draws (tests/survivors_tb.sv), on release
# 1.4's RTL at its grade and on release 1.5's at the new one, and its hand-made faults, each
# applied to both releases' RTL
SURVIVORS_OUT := build/fast/survivors
SURVIVORS_RUNS := measure stamps window energy_order count_updates divider_phase strobe_at_reset
SURVIVORS_FAULTS := $(wildcard tests/survivors_faults/*.patch)

# $(call survivors_run,rtl files,log folder,run,grade plusargs)
survivors_run = $(call bench_sim,survivors_tb,$(2)/$(3).log,$(CELL_MODELS) $(1) tests/survivors_tb.sv,+test=$(3) $(4)); \
    sed -i '/ Writing \| Reading /d' $(2)/$(3).log

survivors-bench: $(FAST_SRC)/applied $(LOW_POWER_SRC)/applied
	@mkdir -p $(SURVIVORS_OUT)/release_1.4 $(SURVIVORS_OUT)/release_1.5
	@failed=; for run in $(SURVIVORS_RUNS); do \
	    $(call survivors_run,$(LOW_POWER_RTL),$(SURVIVORS_OUT)/release_1.4,$$run,+core_divide=3 +period_ns=12.207); \
	    $(call survivors_run,$(FAST_RTL),$(SURVIVORS_OUT)/release_1.5,$$run,+core_divide=2 +period_ns=8.138); \
	    for release in 1.4 1.5; do log=$(SURVIVORS_OUT)/release_$$release/$$run.log; \
	        if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	            failed="$$failed $$run@$$release"; echo "$$run, release $$release: FAIL"; grep -m 1 '^BENCH FAIL' $$log; \
	        else echo "$$run, release $$release: pass"; fi; \
	    done; \
	done; [ -z "$$failed" ] || { echo "survivors-bench: FAIL in:$$failed"; exit 1; }

$(SURVIVORS_OUT)/faults/%.rpt: tests/survivors_faults/%.patch $(FAST_SRC)/applied $(LOW_POWER_SRC)/applied FORCE
	@rm -rf $(SURVIVORS_OUT)/faults/$* $@
	@mkdir -p $(SURVIVORS_OUT)/faults/$*/release_1.4 $(SURVIVORS_OUT)/faults/$*/release_1.5
	@cp -r $(LOW_POWER_SRC)/rtl $(SURVIVORS_OUT)/faults/$*/release_1.4/
	@cp -r $(FAST_SRC)/rtl $(SURVIVORS_OUT)/faults/$*/release_1.5/
	@dir=$(SURVIVORS_OUT)/faults/$*; \
	    for release in 1.4 1.5; do \
	        if ! patch -s -p1 -d $$dir/release_$$release < $<; then \
	            echo "$*: NOT caught, the fault does not apply to release $$release" > $@; exit 0; fi; \
	    done; \
	    runs=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); \
	    [ -n "$$runs" ] || { echo "$*: NOT caught, no runs named" > $@; exit 0; }; \
	    passed=; for run in $$runs; do \
	        $(call survivors_run,$(subst $(LOW_POWER_SRC)/rtl/,$$dir/release_1.4/rtl/,$(LOW_POWER_RTL)),$$dir/release_1.4,$$run,+core_divide=3 +period_ns=12.207); \
	        $(call survivors_run,$(subst $(FAST_SRC)/rtl/,$$dir/release_1.5/rtl/,$(FAST_RTL)),$$dir/release_1.5,$$run,+core_divide=2 +period_ns=8.138); \
	        for release in 1.4 1.5; do \
	            grep -q '^BENCH FAIL' $$dir/release_$$release/$$run.log || passed="$$passed $$run@$$release"; \
	        done; \
	    done; \
	    if [ -z "$$passed" ]; then echo "$*: caught in" $$runs "on releases 1.4 and 1.5" > $@; \
	    else echo "$*: NOT caught, no BENCH FAIL in:$$passed" > $@; fi

survivors-bench-test: $(patsubst tests/survivors_faults/%.patch,$(SURVIVORS_OUT)/faults/%.rpt,$(SURVIVORS_FAULTS))
	@[ -n "$(SURVIVORS_FAULTS)" ] || { echo "no faults in tests/survivors_faults"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught' $^ > /dev/null || { echo "survivors-bench-test: FAIL"; exit 1; }

# Hand-made faults that the testbench's turned radio and energy order exist for
# (tests/bench_faults), each applied to copies of the RTL of releases 1.0, 1.4 and 1.5 and run on
# that release's bench (release 1.5's with the grade's patch). Every run named before the colon
# on a fault's first line must end in BENCH FAIL on all three, and each unchanged copy must pass
# the runs that the faults name.
BENCH_FAULT_OUT := build/bench_faults
BENCH_FAULTS := $(wildcard tests/bench_faults/*.patch)
# release, its design file and the folder of its RTL
BENCH_FAULT_RELEASES := 1.0:design.json:rtl 1.4:$(LOW_POWER_DESIGN):$(LOW_POWER_SRC)/rtl \
    1.5:$(FAST_DESIGN):$(FAST_SRC)/rtl

# $(call bench_fault_run,design file,rtl folder,copy of the rtl,log folder,run)
bench_fault_run = rtl=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) | \
        sed "s\#$(2)/\#$(3)/\#g"); \
    bench=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1)); \
    period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1)); \
    [ -n "$$rtl" ] && [ -n "$$bench" ] && [ -n "$$period" ] || { echo "$(1) names no sources" > $(4)/$(5).log; false; } && \
    $(call bench_sim,clpc_tb,$(4)/$(5).log,$(CELL_MODELS) $$rtl $$bench,+test=$(5) +period_ns=$$period); \
    sed -i '/ Writing \| Reading /d' $(4)/$(5).log

$(BENCH_FAULT_OUT)/%.rpt: tests/bench_faults/%.patch $(FAST_SRC)/applied $(LOW_POWER_SRC)/applied FORCE
	@rm -rf $(BENCH_FAULT_OUT)/$* $@
	@runs=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); \
	    [ -n "$$runs" ] || { echo "$*: NOT caught, no runs named" > $@; exit 0; }; \
	    passed=; \
	    for entry in $(BENCH_FAULT_RELEASES); do \
	        release=$${entry%%:*}; rest=$${entry#*:}; design=$${rest%%:*}; src=$${rest#*:}; \
	        dir=$(BENCH_FAULT_OUT)/$*/release_$$release; mkdir -p $$dir/unchanged; cp -r $$src $$dir/; \
	        if ! patch -s -p1 -d $$dir < $<; then echo "$*: NOT caught, the fault does not apply to release $$release" > $@; exit 0; fi; \
	        for run in $$runs; do \
	            $(call bench_fault_run,$$design,$$src,$$dir/rtl,$$dir,$$run); \
	            grep -q '^BENCH FAIL' $$dir/$$run.log || passed="$$passed $$run@$$release"; \
	            $(call bench_fault_run,$$design,$$src,$$src,$$dir/unchanged,$$run); \
	            if grep -q '^BENCH FAIL' $$dir/unchanged/$$run.log || ! grep -q '^BENCH PASS' $$dir/unchanged/$$run.log; then \
	                echo "$*: unchanged RTL of release $$release FAILS $$run, see $$dir/unchanged" > $@; exit 0; fi; \
	        done; \
	    done; \
	    if [ -z "$$passed" ]; then echo "$*: caught in" $$runs "on releases 1.0, 1.4 and 1.5" > $@; \
	    else echo "$*: NOT caught, no BENCH FAIL in:$$passed" > $@; fi

bench-faults: $(patsubst tests/bench_faults/%.patch,$(BENCH_FAULT_OUT)/%.rpt,$(BENCH_FAULTS))
	@[ -n "$(BENCH_FAULTS)" ] || { echo "no faults in tests/bench_faults"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught\|FAILS' $^ > /dev/null || { echo "bench-faults: FAIL"; exit 1; }

.PHONY: bench-faults

.PHONY: survivors-bench survivors-bench-test

# The new-result flag's edge cases on release 1.5's RTL in the 2:1 frame
# (tests/new_result_edges_tb.sv with +core_divide=2), and the flag's hand-made faults of
# release 1.3 applied to release 1.5's register file, with the grade's own (fast/edge_faults):
# each must fail the cases that it names, and the unchanged RTL must pass them.
FAST_EDGES_OUT := build/fast/edges
FAST_EDGES_GRADE := +core_divide=2 +period_ns=8.138
FAST_EDGES_SOURCES := $(FAST_SRC)/tb/clpc_arith.sv tests/new_result_edges_tb.sv
FAST_EDGE_FAULTS := $(wildcard eco/new_result/edge_faults/*.patch fast/edge_faults/*.patch)
FAST_EDGE_REPORTS := $(foreach fault,$(FAST_EDGE_FAULTS),$(FAST_EDGES_OUT)/faults/$(basename $(notdir $(fault))).rpt)

fast-edges: $(FAST_SRC)/applied fast/edge_misses.txt
	@$(call edges_check,fast-edges,$(FAST_RTL),$(FAST_SRC)/tb/clpc_arith.sv,$(FAST_EDGES_OUT),fast/edge_misses.txt,$(FAST_EDGES_GRADE))

$(FAST_EDGES_OUT)/faults/unchanged.rpt: $(FAST_EDGE_FAULTS) $(FAST_SRC)/applied FORCE
	@rm -rf $(@D)/unchanged $@
	@mkdir -p $(@D)/unchanged
	@dir=$(@D)/unchanged; \
	    cases=$$(for fault in $(FAST_EDGE_FAULTS); do head -n 1 $$fault | cut -d: -f1 | tr ',' ' '; echo; done | \
	        tr ' ' '\n' | sort -u); \
	    $(call bench_sim,new_result_edges_tb,$$dir/edges.log,$(CELL_MODELS) $(FAST_RTL) $(FAST_EDGES_SOURCES),$(FAST_EDGES_GRADE)); \
	    sed -i '/ Writing \| Reading /d' $$dir/edges.log; \
	    failed=; for case in $$cases; do grep -q "^CASE $$case: PASS" $$dir/edges.log || failed="$$failed $$case"; done; \
	    if [ -z "$$cases" ]; then echo "unchanged release 1.5 RTL: FAILS, no cases named" > $@; \
	    elif [ -n "$$failed" ]; then echo "unchanged release 1.5 RTL: FAILS in:$$failed, see $$dir" > $@; \
	    else echo "unchanged release 1.5 RTL: passes" $$cases > $@; fi

define fast_edge_fault
@rm -rf $(@D)/$* $@
@mkdir -p $(@D)/$*
@cp -r $(FAST_SRC)/rtl $(@D)/$*/
@dir=$(@D)/$*; \
    if ! patch -s -p1 -d $$dir < $<; then echo "$*: NOT caught, the fault does not apply" > $@; exit 0; fi; \
    cases=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); caught=yes; \
    [ -n "$$cases" ] || { echo "$*: NOT caught, no cases named" > $@; exit 0; }; \
    $(call bench_sim,new_result_edges_tb,$$dir/edges.log,$(CELL_MODELS) \
        $(subst $(FAST_SRC)/rtl/,$$dir/rtl/,$(FAST_RTL)) $(FAST_EDGES_SOURCES),$(FAST_EDGES_GRADE) +until=$${cases##* }); \
    sed -i '/ Writing \| Reading /d' $$dir/edges.log; \
    grep -q '^EDGES FAIL' $$dir/edges.log || caught=no; \
    for case in $$cases; do grep -q "^CASE $$case: FAIL" $$dir/edges.log || caught=no; done; \
    verdict=$$(grep -m 1 '^EDGES ' $$dir/edges.log || echo 'no verdict'); \
    if [ $$caught = yes ]; then echo "$*: caught, $$verdict" > $@; \
    else echo "$*: NOT caught, expected to fail in: $$cases, $$verdict" > $@; fi; \
    first=$${cases%% *}; sed -n "/^case $$first:/,/^CASE $$first:/p" $$dir/edges.log | grep -m 1 '^  FAIL' >> $@ || true
endef

$(FAST_EDGES_OUT)/faults/%.rpt: eco/new_result/edge_faults/%.patch $(FAST_SRC)/applied FORCE
	$(fast_edge_fault)

$(FAST_EDGES_OUT)/faults/%.rpt: fast/edge_faults/%.patch $(FAST_SRC)/applied FORCE
	$(fast_edge_fault)

fast-edges-test: $(FAST_EDGES_OUT)/faults/unchanged.rpt $(FAST_EDGE_REPORTS)
	@[ -n "$(FAST_EDGE_REPORTS)" ] || { echo "no faults in eco/new_result/edge_faults"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught\|FAILS' $^ > /dev/null || { echo "fast-edges-test: FAIL"; exit 1; }

.PHONY: fast-edges fast-edges-test

fast-clean:
	rm -rf $(FAST_BUILD) build/fast build/fast_trial build/fast_trial_margin
clean: fast-clean

.PHONY: fast-layout fast-clean fast-checks fast-power-table fast-signoff

endif

# met4 beside the west edges of reference SRAMs 3 and 0, by unit and kind, in releases 1.2,
# 1.4 and 1.5 (finding P1 of the review of release 1.4)
MET4_TRACE_OUT ?= build/checks/met4_trace
MET4_TRACE_DEFS := build/clpc_compact/6_final.def build/clpc_low_power/6_final.def $(FAST_BUILD)/6_final.def
met4-trace: scripts/met4_trace.py $(SRAM_LEF)
	@mkdir -p $(MET4_TRACE_OUT)
	python3 $< --def $(MET4_TRACE_DEFS) --label 1.2 1.4 1.5 --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	    --sram u_mem.u_ref_ram3 u_mem.u_ref_ram0 --width 60 --extend 82 --report $(MET4_TRACE_OUT)/met4_trace.txt \
	    --nets $(MET4_TRACE_OUT)/nets.csv --rows $(MET4_TRACE_OUT)/rows.csv --changes $(MET4_TRACE_OUT)/changes.csv > /dev/null

test-met4-trace:
	python3 -m pytest -q -p no:cacheprovider tests/met4_trace_test.py

.PHONY: met4-trace test-met4-trace

# Mutant draws on release 1.5's sources (default and seeds 1 and 2), counted with the locked
# bench and the project's own benches (fast/function.toml); the runs go side by side under -j.
FAST_MUTANT_OUT := build/fast/mutants
FAST_MUTANT_SEEDS ?= default 1 2
FAST_MUTANT_THREADS ?= 4
FAST_MUTANT_RUNS := $(foreach seed,$(FAST_MUTANT_SEEDS),$(FAST_MUTANT_OUT)/mutants_$(seed).verdict)

$(FAST_MUTANT_OUT)/mutants_%.verdict: $(FAST_SRC)/applied fast/function.toml tests/survivors_tb.sv tests/speed_grade_tb.sv
	@mkdir -p $(@D)
	@flags=$$([ $* = default ] || echo "--seed $*"); \
	    signoff run fast/function.toml --only mutants -j $(FAST_MUTANT_THREADS) $$flags \
	        --out $(FAST_MUTANT_OUT)/mutants_$* > $(FAST_MUTANT_OUT)/mutants_$*.log 2>&1; \
	    tail -n 1 $(FAST_MUTANT_OUT)/mutants_$*.log | sed "s#^#$*: #" > $@

fast-mutants: $(FAST_MUTANT_RUNS)
	@cat $^

.PHONY: fast-mutants

# The SRAM read stage of release 1.5 at ss on the sign-off's parasitics: the ten worst paths
# from clk0 to the read registers, and the worst in full
fast-read-stage:
	@mkdir -p $(FAST_CHECK_OUT)
	CHECK_CORNER=ss CHECK_MODES=func CHECK_DEF=$(FAST_BUILD)/6_final.def \
	    CHECK_SPEF=$(FAST_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef CHECK_FIGURES=$(FAST_CHECK_OUT)/sram_read_ss.txt \
	    FLOW_LEVEL=clpc_fast BUILD_DIR=$(FAST_BUILD) $(call layout_check,scripts/sram_read_paths.tcl,$(FAST_CHECK_OUT)/sram_read_ss.log)
	@cat $(FAST_CHECK_OUT)/sram_read_ss.txt

.PHONY: fast-read-stage
