#!/usr/bin/env bash
# Gate netlist simulations: netlist_sim.sh scan|reset|cases|all [DATABASE]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/netlist_sim
mode=${1:-}
database=$(realpath -m "${2:-$root/build/flow/12_final.odb}")
build=$root/build/gatesim
models=$build/models
mkdir -p "$build"

case $mode in
    scan|reset|cases|all) ;;
    *) echo "usage: $0 scan|reset|cases|all [DATABASE]"; exit 2 ;;
esac

# Seconds taken by a command, in $elapsed
timed() {
    local start=$SECONDS
    "$@"
    local status=$?
    elapsed=$((SECONDS - start))
    return $status
}

# Netlist and chain table of the database, with a case applied if given
export_netlist() {
    local folder=$1
    local case_script=${2:-}
    mkdir -p "$folder"
    if [ ! -f "$copy" ]; then
        echo "no database $database" > "$folder/export.log"
        return 1
    fi
    DATABASE=$copy OUTPUT=$folder CASE=$case_script \
        openroad -no_splash -exit "$here/export.tcl" > "$folder/export.log" 2>&1 &&
        [ -s "$folder/netlist.v" ] && [ -s "$folder/chains.txt" ]
}

# Scan shift on Verilator, 2-state, one thread
# It takes the zero-delay models. With the 1 ps delays Verilator turns every
# flop into a coroutine, and the build took 32 minutes instead of 8. Zero
# delay is race free here: every flop and macro output is a nonblocking
# update and every cell on a clock path is combinational, so each flop sees
# its edge before any output moves. The cell test checks this with a flop
# behind a deep clock branch.
verilator_build() {
    local folder=$1
    rm -rf "$folder/obj"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --top-module scan_shift_tb -Mdir "$folder/obj" -j 4 --threads 1 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
        "$models/zero_delay/cells.v" "$models/zero_delay/macros.v" "$folder/netlist.v" \
        "$root/tb/scan_shift_tb.sv" > "$folder/build.log" 2>&1
}

# Four-state reset on Icarus, with the delayed models
icarus_build() {
    local folder=$1
    iverilog -g2012 -o "$folder/reset_x.vvp" -s reset_x_tb \
        "$models/delayed/cells.v" "$models/delayed/macros.v" "$folder/netlist.v" \
        "$root/tb/reset_x_tb.sv" > "$folder/build.log" 2>&1
}

# Unit test of the cell models in both simulators, optionally with one
# model replaced
cell_test() {
    local folder=$1
    local replacement=${2:-}
    mkdir -p "$folder"
    local zero_delay=$models/zero_delay/cells.v
    local delayed=$models/delayed/cells.v
    if [ -n "$replacement" ]; then
        local module
        module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$replacement")
        for variant in zero_delay delayed; do
            awk -v name="$module" '$1 == "module" && index($2, name "(") == 1 {skip = 1} !skip {print} $1 == "endmodule" {skip = 0}' \
                "$models/$variant/cells.v" > "$folder/cells_$variant.v"
            cat "$replacement" >> "$folder/cells_$variant.v"
        done
        zero_delay=$folder/cells_zero_delay.v
        delayed=$folder/cells_delayed.v
    fi
    iverilog -g2012 -o "$folder/cell.vvp" -s cell_tb "$delayed" "$here/cell_tb.sv" > "$folder/icarus.log" 2>&1 &&
        vvp -n "$folder/cell.vvp" +four_state +delayed >> "$folder/icarus.log" 2>&1
    rm -rf "$folder/obj"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cell_tb -Mdir "$folder/obj" -j 4 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" "$zero_delay" "$here/cell_tb.sv" > "$folder/verilator.log" 2>&1 &&
        "$folder/obj/Vcell_tb" >> "$folder/verilator.log" 2>&1
    grep -q '^cell_tb: PASS' "$folder/icarus.log" && grep -q '^cell_tb: PASS' "$folder/verilator.log"
}

