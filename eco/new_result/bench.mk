# Release 1.3's testbench checks, included by eco/new_result.mk

NEW_RESULT_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(NEW_RESULT_DESIGN) 2>/dev/null)
NEW_RESULT_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(NEW_RESULT_DESIGN) 2>/dev/null)

# Faults of the new-result flag, each in its own copy of the patched RTL. Every run of the
# sign-off's bench named before the colon on a fault's first line must end in BENCH FAIL, and
# the unchanged RTL must pass all the runs that the faults name, so that a misspelt run or a
# bench that fails anyway catches nothing. Each fault writes its line to a report, and the
# faults can run side by side (make -j). The kit's SRAM model prints every access, and those
# lines are dropped.
NEW_RESULT_FAULT_OUT := $(NEW_RESULT_BUILD)/bench/faults
NEW_RESULT_FAULTS := $(wildcard eco/new_result/faults/*.patch)
NEW_RESULT_FAULT_REPORTS := $(patsubst eco/new_result/faults/%.patch,$(NEW_RESULT_FAULT_OUT)/%.rpt,$(NEW_RESULT_FAULTS))

$(NEW_RESULT_FAULT_OUT)/unchanged.rpt: $(NEW_RESULT_FAULTS) $(NEW_RESULT_SRC)/applied FORCE
	@rm -rf $(NEW_RESULT_FAULT_OUT)/unchanged $@
	@mkdir -p $(NEW_RESULT_FAULT_OUT)/unchanged
	@dir=$(NEW_RESULT_FAULT_OUT)/unchanged; \
	    runs=$$(for fault in $(NEW_RESULT_FAULTS); do head -n 1 $$fault | cut -d: -f1 | tr ',' ' '; echo; done | tr ' ' '\n' | sort -u); \
	    failed=; \
	    for run in $$runs; do \
	        $(call bench_sim,clpc_tb,$$dir/$$run.log,$(CELL_MODELS) $(NEW_RESULT_RTL) $(NEW_RESULT_BENCH),+test=$$run +period_ns=$(NEW_RESULT_PERIOD)); \
	        status=$$?; sed -i '/ Writing \| Reading /d' $$dir/$$run.log; \
	        if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$dir/$$run.log || ! grep -q '^BENCH PASS' $$dir/$$run.log; then \
	            failed="$$failed $$run"; fi; \
	    done; \
	    if [ -z "$$runs" ]; then echo "unchanged patched RTL: FAILS, no runs named" > $@; \
	    elif [ -n "$$failed" ]; then echo "unchanged patched RTL: FAILS in:$$failed, see $$dir" > $@; \
	    else echo "unchanged patched RTL: passes" $$runs > $@; fi

$(NEW_RESULT_FAULT_OUT)/%.rpt: eco/new_result/faults/%.patch $(NEW_RESULT_SRC)/applied FORCE
	@rm -rf $(NEW_RESULT_FAULT_OUT)/$* $@
	@mkdir -p $(NEW_RESULT_FAULT_OUT)/$*
	@cp -r $(NEW_RESULT_SRC)/rtl $(NEW_RESULT_FAULT_OUT)/$*/
	@dir=$(NEW_RESULT_FAULT_OUT)/$*; \
	    if ! patch -s -p1 -d $$dir < $<; then echo "$*: NOT caught, the fault does not apply" > $@; exit 0; fi; \
	    runs=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); \
	    [ -n "$$runs" ] || { echo "$*: NOT caught, no runs named" > $@; exit 0; }; \
	    passed=; \
	    for run in $$runs; do \
	        $(call bench_sim,clpc_tb,$$dir/$$run.log,$(CELL_MODELS) $(subst $(NEW_RESULT_SRC)/,$$dir/,$(NEW_RESULT_RTL)) \
	            $(NEW_RESULT_BENCH),+test=$$run +period_ns=$(NEW_RESULT_PERIOD)); \
	        sed -i '/ Writing \| Reading /d' $$dir/$$run.log; \
	        grep -q '^BENCH FAIL' $$dir/$$run.log || passed="$$passed $$run"; \
	    done; \
	    if [ -z "$$passed" ]; then echo "$*: caught in" $$runs > $@; \
	    else echo "$*: NOT caught, no BENCH FAIL in:$$passed" > $@; fi; \
	    for run in $$runs; do grep -m 1 '^BENCH FAIL' $$dir/$$run.log | cut -c1-140 | sed "s/^/    $$run: /" >> $@; done; true

new-result-faults: $(NEW_RESULT_FAULT_OUT)/unchanged.rpt $(NEW_RESULT_FAULT_REPORTS)
	@[ -n "$(NEW_RESULT_FAULT_REPORTS)" ] || { echo "no faults in eco/new_result/faults"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught\|FAILS' $^ > /dev/null || { echo "new-result-faults: FAIL"; exit 1; }

.PHONY: new-result-faults
