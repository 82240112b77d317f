# Pinnacle-LDPC functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# After clock tree synthesis the flow sets ::clock_tree_built and reads this
# file again, so that clocks and port budgets follow the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds scan shift off, which also keeps the clock gates'
# test enable low, and keeps the reset synchronizer in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates, 5% on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# clk: symbol input link
set_input_delay {*}$core_outside -max 400 [get_ports {sym_valid sym_first sym_i[*] sym_q[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_valid sym_first sym_i[*] sym_q[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports sym_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sym_ready]

# clk: decoded output link
set_input_delay {*}$core_outside -max 450 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {dec_valid dec_data[*] dec_last dec_parity_ok}]
set_output_delay {*}$core_outside -min 0 [get_ports {dec_valid dec_data[*] dec_last dec_parity_ok}]

# clk: scan chains 0 to 14
# The scan ports carry nothing in this mode, but the chain ends are
# functional registers, so the ports keep a budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# clk: core reset
# rst_n is asynchronous and reaches only the reset synchronizer's first flop
# in this mode. The bound keeps its wire short, and hold has no meaning for it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hclk: AHB-Lite slave, fabric reset and interrupt
set_input_delay {*}$fabric_outside -max 1250 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# hclk: scan chain 15
set_input_delay {*}$fabric_outside -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# Crossings between clk and hclk
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer
# or in a holding register that a synchronized handshake qualifies, so each
# path is bounded by one clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
