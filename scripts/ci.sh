#!/usr/bin/env bash
# Checks of every landing. Each step is counted; the run fails if any fails.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -5 "build/ci/$name.log"
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        tail -40 "build/ci/$name.log"
        echo "--- $name FAILED (build/ci/$name.log)"
    fi
}


step model_tests make model-test
step tables make tables-check
step bench make mutants
step place make place
step floorplan_check_bad_input make -f flow/Makefile check-floorplan-case
step footprint_check make -f flow/Makefile footprint-check
step footprint_check_bad_input make -f flow/Makefile footprint-case

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
