# Hold repair in the shift view, on the repaired tree, ahead of global routing
#
# Functional mode has no hold check on rst_n, which is asynchronous there and
# reaches only the reset synchronizer. Shift mode times rst_n as an input that
# the tester holds, into the synchronizer's first flop as well as through its
# bypass, so that path gets its hold buffers here (the first full sign-off
# run missed it by 40.2 ps at SS). Setup in shift mode has the whole 10 ns
# period; the functional view is repaired again at global routing.
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/settings.tcl

read_stage 9_repair
source $::env(PROJECT_ROOT)/flow/corners.tcl
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_constraints shift
set_parasitic_estimates
set_barred_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

slacks "shift, before hold repair"
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement
slacks "shift, after hold repair"
check_placement -verbose

global_connect
write_stage 9_shift
