#!/usr/bin/env bash
# Runs every CI step, prints one line per step and a closing count, and fails if any step fails.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
    tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# A step that must fail: a check seen to fail on a bad input.
step_fails() {
  local name=$1
  shift
  step "$name" bash -c '! "$@"' _ "$@"
}

signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name"
}

# MODEL
step model_selftest python3 model/selftest.py
step_fails model_selftest_mutated python3 model/selftest.py --mutate

# PAD VIEWS
# Every configuration reads the stubs for the corner cell and the I/O fillers.
step pad_views make pad-views
step pad_views_timing make pad-views-timing
step pad_views_bad_input make test-pad-views-bad

# FUNCTION
signoff_step core_function signoff/ple_core.toml --only lock,design,bench -j 4
signoff_step chip_function signoff/ple_chip.toml --only lock,design,bench -j 4
signoff_step core_mutants signoff/ple_core.toml --only mutants -j 8
signoff_step core_coverage signoff/ple_core.toml --only coverage -j 4
step eco_bench make eco-bench
step eco_bench_bad_inputs make eco-bench-bad
step four_state make four-state
step four_state_bad_input make test-four-state-bad
step netlist_equiv_bad_inputs make test-netlist-equiv-bad
step formal_queue make formal-queue
step formal_queue_bad_input make test-formal-queue-bad

# FLOW OF PLE_CORE TO GLOBAL PLACEMENT
step core_flow make ci-core NUM_CORES=8
step floorplan_check_bad_input make test-check-floorplan
step ci_checks_bad_input make test-ci-core
signoff_step core_early signoff/ple_core.toml --early build/ple_core/results/3_3_place_gp.odb -j 4

# HAND-OFF SCRIPTS ON SMALL CASES
step pad_list_test make test-pad-list
step handoff_test make test-handoff
step handoff_reports_test make test-handoff-reports

# PLE_CHIP
step fill_test make test-fill
step chip_synth make chip-synth NUM_CORES=4
signoff_step chip_early signoff/ple_chip.toml --early build/ple_chip/results/1_2_yosys.v -j 4

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
