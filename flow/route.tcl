# Detailed routing on M1 to M7
source $::env(PROJECT_ROOT)/flow/common.tcl

read_stage 10_grt
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The router builds a graph for each worker of 7 x 7 gcells, and its memory
# grew by 1.2 GB for each percent of the first pass on the global router's
# 0.57 um gcells (37 GB at a fifth, when the machine has 47). Gcells twice as
# wide take a third less, and the router maps the guides onto them.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [$block getGCellGrid]
set step 1140
$grid resetGrid
$grid addGridPatternX 0 [expr {[$die xMax] / $step + 1}] $step
$grid addGridPatternY 0 [expr {[$die yMax] / $step + 1}] $step

set report_dir $build_dir/reports
file mkdir $report_dir
# ROUTE_ITERATIONS bounds the router's passes (default 64, the router's own);
# a bounded route leaves violations, which sign-off's routing check counts.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter $iterations -verbose 1

# The kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $report_dir/route_antennas.txt
if {![design_is_routed]} {
  puts "unrouted nets remain"
  if {$iterations >= 64} {
    error "unrouted nets remain"
  }
}
write_stage 11_route