# Scan shift run in a folder; prints the result line
scan_run() {
    local folder=$1
    local case_script=${2:-}
    local times=""
    if ! timed export_netlist "$folder" "$case_script"; then
        tail -5 "$folder/export.log" >&2
        echo "scan_shift: FAIL netlist export, log in $folder/export.log"
        return 1
    fi
    times+="export ${elapsed} s"
    if ! timed verilator_build "$folder"; then
        grep -m 5 '%Error' "$folder/build.log" >&2
        echo "scan_shift: FAIL Verilator build, log in $folder/build.log"
        return 1
    fi
    times+=", Verilator build ${elapsed} s"
    timed "$folder/obj/Vscan_shift_tb" +chains="$folder/chains.txt" > "$folder/run.log" 2>&1
    times+=", run ${elapsed} s"
    echo "$times" > "$folder/times.txt"
    local result
    result=$(grep -E '^scan_shift: (PASS|FAIL)' "$folder/run.log" | tail -n 1)
    echo "${result:-scan_shift: FAIL no result, log in $folder/run.log}"
    [[ $result == "scan_shift: PASS"* ]]
}

# Reset runs in a folder, one per case and side by side; prints their
# result lines
reset_cases="fabric_first core_first core_alone fabric_alone"
jobs_max=${NETLIST_SIM_JOBS:-3}

reset_build() {
    local folder=$1
    local case_script=${2:-}
    local times=""
    if ! timed export_netlist "$folder" "$case_script"; then
        tail -5 "$folder/export.log" >&2
        echo "reset_x: FAIL netlist export, log in $folder/export.log"
        return 1
    fi
    times+="export ${elapsed} s"
    if ! timed icarus_build "$folder"; then
        head -5 "$folder/build.log" >&2
        echo "reset_x: FAIL Icarus build, log in $folder/build.log"
        return 1
    fi
    times+=", Icarus build ${elapsed} s"
    echo "$times" > "$folder/times.txt"
    echo "$source_line" > "$folder/source.txt"
}

# Runs the named cases of a built folder, with extra plusargs, and prints
# one result line per case
reset_cases_run() {
    local folder=$1
    local suffix=$2
    shift 2
    local cases=$1
    shift
    local start=$SECONDS
    local name
    for name in $cases; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
            wait -n
        done
        vvp -n "$folder/reset_x.vvp" +case="$name" "$@" > "$folder/run_$name$suffix.log" 2>&1 &
    done
    wait
    echo "run of $cases$suffix $((SECONDS - start)) s" >> "$folder/times.txt"
    for name in $cases; do
        local result
        result=$(grep -E '^reset_x: (PASS|FAIL)' "$folder/run_$name$suffix.log" | tail -n 1)
        echo "${result:-reset_x: FAIL $name: no result, log in $folder/run_$name$suffix.log}"
    done
}

reset_run() {
    local folder=$1
    local case_script=${2:-}
    reset_build "$folder" "$case_script" || return 1
    local results
    results=$(reset_cases_run "$folder" "" "$reset_cases")
    echo "$results"
    ! grep -qv '^reset_x: PASS' <<< "$results"
}

# Every run reads one copy, since the flow may rewrite the database meanwhile
if [ -f "$database" ]; then
    source_line="$database ($(stat -c '%s bytes, modified %y' "$database"))"
    cp "$database" "$build/database.odb.tmp" && mv "$build/database.odb.tmp" "$build/database.odb"
else
    source_line="$database (missing)"
    rm -f "$build/database.odb"
fi
copy=$build/database.odb

# Models and their unit test come first, since every run depends on them
if ! "$here/cell_models.sh" "$models" > "$build/models.log" 2>&1; then
    cat "$build/models.log"
    echo "netlist_sim: FAIL cell models, log in $build/models.log"
    exit 1
fi
if ! timed cell_test "$build/cell_test"; then
    grep -h 'cell_tb' "$build/cell_test/icarus.log" "$build/cell_test/verilator.log"
    echo "netlist_sim: FAIL cell model test, logs in $build/cell_test"
    exit 1
