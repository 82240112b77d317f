# Global placement
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/settings.tcl

read_stage 5_scan
read_timing_libraries
read_constraints func
set_parasitic_estimates
set_barred_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

buffer_ports
global_placement -density 0.62 -pad_left 1 -pad_right 1

global_connect
write_stage 6_place_global
