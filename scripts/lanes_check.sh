#!/usr/bin/env bash
# Only LANES = 32 elaborates. The top, the decoder and the check lane are each
# elaborated as the top module by the synthesis front end (read_slang) and by
# the simulator (Verilator): at 32 lanes each must elaborate, and at 16 and 8
# lanes each must be refused with its own LANES message.
#   scripts/lanes_check.sh           on the RTL
#   scripts/lanes_check.sh --case    on the bad input tests/cases/lanes_check_removed.sed,
#                                    which must make the check fail
set -uo pipefail
cd "$(dirname "$0")/.."
build=build/lanes_check
rm -rf "$build"
mkdir -p "$build/rtl" "$build/logs"

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#sources[@]}" -eq 0 ]; then
    echo "lanes_check: FAIL no RTL files listed in design.json"
    exit 1
fi

# Modules that take LANES, with the file that holds each one's check
declare -A module_file=(
    [pinnacle_ldpc]=rtl/pinnacle_ldpc.sv
    [ldpc_decoder]=rtl/ldpc_decoder.sv
    [ldpc_check_lane]=rtl/ldpc_check_lane.sv
)

# The bad input takes the LANES checks out of all three files
if [ "${1:-}" = --case ]; then
    for i in "${!sources[@]}"; do
        file=${sources[$i]}
        for module in "${!module_file[@]}"; do
            if [ "$file" = "${module_file[$module]}" ]; then
                sed -f tests/cases/lanes_check_removed.sed "$file" > "$build/rtl/$(basename "$file")"
                if cmp -s "$file" "$build/rtl/$(basename "$file")"; then
                    echo "lanes_check: FAIL tests/cases/lanes_check_removed.sed no longer changes $file"
                    exit 1
                fi
                module_file[$module]=$build/rtl/$(basename "$file")
                sources[$i]=$build/rtl/$(basename "$file")
            fi
        done
    done
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--case]"
    exit 2
fi

# Port-only models of the clock-gate cells; the macros' models come from the kit
for cell in ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx5_ASAP7_75t_SL; do
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  assign GCLK = CLK;\nendmodule\n' "$cell"
done > "$build/clock_gate.v"
models=("$build/clock_gate.v" "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" rtl/models/fakeram7_64x256.sv)
for file in "${models[@]}"; do
    if [ ! -f "$file" ]; then
        echo "lanes_check: FAIL model $file not found"
        exit 1
    fi
done

failed=0
for module in pinnacle_ldpc ldpc_decoder ldpc_check_lane; do
    for lanes in 32 16 8; do
        for tool in slang verilator; do
            log=$build/logs/${module}_${lanes}_$tool.log
            if [ "$tool" = slang ]; then
                yosys -p "read_slang -G LANES=$lanes ${models[*]} ${sources[*]} --top $module" > "$log" 2>&1
            else
                verilator --lint-only -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style --timing \
                    --top-module "$module" -GLANES="$lanes" "${models[@]}" "${sources[@]}" > "$log" 2>&1
            fi
            status=$?
            # The refusal must come from the module's own check
            refused=0
            if grep -q "${module_file[$module]}:[0-9]*:[0-9]*:.*LANES must be 32" "$log"; then
                refused=1
            fi
            if [ "$lanes" -eq 32 ]; then
                if [ "$status" -eq 0 ] && [ "$refused" -eq 0 ]; then
                    echo "pass  $module LANES=$lanes $tool: elaborates"
                else
                    echo "FAIL  $module LANES=$lanes $tool: exit $status, log $log"
                    failed=$((failed + 1))
                fi
            else
                if [ "$status" -ne 0 ] && [ "$refused" -eq 1 ]; then
                    echo "pass  $module LANES=$lanes $tool: refused by its LANES check"
                else
                    echo "FAIL  $module LANES=$lanes $tool: exit $status, own LANES message found: $refused, log $log"
                    failed=$((failed + 1))
                fi
            fi
        done
    done
done

if [ "$failed" -eq 0 ]; then
    echo "lanes_check: PASS"
else
    echo "lanes_check: FAIL $failed of 18"
    exit 1
fi
