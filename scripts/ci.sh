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

# Placement runs beside the bench and mutants, which take longest since the
# entry clock gates slowed the RTL simulation about six times
make place > build/ci/place_run.log 2>&1 &
place_job=$!
placement() {
    wait "$place_job"
    local status=$?
    cat build/ci/place_run.log
    return $status
}

step model_tests make model-test
step tables make tables-check
step bench make mutants
step gate_window make gate-window
step lanes make lanes
step lanes_bad_input make lanes-case
step place placement
step floorplan_check_bad_input make -f flow/Makefile check-floorplan-case
step footprint_check make -f flow/Makefile footprint-check
step footprint_check_bad_input make -f flow/Makefile footprint-case

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
