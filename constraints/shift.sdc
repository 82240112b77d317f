# Pinnacle-LDPC scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# After clock tree synthesis the flow sets ::clock_tree_built and reads this
# file again, so that clocks and port budgets follow the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift mode selects the scan inputs, opens every clock gate through its
# test enable and takes the core reset straight from rst_n.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Port budgets count from the mean clock arrival at the registers. The
# tester drives and strobes every port 4 ns from it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# clk: scan chains 0 to 14, core reset and the links
# rst_n reaches every core flop through the synchronizer's bypass here, and
# the tester holds it with the other inputs.
set core_inputs [get_ports {rst_n sym_valid sym_first sym_i[*] sym_q[*] dec_ready}]
set core_outputs [get_ports {sym_ready dec_valid dec_data[*] dec_last dec_parity_ok}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# hclk: scan chain 15 and the AHB-Lite slave
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[15]}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Crossings between clk and hclk
# The clocks stay asynchronous and no chain mixes them. Every crossing ends
# in a two-flop synchronizer or a qualified holding register, as in
# functional mode, so each path is bounded by one clk period and has no hold
# check. In this mode they include rst_n into the fabric's reset
# synchronizer, which starts at the tester's 4 ns.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
