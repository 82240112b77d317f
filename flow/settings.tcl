# Physical settings of pinnacle_ldpc, read by the stages and by the floorplan check

# Outline
set core_utilization 0.48
set core_aspect 1.5
set core_margin 2.16

# Macros: instance, edges it is flush with, orientation
set macro_halo 2.0
set macro_places {
  u_llr_mem/u_macro       {west north} MY
  u_symbol_mem/u_macro    {west south} MY
  u_post_mem/u_macro_lo   {north}      MY
  u_post_mem/u_macro_hi   {south}      MY
  u_record_mem/u_macro    {east north} R0
}

# Pins by edge
set pin_sides {
  west  {clk rst_n sym_*}
  east  {dec_*}
  north {hclk hresetn ahb_* irq}
  south {scan_* test_mode}
}
set pin_layers {M4 M5}

# Routing and supply
set signal_layers {M2 M7}
# The global router gives this range to clock nets that drive no register
# clock pin (trunk, H-tree and the local trees' upper levels); the nets that
# drive registers keep the signal range. With M4 to M7 the router laid the
# sixth layout's trunk mostly on M4 and M5 (3.2 mm on each against 0.5 mm on
# M6 and M7), where the trunk's rule does not apply and the wires are thin:
# its root stage read 67.2 ps against 48.1 ps in the fifth layout.
set clock_layers {M6 M7}
set supply_pin_layer M9

# Scan
set scan_chains 16
set scan_fabric_chain 15
