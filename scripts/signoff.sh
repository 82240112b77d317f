#!/usr/bin/env bash
# make signoff: the flow from a clean checkout to GDS and through leakage
# recovery, our own checks of both layouts, and the whole sign-off run of
# each. Each step is counted; the run fails if any fails, but every step runs.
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
# A step in the background: its verdict is counted when it is awaited
background() {
    local name=$1
    shift
    ( step "$name" "$@" > "build/signoff_logs/$name.step" 2>&1
      grep -q "^--- $name passed" "build/signoff_logs/$name.step" ) &
    background_jobs+=("$name:$!")
}
await_background() {
    local entry
    for entry in "${background_jobs[@]}"; do
        if wait "${entry#*:}"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
        cat "build/signoff_logs/${entry%%:*}.step"
    done
    background_jobs=()
}
background_jobs=()
# An OpenROAD script, after any NAME=VALUE settings for its environment
# (env cannot run a shell function, so the settings come first here)
openroad_script() {
    local settings=()
    while [[ $# -gt 0 && $1 == *=* ]]; do
        settings+=("$1")
        shift
    done
    env "${settings[@]}" openroad -threads 4 -no_splash -exit "$@"
}
# A bad input must fail, and with the expected message
refuses() {
    local message=$1
    shift
    if "$@"; then
        return 1
    fi
    grep -q "$message" "build/signoff_logs/$name.log"
}

step flow make -f flow/Makefile gds leakage views
if [ "$failed" -ne 0 ]; then
    echo "signoff: the flow did not reach both GDS and the views"
    exit 1
fi

# Closed layout
step scan_shift scripts/netlist_sim/netlist_sim.sh scan
step reset_x scripts/netlist_sim/netlist_sim.sh reset
step netlist_sim_bad_inputs scripts/netlist_sim/netlist_sim.sh cases
step block_figures openroad_script scripts/block_figures.tcl
step leakage openroad_script REPORT=build/figures/leakage_closed.txt scripts/leakage.tcl
# SIGNOFF_ARGS passes options such as --record to the runs. The two
# layouts' runs go side by side (about three hours each alone), which needs
# the machine's 47 GB nearly to themselves: each driver held 15 to 20 GB
# with its tools on the sixth layout. SIGNOFF_SERIAL=1 runs them one after
# the other instead.
sign_off() {
    if [ "${SIGNOFF_SERIAL:-0}" = 1 ]; then
        step "$@"
    else
        background "$@"
    fi
}
sign_off signoff_run signoff run signoff/pinnacle_ldpc.toml ${SIGNOFF_ARGS:-}

# Recovered layout
step block_figures_leakage openroad_script FINAL_DB=build/flow/13_leakage.odb SPEF=build/flow/13_leakage.spef \
    REPORT=build/figures/block_figures_leakage.txt scripts/block_figures.tcl
step leakage_recovered openroad_script DB=build/flow/13_leakage.odb REPORT=build/figures/leakage_recovered.txt \
    BASELINE=build/figures/leakage_closed.txt scripts/leakage.tcl
step leakage_bad_input refuses "leakage: FAIL" openroad_script REPORT=build/figures/leakage_closed_again.txt \
    BASELINE=build/figures/leakage_closed.txt scripts/leakage.tcl
step footprint_bad_input make -f flow/Makefile footprint-case
sign_off signoff_run_leakage signoff run signoff/pinnacle_ldpc_leakage.toml ${SIGNOFF_ARGS:-}
await_background

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