fi
cell_line="cell model test: PASS on Icarus (delayed models, four-state) and Verilator (zero-delay models), ${elapsed} s"
echo "$cell_line"
status=0

# Scan shift
if [ "$mode" = scan ] || [ "$mode" = all ]; then
    result=$(scan_run "$build/scan")
    scan_status=$?
    {
        echo "Scan shift simulation of $source_line"
        echo
        echo "$cell_line"
        sed -n 's/^chain /traced chain /p' "$build/scan/export.log"
        echo "clock gate test enables: $(awk '{print $3}' "$build/scan/clock_gates.txt" 2>/dev/null | sort | uniq -c | xargs)"
        echo "run times: $(cat "$build/scan/times.txt" 2>/dev/null)"
        echo
        grep -h '^scan_shift: chain' "$build/scan/run.log" 2>/dev/null
        echo "$result"
    } > "$build/scan_shift.rpt"
    [ "$scan_status" -eq 0 ] || status=1
fi

# Four-state reset
if [ "$mode" = reset ] || [ "$mode" = all ]; then
    results=$(reset_run "$build/reset")
    reset_status=$?
    {
        echo "Four-state reset simulation of $source_line"
        echo
        echo "$cell_line"
        echo "times: $(paste -sd ';' "$build/reset/times.txt" 2>/dev/null | sed 's/;/; /g')"
        for name in $reset_cases; do
            echo
            echo "case $name"
            grep -h '^reset_x: ' "$build/reset/run_$name.log" 2>/dev/null | grep -v '^reset_x: \(PASS\|FAIL\)'
        done
        echo
        echo "$results"
        if [ "$reset_status" -eq 0 ]; then
            echo "reset_x: PASS 4 of 4 cases"
        else
            echo "reset_x: FAIL $(grep -c '^reset_x: PASS' <<< "$results") of 4 cases passed"
        fi
    } > "$build/reset_x.rpt"
    [ "$reset_status" -eq 0 ] || status=1
fi

