#!/usr/bin/env bash
# make signoff: the flow from a clean checkout to GDS, our own checks of the
# laid-out block, and the whole sign-off run. Each step is counted; the run
# fails if any fails, but every step runs.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
export PROJECT_ROOT=$PWD FLOW_BUILD=$PWD/build/flow

passed=0
failed=0
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$(date +%s)
    if "$@" > "build/signoff_logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -5 "build/signoff_logs/$name.log"
        echo "--- $name passed ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        tail -30 "build/signoff_logs/$name.log"
        echo "--- $name FAILED ($(( $(date +%s) - start )) s, build/signoff_logs/$name.log)"
    fi
}
openroad_script() {
    openroad -threads 4 -no_splash -exit "$@"
}

step flow make -f flow/Makefile gds
if [ "$failed" -ne 0 ]; then
    echo "signoff: the flow did not reach GDS"
    exit 1
fi
step scan_shift scripts/netlist_sim/netlist_sim.sh scan
step reset_x scripts/netlist_sim/netlist_sim.sh reset
step netlist_sim_bad_inputs scripts/netlist_sim/netlist_sim.sh cases
step block_figures openroad_script scripts/block_figures.tcl
step leakage_before_swap env DB=build/flow/11_route.odb REPORT=build/figures/leakage_routed.txt openroad_script scripts/leakage.tcl
step leakage openroad_script scripts/leakage.tcl
# SIGNOFF_ARGS passes options such as --record to the run
step signoff_run signoff run signoff/pinnacle_ldpc.toml ${SIGNOFF_ARGS:-}

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
