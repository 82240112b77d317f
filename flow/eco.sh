#!/usr/bin/env bash
# Timing ECO on the routed design by Vt swap, in fresh sessions of one mode
# at one corner each: setup at SS (flow/eco.tcl), then up to three rounds of
# hold at FF in both modes (flow/eco_hold.tcl), then a check of setup at SS;
# last, nets named like an instance are renamed (flow/net_names.tcl).
# Writes 11_eco.
set -euo pipefail
build=$FLOW_BUILD
work=$build/eco
openroad="openroad -threads ${ECO_THREADS:-4} -no_splash -exit"
rm -rf "$work"
mkdir -p "$work"

session() {
    local log=$1
    shift
    if ! env "$@" $openroad_script > "$work/$log.log" 2>&1; then
        tail -20 "$work/$log.log"
        echo "eco: session $log failed ($work/$log.log)"
        exit 1
    fi
    grep -E '^(routed|setup round|func|shift|[0-9]+ swaps)' "$work/$log.log" || true
}

openroad_script="$openroad $PROJECT_ROOT/flow/eco.tcl"
session setup ECO_IN=11_route ECO_OUT=11_eco_setup
stage=11_eco_setup
openroad_script="$openroad $PROJECT_ROOT/flow/eco_hold.tcl"
for round in 1 2 3; do
    dir=$work/round_$round
    # The two modes' find sessions read the same database: run them side by side
    pids=()
    for mode in func shift; do
        session round_${round}_find_$mode STEP=find MODE=$mode CORNER=FF ECO_IN=$stage ECO_WORK=$dir &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || exit 1
    done
    if [ ! -s "$dir/find_func.txt" ] && [ ! -s "$dir/find_shift.txt" ]; then
        echo "eco: round $round, no cell left to swap on the hold paths under the target (listed in $dir/find_*.report)"
        break
    fi
    session round_${round}_apply STEP=apply MODE=func CORNER=SS ECO_IN=$stage ECO_OUT=11_eco_hold_$round ECO_WORK=$dir
    stage=11_eco_hold_$round
done
session check STEP=check MODE=func CORNER=SS ECO_IN=$stage ECO_WORK=$work
# Net names apart from instance names, for the written netlist
openroad_script="$openroad $PROJECT_ROOT/flow/net_names.tcl"
session names NAMES_IN=$stage NAMES_OUT=11_eco
grep '^net_names' "$work/names.log"
echo "eco: 11_eco from $stage"
