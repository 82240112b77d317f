#!/usr/bin/env bash
# Simulation models of the ASAP7 cells and SRAM macros: cell_models.sh OUTPUT_FOLDER
#
# OUTPUT_FOLDER/zero_delay holds the models as the Liberty functions give
# them. OUTPUT_FOLDER/delayed has every flop and macro output change 1 ps
# after its clock edge, so that a flop on a later clock branch still samples
# the values of before the edge under any event order.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
output=$1
mkdir -p "$output/zero_delay" "$output/delayed"
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Standard cells from the TT Liberty functions
libraries=()
for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in LVT RVT SLVT; do
        found=$(ls "$library_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -n 1)
        libraries+=("$found")
    done
done
script=""
for library in "${libraries[@]}"; do
    script+="read_liberty -ignore_miss_func $library; "
done
yosys -q -p "$script write_verilog -noattr $output/liberty_cells.v" > "$output/yosys.log" 2>&1

# Clock gates: Yosys leaves cells described by a statetable out, so they are
# written here. The latch follows ENA | SE while CLK is low.
gates=$(zcat -f "${libraries[@]}" | sed -n 's/^\s*cell (\(ICG[^)]*\)).*/\1/p')
if [ -z "$gates" ]; then
    echo "cell models: no clock gates in the Liberty files"
    exit 1
fi
for gate in $gates; do
    cat <<EOF
module $gate (CLK, ENA, SE, GCLK);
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
done > "$output/clock_gates.v"

# Both sets. The kit's macro models lose their specify blocks, which hold
# only zero-delay placeholders and which Icarus cannot parse.
macros=("$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"
    "$root/rtl/models/fakeram7_64x256.sv")
{
    echo '`timescale 1ps/1ps'
    cat "$output/liberty_cells.v" "$output/clock_gates.v"
} > "$output/zero_delay/cells.v"
{
    echo '`timescale 1ps/1ps'
    sed -E 's/^(\s+\S+ <= )/\1#1 /' "$output/liberty_cells.v"
    cat "$output/clock_gates.v"
} > "$output/delayed/cells.v"
{
    echo '`timescale 1ps/1ps'
    sed '/^\s*specify/,/^\s*endspecify/d' "${macros[@]}"
} > "$output/zero_delay/macros.v"
sed -E 's/\brd_out <= /rd_out <= #1 /' "$output/zero_delay/macros.v" > "$output/delayed/macros.v"

# Every flop and macro update must have been given its delay
flops=$(grep -Ec '^\s+\S+ <= ' "$output/zero_delay/cells.v")
delayed_flops=$(grep -c '<= #1 ' "$output/delayed/cells.v")
delayed_reads=$(grep -c 'rd_out <= #1 ' "$output/delayed/macros.v")
if [ "$flops" -eq 0 ] || [ "$delayed_flops" -ne "$flops" ] || [ "$delayed_reads" -ne 6 ]; then
    echo "cell models: $delayed_flops of $flops flop updates and $delayed_reads of 6 macro reads delayed"
    exit 1
fi
echo "cell models: $(grep -c '^module' "$output/zero_delay/cells.v") cells with $(echo $gates | wc -w) clock gates, 3 macros, in $output"
