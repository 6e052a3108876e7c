# Release 1.6, the 1 KB SRAM: a full layout of release 1.4's function with each memory built from
# two 256 x 32 macros, in an L of its own. The patches of releases 1.1, 1.3 and 1.4 and then this
# release's wrapper are applied to a copy under $(SRAM1K_SRC).

SRAM1K_BUILD ?= build/clpc_sram1k
SRAM1K_CHECK_OUT ?= build/checks/sram1k
SRAM1K_SIGNOFF_OUT ?= build/signoff/sram1k
SRAM1K_DESIGN := designs/clpc_sram1k.json
SRAM1K_MACRO := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM1K_SDCS := sram1k/constraints/func.sdc sram1k/constraints/shift.sdc sram1k/constraints/capture.sdc
SRAM1K_MAKE = $(MAKE) LEVEL=clpc_sram1k BUILD=$(SRAM1K_BUILD) DESIGN_JSON=$(SRAM1K_DESIGN) SRAM_NAME=$(SRAM1K_MACRO) SRAM_COUNT=16 \
    FUNC_SDC=sram1k/constraints/func.sdc MODE_SDCS="$(SRAM1K_SDCS)" VIEW_SDC_SOURCES=sram1k/constraints \
    CHECK_OUT=$(SRAM1K_CHECK_OUT) VIEW_CHECK=$(SRAM1K_CHECK_OUT)/views WORST_SOURCE="the layout of release 1.6"

