#!/usr/bin/env bash
# The checks of every landing, in order; each step's log is in build/ci/.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ok      $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAILED  $name ($((SECONDS - start)) s)"
        tail -n 20 "build/ci/$name.log"
    fi
}

step model python3 -m pytest -q model
step cases python3 tests/cases/gen_cases.py --check
step function signoff run signoff/clpc.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step rules make rules RULES_OUT=build/ci/rules
step flow make ci-flow
step equiv make equiv
step early make early EARLY_OUT=build/ci/early
step eco-margin-test make test-eco-margin

# Release 1.1: the patched sources of the ECO level
step eco-src make eco-src
step eco-model make eco-model
step eco-function signoff run signoff/clpc_rf_hold.toml --only lock,design,bench --out build/ci/eco_function
step eco-rules make rules DESIGN_JSON=designs/clpc_rf_hold.json RULES_OUT=build/ci/eco_rules
step eco-edges make eco-edges
# two faults at a time, each simulation built with four threads
step eco-edges-test make -j2 eco-edges-test THREADS=4
# the sign-off's five mutant survivors on the patched RTL, each caught by the rules
step eco-survivors make -j3 eco-survivors THREADS=4

# Release 1.2, the compact outline: its placement, floorplan check, chains with the spare flops,
# spare table and scan crossing list
step compact-flow make compact-check-floorplan compact-test-check-floorplan compact-scan-crossings-check \
    compact-test-scan-crossings compact-check-chains compact-test-check-chains
step compact-spares make compact-spares compact-test-spares SPARE_DEF=build/clpc_compact/3_scan_chains.def

# Release 1.3, the new-result flag: its patched sources and model, the sign-off's bench, the rules,
# the hand-made faults, and the metal-only change on release 1.2's routed database, held to the
# sign-off's frozen table, which must be the one that the patch gives
step new-result-src make new-result-src
step new-result-model make new-result-model
step new-result-function signoff run signoff/clpc_new_result.toml --only lock,design,bench --out build/ci/new_result_function
step new-result-rules make rules DESIGN_JSON=designs/clpc_new_result.json RULES_OUT=build/ci/new_result_rules
step new-result-faults make -j3 new-result-faults THREADS=4
step new-result-layout make new-result-gds new-result-frozen
step new-result-frozen sh -c 'git diff --exit-code signoff/clpc_new_result.frozen.toml && signoff run signoff/clpc_new_result.toml --only frozen --out build/ci/new_result_frozen'

# Edge cases of release 1.3's flag that the sign-off's bench does not produce, on a bench of our
# own, with its hand-made faults
step rerouted-test make test-rerouted
step density-test make test-density
step new-result-edges make new-result-edges
step new-result-edges-test make -j2 new-result-edges-test THREADS=4

# Release 1.4, power recovery: its patched sources and model, the sign-off's bench, the rules,
# the hand-made fault of an SRAM gate held open, the power table script's test, and the level's
# flow through placement with its floorplan, chain and crossing checks
step low-power-src make low-power-src
step low-power-model make low-power-model
step low-power-function signoff run signoff/clpc_low_power.toml --only lock,design,bench --out build/ci/low_power_function
step low-power-rules make rules DESIGN_JSON=designs/clpc_low_power.json RULES_OUT=build/ci/low_power_rules
step low-power-faults make -j2 low-power-faults THREADS=4
step power-table-test python3 tests/power_table_test.py build/ci/power_table
step mutant-forms-test python3 tests/mutant_forms_test.py build/ci/mutant_forms
step low-power-flow make low-power-check-floorplan low-power-test-check-floorplan low-power-scan-crossings-check \
    low-power-check-chains low-power-test-check-chains

step low-power-edges make low-power-edges

# Release 1.5, the faster speed grade: its patched sources and model, the sign-off's bench with
# the grade's patch, the rules, the hand-made faults of the grade's constants, the grade's own
# bench and the survivors' bench with their faults, the new-result flag's edge cases in the 2:1
# frame with their faults, the table scripts' tests, and the level's flow through placement with
# its checks
step fast-src make fast-src
step fast-model make fast-model
step fast-function signoff run signoff/clpc_fast.toml --only lock,design,bench --out build/ci/fast_function
step fast-rules make rules DESIGN_JSON=designs/clpc_fast.json RULES_OUT=build/ci/fast_rules
step fast-faults make -j3 fast-faults THREADS=4
step speed-grade-bench make speed-grade-bench
step speed-grade-bench-test make -j3 speed-grade-bench-test THREADS=4
step survivors-bench make survivors-bench
step survivors-bench-test make survivors-bench-test
# the faults that the testbench's turned radio and energy order catch, on releases 1.0, 1.4 and 1.5
step bench-faults make -j3 bench-faults THREADS=4
step fast-edges make fast-edges
step fast-edges-test make -j4 fast-edges-test THREADS=4
step unit-paths-test python3 tests/unit_paths_test.py
step met4-trace-test make test-met4-trace
step fast-flow make fast-check-floorplan fast-test-check-floorplan fast-scan-crossings-check \
    fast-check-chains fast-test-check-chains

# Release 1.6, the 1 KB SRAM: its patched sources and their diff against release 1.4's, the model,
# the sign-off's bench, the rules, the wrapper's own bench and its faults, and the level's flow
# through placement with its checks and the early sign-off on its placed DEF
step sram1k-src make sram1k-src sram1k-diff
step sram1k-model make sram1k-model
step sram1k-function signoff run signoff/clpc_sram1k.toml --only lock,design,bench --out build/ci/sram1k_function
step sram1k-rules make sram1k-rules RULES_OUT=build/ci/sram1k_rules
step sram1k-wrapper make sram1k-wrapper-bench
step sram1k-wrapper-faults make -j3 sram1k-wrapper-faults THREADS=4
step sram1k-flow make sram1k-check-floorplan sram1k-test-check-floorplan sram1k-scan-crossings-check \
    sram1k-check-chains sram1k-test-check-chains
step sram1k-early make sram1k-early EARLY_OUT=build/ci/sram1k_early

# A host reset inside a register write: releases 1.4 to 1.6 must pass, release 1.0 keeps the
# fault and must fail
step host-reset make host-reset-bench host-reset-fault

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] || { echo "failed: ${failures[*]}"; exit 1; }
