# Pinnacle-LDPC decoder block: the specification's limits
kind = "block"
kit = "asap7"
cells = 155000                 # planned size, corrected to the first synthesis at 32 lanes

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Symbol input link, west edge, on clk
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"

# Decoded output link, east edge, on clk
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
against = "mean"

# AHB-Lite slave and interrupt, north edge, on hclk
[[timing.port]]
name = ["ahb_*", "irq", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
against = "mean"

[limits]
ir_drop_pct = 2.0

# Signal on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram_256x128 = 4.0, fakeram_256x64 = 2.0 }

# Line rate at 32 lanes: 576 bits a released position every 1.92 us
[[goal]]
figure = "bench_throughput_mbps"
min = 300.0

# Outline at RTL freeze: 3:2 at 48% starting utilization, 298.94 x 198.72 um
[[goal]]
figure = "die_area_um2"
max = 59407.0