# Only the top make has these rules: the level's own make would otherwise call itself.
ifneq ($(abspath $(BUILD)),$(abspath $(SRAM1K_BUILD)))
SRAM1K_SRC := build/sram1k/src
SRAM1K_PATCHES := $(wildcard eco/rf_hold/*.patch) $(wildcard eco/new_result/*.patch) low_power/rtl.patch low_power/host_hold.patch sram1k/rtl.patch
SRAM1K_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SRAM1K_DESIGN) 2>/dev/null)

# Patched sources
$(SRAM1K_SRC)/applied: $(SRAM1K_PATCHES) $(shell git ls-files rtl model tb tests/cases 2>/dev/null)
	rm -rf $(SRAM1K_SRC)
	@mkdir -p $(SRAM1K_SRC)/tests
	cp -r rtl model tb $(SRAM1K_SRC)/
	cp -r tests/cases $(SRAM1K_SRC)/tests/
	for patch in $(SRAM1K_PATCHES); do patch -s -p1 -d $(SRAM1K_SRC) < $$patch || exit 1; done
	touch $@

sram1k-src: $(SRAM1K_SRC)/applied

sram1k-model: $(SRAM1K_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(SRAM1K_SRC)/model

# The level's sources against release 1.4's: only the wrapper may differ. The model's tests leave
# Python caches in both copies, which are not sources.
sram1k-diff: $(SRAM1K_SRC)/applied $(LOW_POWER_SRC)/applied
	@changed=$$(diff -rq -x __pycache__ -x applied $(LOW_POWER_SRC) $(SRAM1K_SRC) || true); \
	    echo "$$changed"; \
	    [ "$$changed" = "Files $(LOW_POWER_SRC)/rtl/sram_512x32.sv and $(SRAM1K_SRC)/rtl/sram_512x32.sv differ" ] || \
	    { echo "sram1k-diff: FAIL, the sources differ from release 1.4's other than in the wrapper"; exit 1; }
	@echo "sram1k-diff: only the wrapper differs from release 1.4's sources"
.PHONY: sram1k-src sram1k-model sram1k-diff

# Any stage of the level, e.g. make sram1k-place or sram1k-gds
sram1k-%: $(SRAM1K_SRC)/applied
	$(SRAM1K_MAKE) $*

sram1k-layout: $(SRAM1K_SRC)/applied
	$(SRAM1K_MAKE) report gds views image

# Our own checks of the level, all on the sign-off's parasitics: floorplan and utilization, the
# scan crossing list, chains with the spare flops, scan shift, four-state reset, clock trees,
# ADC paths, hold table in every mode, views read back, cells by cause, spare table and worst paths
sram1k-checks:
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do [ -s $(SRAM1K_SIGNOFF_OUT)/parasitics/$$corner.spef ] || \
	    { echo "no sign-off parasitics for $$corner in $(SRAM1K_SIGNOFF_OUT)"; exit 1; }; done
	$(SRAM1K_MAKE) -k check-floorplan scan-crossings-check final-chains spares layout-checks views-check cell-causes \
	    worst-paths SPARE_TARGET="make sram1k-spares" $(call signoff_spefs,$(SRAM1K_SIGNOFF_OUT))

# Power by the sign-off's figures, by class and by unit, against release 1.4's sign-off
SRAM1K_BEFORE ?= $(LOW_POWER_SIGNOFF_OUT)
sram1k-power-table: scripts/power_table.py
	@mkdir -p $(SRAM1K_CHECK_OUT)
	python3 $< --run "release 1.4=$(SRAM1K_BEFORE)" --run "release 1.6=$(SRAM1K_SIGNOFF_OUT)" \
	    --source "the sign-off runs in $(SRAM1K_BEFORE) and $(SRAM1K_SIGNOFF_OUT)" --table $(SRAM1K_CHECK_OUT)/power_table.rst

# The level's sign-off, then our own checks, which go on after a miss
sram1k-signoff: sram1k-layout $(SRAM1K_SRC)/applied
	$(SRAM1K_MAKE) $(SRAM1K_BUILD)/lib/$(SRAM1K_MACRO).lef
	signoff run signoff/clpc_sram1k.toml -j $(THREADS) --out $(SRAM1K_SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	    status=$$?; $(MAKE) -k sram1k-checks || status=1; exit $$status

# The wrapper's own bench against a 512 x 32 memory, on the level's wrapper and on each hand-made
# fault in a copy of it: every run must end in BENCH PASS on the wrapper, and every run named
# before the colon on a fault's first line in BENCH FAIL. The kit's SRAM model prints every
# access, and those lines are dropped.
SRAM1K_WRAPPER_OUT := build/sram1k/wrapper
SRAM1K_WRAPPER_RUNS := every_address masks cross other_half idle reset scan
SRAM1K_WRAPPER_FAULTS := $(wildcard sram1k/wrapper_faults/*.patch)
SRAM1K_WRAPPER_MODELS := $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v \
    $(KIT_SRAM)/verilog/$(SRAM1K_MACRO).v
# $(call wrapper_run,rtl folder,log,run)
wrapper_run = $(call bench_sim,sram_512x32_tb,$(2),$(SRAM1K_WRAPPER_MODELS) $(1)/clock_gate.sv $(1)/sram_512x32.sv \
    tests/sram_512x32_tb.sv,+test=$(3)); status=$$?; sed -i '/ Writing \| Reading /d' $(2)

sram1k-wrapper-bench: $(SRAM1K_SRC)/applied tests/sram_512x32_tb.sv
	@rm -rf $(SRAM1K_WRAPPER_OUT)/wrapper && mkdir -p $(SRAM1K_WRAPPER_OUT)/wrapper
	@failed=; for run in $(SRAM1K_WRAPPER_RUNS); do \
	    log=$(SRAM1K_WRAPPER_OUT)/wrapper/$$run.log; \
	    $(call wrapper_run,$(SRAM1K_SRC)/rtl,$(SRAM1K_WRAPPER_OUT)/wrapper/$$run.log,$$run); \
	    if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "$$run: pass"; \
	    else failed="$$failed $$run"; echo "$$run: FAIL"; grep -m 1 '^BENCH FAIL' $$log; fi; \
	done; [ -z "$$failed" ] || { echo "sram1k-wrapper-bench: FAIL in:$$failed"; exit 1; }

$(SRAM1K_WRAPPER_OUT)/%.rpt: sram1k/wrapper_faults/%.patch $(SRAM1K_SRC)/applied tests/sram_512x32_tb.sv FORCE
	@rm -rf $(SRAM1K_WRAPPER_OUT)/$* $@
	@mkdir -p $(SRAM1K_WRAPPER_OUT)/$*
	@cp -r $(SRAM1K_SRC)/rtl $(SRAM1K_WRAPPER_OUT)/$*/
	@dir=$(SRAM1K_WRAPPER_OUT)/$*; \
	    if ! patch -s -p1 -F0 -d $$dir < $<; then echo "$*: NOT caught, the fault does not apply" > $@; exit 0; fi; \
	    runs=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); \
	    [ -n "$$runs" ] || { echo "$*: NOT caught, no runs named" > $@; exit 0; }; \
	    passed=; for run in $$runs; do \
	        log=$$dir/$$run.log; \
	        $(call wrapper_run,$$dir/rtl,$$dir/$$run.log,$$run); \
	        grep -q '^BENCH FAIL' $$log || passed="$$passed $$run"; \
	    done; \
	    if [ -z "$$passed" ]; then echo "$*: caught in" $$runs > $@; \
	    else echo "$*: NOT caught, no BENCH FAIL in:$$passed" > $@; fi; \
	    for run in $$runs; do grep -m 1 '^BENCH FAIL' $$dir/$$run.log | cut -c1-140 | sed "s/^/    $$run: /" >> $@; done; true