# Bad inputs: each must fail, and for the reason that the case sets up
if [ "$mode" = cases ] || [ "$mode" = all ]; then
    rejected=0
    {
        echo "Bad inputs of the netlist simulations, on $source_line"
        echo

        if cell_test "$build/case_cell" "$root/tests/cases/sdfh_select_swapped.v"; then
            echo "sdfh_select_swapped: not rejected"
        elif grep -q 'SDFH QN for D' "$build/case_cell/icarus.log" && grep -q 'SDFH QN for D' "$build/case_cell/verilator.log"; then
            echo "sdfh_select_swapped: rejected as expected: $(grep -m 1 'SDFH QN for D' "$build/case_cell/icarus.log")"
            rejected=$((rejected + 1))
        else
            echo "sdfh_select_swapped: failed for another reason, logs in $build/case_cell"
        fi

        # Chain 3 skips 500 flops, so it shifts by its traced length less
        # 500, with its own polarity (500 inverting flops keep the parity)
        result=$(scan_run "$build/case_scan" "$root/tests/cases/scan_si_swapped.tcl")
        case_status=$?
        chain_line=$(grep -m 1 '^scan_shift: chain 3 on ' "$build/case_scan/run.log")
        expected_shift=""
        if [[ $chain_line =~ length\ ([0-9]+),\ polarity\ ([01]), ]]; then
            expected_shift="shifts by $((BASH_REMATCH[1] - 500)) with polarity ${BASH_REMATCH[2]}, FAIL"
        fi
        if [ $case_status -eq 0 ]; then
            echo "scan_si_swapped: not rejected: $result"
        elif [ -z "$expected_shift" ]; then
            echo "scan_si_swapped: chain 3's length and polarity not found in $build/case_scan/run.log"
        elif [[ $result =~ ^scan_shift:\ FAIL\ chain\ 3\ at\ cycle\ [0-9]+$ ]] && grep -q "^scan_shift: chain 3 .*$expected_shift" "$build/case_scan/run.log"; then
            echo "scan_si_swapped: rejected as expected: $result"
            grep '^scan_shift: chain 3 ' "$build/case_scan/run.log" | tail -n 1
            rejected=$((rejected + 1))
        else
            echo "scan_si_swapped: failed for another reason: $result"
        fi

        # A flop without reset must fail every case
        flop_rejected=0
        if results=$(reset_build "$build/case_reset" "$root/tests/cases/reset_x_flop_without_reset.tcl" &&
            reset_cases_run "$build/case_reset" "" "$reset_cases"); then
            while read -r line; do
                if [[ $line =~ ^reset_x:\ FAIL\ [a-z_]+:\ dec_valid\ unknown\ in\  ]]; then
                    flop_rejected=$((flop_rejected + 1))
                fi
            done <<< "$results"
        fi
        echo "$results"
        if [ "$flop_rejected" -eq 4 ]; then
            echo "reset_x_flop_without_reset: rejected as expected in 4 of 4 cases"
            rejected=$((rejected + 1))
        else
            echo "reset_x_flop_without_reset: rejected for dec_valid in $flop_rejected of 4 cases"
        fi

        # The lone-reset cases without their reset must fail on the good
        # netlist, for the outputs that the unknown inputs reach
        lone_rejected=0
        if ! cmp -s "$build/reset/source.txt" <(echo "$source_line"); then
            reset_build "$build/reset" > /dev/null
        fi
        if [ -s "$build/reset/reset_x.vvp" ] && cmp -s "$build/reset/source.txt" <(echo "$source_line"); then
            results=$(reset_cases_run "$build/reset" "_skipped" "core_alone fabric_alone" +skip_lone_reset)
            echo "$results"
            grep -q '^reset_x: FAIL core_alone: .*sym_ready unknown' <<< "$results" && lone_rejected=$((lone_rejected + 1))
            grep -q '^reset_x: FAIL fabric_alone: .*IRQ_ENABLE read 0*[xX]' <<< "$results" && lone_rejected=$((lone_rejected + 1))
        fi
        if [ "$lone_rejected" -eq 2 ]; then
            echo "reset_x_lone_reset_skipped: rejected as expected in 2 of 2 cases"
            rejected=$((rejected + 1))
        else
            echo "reset_x_lone_reset_skipped: rejected in $lone_rejected of 2 cases"
        fi

        # A core reset that sym_ready and STATUS do not show must fail
        # core_alone on both
        results=$(reset_build "$build/case_hidden" "$root/tests/cases/reset_x_core_reset_hidden.tcl" &&
            reset_cases_run "$build/case_hidden" "" core_alone)
        echo "$results"
        if grep -q '^reset_x: FAIL core_alone: .*STATUS in core reset read' <<< "$results" &&
            grep -q '^reset_x: FAIL core_alone: .*sym_ready or dec_valid not low' <<< "$results"; then
            echo "reset_x_core_reset_hidden: rejected as expected"
            rejected=$((rejected + 1))
        else
            echo "reset_x_core_reset_hidden: not rejected for both sym_ready and STATUS"
        fi

        if [ "$rejected" -eq 5 ]; then
            echo "netlist_sim cases: PASS 5 of 5 bad inputs rejected"
        else
            echo "netlist_sim cases: FAIL $rejected of 5 bad inputs rejected"
        fi
    } > "$build/cases.rpt"
    cat "$build/cases.rpt"
    [ "$rejected" -eq 5 ] || status=1
fi

# Result lines last
[ -f "$build/scan_shift.rpt" ] && { [ "$mode" = scan ] || [ "$mode" = all ]; } && tail -n 1 "$build/scan_shift.rpt"
[ -f "$build/reset_x.rpt" ] && { [ "$mode" = reset ] || [ "$mode" = all ]; } && tail -n 1 "$build/reset_x.rpt"
exit $status
