# Hold at FF alone on the global routes, the last repair before detailed
# routing
#
# With SS and FF loaded in one session the port budgets refer to a register
# that suits both corners, while sign-off times FF alone against the
# register nearest FF's own mean. After global routing in both corners,
# FF alone read scan_in[3] into lane 9 at -5.6 ps where the session had it
# met. This session loads FF only, routes again, and repairs hold in
# functional mode with the scan paths free (the same scan and input paths
# as shift mode). Setup at SS is not seen here: the paths touched are port
# inputs with 400 ps of budget.
source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage 10_grt_both -corners FF
tighten_input_hold func 25
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

set report_dir $build_dir/reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion_hold.rpt
estimate_parasitics -global_routing
slacks "FF alone, global route"
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $report_dir/congestion_final.rpt
estimate_parasitics -global_routing
slacks "FF alone, after hold repair"

check_placement -verbose
global_connect
write_guides $build_dir/10_grt.guide
write_stage 10_grt