sram1k-wrapper-faults: $(patsubst sram1k/wrapper_faults/%.patch,$(SRAM1K_WRAPPER_OUT)/%.rpt,$(SRAM1K_WRAPPER_FAULTS))
	@[ -n "$(SRAM1K_WRAPPER_FAULTS)" ] || { echo "no faults in sram1k/wrapper_faults"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught' $^ > /dev/null || { echo "sram1k-wrapper-faults: FAIL"; exit 1; }

# The sign-off's mutant check on the level with the default draw and seeds 1 and 2, side by
# side under make -j, and the drawn mutants that land in the wrapper
SRAM1K_MUTANT_OUT := build/sram1k/mutants
SRAM1K_MUTANT_SEEDS ?= default 1 2
SRAM1K_MUTANT_THREADS ?= 4
SRAM1K_MUTANT_RUNS := $(foreach seed,$(SRAM1K_MUTANT_SEEDS),$(SRAM1K_MUTANT_OUT)/mutants_$(seed).verdict)

$(SRAM1K_MUTANT_OUT)/mutants_%.verdict: $(SRAM1K_SRC)/applied
	@mkdir -p $(SRAM1K_MUTANT_OUT)
	@flags=$$([ $* = default ] || echo "--seed $*"); \
	    signoff run signoff/clpc_sram1k.toml --only mutants -j $(SRAM1K_MUTANT_THREADS) $$flags \
	        --out $(SRAM1K_MUTANT_OUT)/mutants_$* > $(SRAM1K_MUTANT_OUT)/mutants_$*.log 2>&1; \
	    tail -n 1 $(SRAM1K_MUTANT_OUT)/mutants_$*.log | sed "s#^#$*: #" > $@; \
	    grep -h 'sram_512x32.sv' $(SRAM1K_MUTANT_OUT)/mutants_$*/mutants/mutants.csv | cut -d, -f1-3 | \
	        sed "s#^#$*: in the wrapper: #" >> $@ || true

sram1k-mutants: $(SRAM1K_MUTANT_RUNS)
	@cat $^

.PHONY: sram1k-mutants

sram1k-clean:
	rm -rf $(SRAM1K_BUILD) build/sram1k
clean: sram1k-clean

.PHONY: sram1k-wrapper-bench sram1k-wrapper-faults sram1k-layout sram1k-checks sram1k-power-table sram1k-signoff sram1k-clean

endif
