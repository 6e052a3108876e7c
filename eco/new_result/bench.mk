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

# Edge cases of the flag that the sign-off's bench does not produce: an abandon, a COMMAND of 3
# and a clk_core reset in the cycle of a result, and a clk_core reset in the cycle of an
# acknowledge.
NEW_RESULT_EDGES_OUT := $(NEW_RESULT_BUILD)/edges
NEW_RESULT_EDGES_SOURCES := $(NEW_RESULT_SRC)/tb/clpc_arith.sv tests/new_result_edges_tb.sv
NEW_RESULT_EDGE_FAULTS := $(wildcard eco/new_result/edge_faults/*.patch)

# Cases listed in edge_misses.txt are known misses, each with its reason: they must still fail,
# and every other case must pass.
NEW_RESULT_EDGE_MISSES := eco/new_result/edge_misses.txt

# $(call edges_check,name,rtl files,arith file,folder,misses file,plusargs): the edge bench on one
# release's RTL, against that release's list of known misses
edges_check = mkdir -p $(4); \
    $(call bench_sim,new_result_edges_tb,$(4)/edges.log,$(CELL_MODELS) $(2) $(3) tests/new_result_edges_tb.sv,$(6)); \
    status=$$?; log=$(4)/edges.log; sed -i '/ Writing \| Reading /d' $$log; \
    grep '^CASE \|^EDGES ' $$log; \
    misses=$$(grep -v '^\#' $(5) | cut -d: -f1); \
    unlisted=; for case in $$(sed -n 's/^CASE \([^:]*\): FAIL.*/\1/p' $$log); do \
        echo " $$misses " | tr '\n' ' ' | grep -qw -- "$$case" || unlisted="$$unlisted $$case"; done; \
    stale=; for case in $$misses; do grep -q "^CASE $$case: FAIL" $$log || stale="$$stale $$case"; done; \
    if [ $$status -ne 0 ] || ! grep -q '^EDGES ' $$log || [ -n "$$unlisted" ] || [ -n "$$stale" ]; then \
        echo "$(1): FAIL, simulator exit $$status, failed and not listed:$${unlisted:- none}," \
            "listed and not failing:$${stale:- none}, see $$log"; tail -n 3 $$log; exit 1; \
    fi; \
    echo "$(1): every case passes but the listed misses:" $$misses

new-result-edges: $(NEW_RESULT_SRC)/applied $(NEW_RESULT_EDGE_MISSES)
	@$(call edges_check,new-result-edges,$(NEW_RESULT_RTL),$(NEW_RESULT_SRC)/tb/clpc_arith.sv,$(NEW_RESULT_EDGES_OUT),$(NEW_RESULT_EDGE_MISSES),)

# Each fault goes into its own copy of the patched RTL. The bench must end in EDGES FAIL, with
# every case named before the colon on the fault's first line among those that failed, and the
# run stops after the last of them. The unchanged RTL must pass every case that a fault names,
# so that a misspelt case or one that fails anyway catches nothing. Each run writes its line to
# a report, and they can run side by side (make -j).
NEW_RESULT_EDGE_FAULT_OUT := $(NEW_RESULT_EDGES_OUT)/faults
NEW_RESULT_EDGE_REPORTS := $(patsubst eco/new_result/edge_faults/%.patch,$(NEW_RESULT_EDGE_FAULT_OUT)/%.rpt,$(NEW_RESULT_EDGE_FAULTS))

$(NEW_RESULT_EDGE_FAULT_OUT)/unchanged.rpt: $(NEW_RESULT_EDGE_FAULTS) $(NEW_RESULT_SRC)/applied FORCE
	@rm -rf $(NEW_RESULT_EDGE_FAULT_OUT)/unchanged $@
	@mkdir -p $(NEW_RESULT_EDGE_FAULT_OUT)/unchanged
	@dir=$(NEW_RESULT_EDGE_FAULT_OUT)/unchanged; \
	    cases=$$(for fault in $(NEW_RESULT_EDGE_FAULTS); do head -n 1 $$fault | cut -d: -f1 | tr ',' ' '; echo; done | \
	        tr ' ' '\n' | sort -u); \
	    $(call bench_sim,new_result_edges_tb,$$dir/edges.log,$(CELL_MODELS) $(NEW_RESULT_RTL) $(NEW_RESULT_EDGES_SOURCES)); \
	    sed -i '/ Writing \| Reading /d' $$dir/edges.log; \
	    failed=; for case in $$cases; do grep -q "^CASE $$case: PASS" $$dir/edges.log || failed="$$failed $$case"; done; \
	    if [ -z "$$cases" ]; then echo "unchanged patched RTL: FAILS, no cases named" > $@; \
	    elif [ -n "$$failed" ]; then echo "unchanged patched RTL: FAILS in:$$failed, see $$dir" > $@; \
	    else echo "unchanged patched RTL: passes" $$cases > $@; fi

$(NEW_RESULT_EDGE_FAULT_OUT)/%.rpt: eco/new_result/edge_faults/%.patch $(NEW_RESULT_SRC)/applied FORCE
	@rm -rf $(NEW_RESULT_EDGE_FAULT_OUT)/$* $@
	@mkdir -p $(NEW_RESULT_EDGE_FAULT_OUT)/$*
	@cp -r $(NEW_RESULT_SRC)/rtl $(NEW_RESULT_EDGE_FAULT_OUT)/$*/
	@dir=$(NEW_RESULT_EDGE_FAULT_OUT)/$*; \
	    if ! patch -s -p1 -d $$dir < $<; then echo "$*: NOT caught, the fault does not apply" > $@; exit 0; fi; \
	    cases=$$(head -n 1 $< | cut -d: -f1 | tr ',' ' '); caught=yes; \
	    [ -n "$$cases" ] || { echo "$*: NOT caught, no cases named" > $@; exit 0; }; \
	    $(call bench_sim,new_result_edges_tb,$$dir/edges.log,$(CELL_MODELS) \
	        $(subst $(NEW_RESULT_SRC)/,$$dir/,$(NEW_RESULT_RTL)) $(NEW_RESULT_EDGES_SOURCES),+until=$${cases##* }); \
	    sed -i '/ Writing \| Reading /d' $$dir/edges.log; \
	    grep -q '^EDGES FAIL' $$dir/edges.log || caught=no; \
	    for case in $$cases; do grep -q "^CASE $$case: FAIL" $$dir/edges.log || caught=no; done; \
	    verdict=$$(grep -m 1 '^EDGES ' $$dir/edges.log || echo 'no verdict'); \
	    if [ $$caught = yes ]; then echo "$*: caught, $$verdict" > $@; \
	    else echo "$*: NOT caught, expected to fail in: $$cases, $$verdict" > $@; fi; \
	    first=$${cases%% *}; sed -n "/^case $$first:/,/^CASE $$first:/p" $$dir/edges.log | grep -m 1 '^  FAIL' >> $@ || true

new-result-edges-test: $(NEW_RESULT_EDGE_FAULT_OUT)/unchanged.rpt $(NEW_RESULT_EDGE_REPORTS)
	@[ -n "$(NEW_RESULT_EDGE_REPORTS)" ] || { echo "no faults in eco/new_result/edge_faults"; exit 1; }
	@cat $^
	@! grep -l 'NOT caught\|FAILS' $^ > /dev/null || { echo "new-result-edges-test: FAIL"; exit 1; }

.PHONY: new-result-edges new-result-edges-test
