# Global routing on M2 to M7 (M1 is the cells' own layer), with repair on the
# global routes' parasitics
source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage 9_hold -corners {SS FF}
# A quarter of each layer's tracks is kept free, as the platform does,
# except on M4 and M6: with the lane array, the horizontal layers over the
# western lane columns overflowed the first route by 16,746 with a quarter
# kept free on all, and by 3,192 with a twentieth on M4 and M6
foreach layer {M2 M3 M5 M7} {
  set_global_routing_layer_adjustment $layer 0.25
}
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer 0.05
}

# The global router works without the trunk's non-default rule: with the
# rule and the M6 to M7 clock range, its two-dimensional usage wrapped below
# zero beside the demapper's clock gate and it stopped (GRT-0228, usage
# 65,440 against a limit of 3,300), with or without pin access, and with an
# M5 to M7 range too; without the rule it routed. The trunk takes one track
# in the guides, which M6 and M7 have to spare (the clock nets above the
# leaves are about 12 mm there), and the detailed route gets the rule back
# (flow/route.tcl). Each net keeps its rule's name in a property: the tree
# stage's trunk rule and the tree builder's own rule on its upper nets.
set block [ord::get_db_block]
set ruled_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    odb::dbStringProperty_create $net routing_rule [$rule getName]
    $net setNonDefaultRule NULL
    incr ruled_nets
  }
}
puts "global route: non-default rules taken off $ruled_nets clock nets"

set report_dir $build_dir/reports
file mkdir $report_dir

# Hold first, on the placement estimate, with the margin for the loss to
# the extracted wires (the first routed layout lost 12.5 ps of hold at FF
# from the global routes' parasitics). On the global routes every hold
# buffer reroutes its nets at once: 2,963 endpoints under the margin took
# over 20 minutes there without a first report. Hold paths are short and
# depend on the tree, which both estimates time alike.
estimate_parasitics -placement
slacks "placement estimate, before hold repair"
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
legalize

pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
slacks "global route"

# Repair on the routes' parasitics, then legalise and reroute what moved.
# The first routed layout lost 25 ps of setup and 12.5 ps of hold at FF
# from these parasitics to the extracted ones, and had slew misses on long
# wires: the margins cover part of that, and the ECO on the route the rest.
# At 35% and 15% the fifth layout still routed one net to 325.3 ps against
# 320 ps and one to 23.34 fF against 23.04 fF, and a post-route ECO with
# new cells did not route.
repair_design -slew_margin 45 -cap_margin 25
repair_timing -setup -setup_margin 10 -repair_tns 100
# What the setup repair took from hold, on the routes' parasitics
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
slacks "after repair"

check_placement -verbose

global_connect
write_stage 10_grt_both
