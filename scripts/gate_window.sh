#!/usr/bin/env bash
# The demapper's clock gate against its idle time, on the RTL and on a bad input
set -uo pipefail
cd "$(dirname "$0")/.."
build=build/gate_window
rm -rf "$build"
mkdir -p "$build/models" "$build/good" "$build/bad"

# Cell and macro models
# Every clock-gate cell that ldpc_clock_gate may pick gets the same model
for cell in ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx5_ASAP7_75t_SL; do
    cat <<EOF
module $cell (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done > "$build/models/clock_gate.v"
# The kit's fakeram models OR a write into the old word, so the copies here
# write the word itself.
for macro in fakeram_256x64 fakeram_256x128; do
    sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
        "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$build/models/$macro.v"
    if grep -q 'wd_in) |' "$build/models/$macro.v" || ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/models/$macro.v"; then
        echo "gate_window: FAIL the write of $FLOW_HOME/platforms/asap7/verilog/$macro.v was not corrected"
        exit 1
    fi
done
models=("$build/models/clock_gate.v" "$build/models/fakeram_256x64.v" "$build/models/fakeram_256x128.v"
    rtl/models/fakeram7_64x256.sv)
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Bad input: the demapper with its gate enable held on
bad_sources=()
for file in "${sources[@]}"; do
    if [ "$file" = rtl/ldpc_demapper.sv ]; then
        sed -f tests/cases/demap_gate_always_on.sed "$file" > "$build/bad/ldpc_demapper.sv"
        if cmp -s "$file" "$build/bad/ldpc_demapper.sv"; then
            echo "gate_window: FAIL tests/cases/demap_gate_always_on.sed no longer changes rtl/ldpc_demapper.sv"
            exit 1
        fi
        file=$build/bad/ldpc_demapper.sv
    fi
    bad_sources+=("$file")
done

# Build and clean run of one source set
run() {
    local folder=$1
    shift
    local start=$SECONDS
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module pinnacle_ldpc_tb \
        -Mdir "$folder/obj" -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
        "${models[@]}" "$@" tb/pinnacle_ldpc_tb.sv tb/demap_gate_monitor.sv > "$folder/build.log" 2>&1 || return 1
    local built=$SECONDS
    "$folder/obj/Vpinnacle_ldpc_tb" +test=clean > "$folder/run.log" 2>&1
    echo "build $((built - start)) s, run $((SECONDS - built)) s" > "$folder/times.txt"
}

status=0
if ! run "$build/good" "${sources[@]}"; then
    echo "gate_window: FAIL Verilator build of the RTL, log in $build/good/build.log"
    status=1
elif grep -q -E '^(GATE|BENCH) FAIL' "$build/good/run.log" || ! grep -q '^BENCH PASS' "$build/good/run.log"; then
    grep -m 3 -E '^(GATE|BENCH) FAIL' "$build/good/run.log"
    echo "gate_window: FAIL on the RTL, log in $build/good/run.log"
    status=1
else
    echo "RTL: $(grep '^GATE demapper' "$build/good/run.log") ($(cat "$build/good/times.txt"))"
fi

if ! run "$build/bad" "${bad_sources[@]}"; then
    echo "gate_window: FAIL Verilator build of the bad input, log in $build/bad/build.log"
    status=1
elif grep -q '^GATE FAIL' "$build/bad/run.log"; then
    echo "demap_gate_always_on: rejected as expected: $(grep -m 1 '^GATE FAIL' "$build/bad/run.log")"
    echo "demap_gate_always_on: $(grep '^GATE demapper' "$build/bad/run.log")"
else
    echo "demap_gate_always_on: not rejected, log in $build/bad/run.log"
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "gate_window: PASS"
else
    echo "gate_window: FAIL"
fi
exit $status
