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

# The non-default rules that the global route left off (flow/grt.tcl),
# back on their nets from the name each net kept
set ruled_nets 0
foreach net [$block getNets] {
  set property [odb::dbStringProperty_find $net routing_rule]
  if {$property eq "NULL"} continue
  set rule [$block findNonDefaultRule [$property getValue]]
  if {$rule eq "NULL"} {
    error "non-default rule [$property getValue] of [$net getName] is missing"
  }
  $net setNonDefaultRule $rule
  odb::dbProperty_destroy $property
  incr ruled_nets
}
if {[$block findNonDefaultRule clock_trunk] eq "NULL" || $ruled_nets == 0} {
  error "no net got its non-default rule back"
}
puts "route: non-default rules back on $ruled_nets clock nets"

# A band of M3 along each memory's edges, outside its outline, while the
# router works. The sixth layout's route ended on one violation it could not
# clear in 54 passes: an M2 wire 18 nm below the lower posterior memory's
# edge, and a via up to M3 whose pad stood 13 nm from the memory's M3
# obstruction. The band keeps M3 shapes 50 nm out; it lies inside the
# memories' 2 um halo, where no cell stands, and is removed after routing.
set band 50
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach rect [list \
      [list [expr {$x0 - $band}] [expr {$y0 - $band}] [expr {$x1 + $band}] $y0] \
      [list [expr {$x0 - $band}] $y1 [expr {$x1 + $band}] [expr {$y1 + $band}]] \
      [list [expr {$x0 - $band}] $y0 $x0 $y1] \
      [list $x1 $y0 [expr {$x1 + $band}] $y1]] {
    lassign $rect bx0 by0 bx1 by1
    set bx0 [expr {max($bx0, [$die xMin])}]
    set by0 [expr {max($by0, [$die yMin])}]
    set bx1 [expr {min($bx1, [$die xMax])}]
    set by1 [expr {min($by1, [$die yMax])}]
    if {$bx1 <= $bx0 || $by1 <= $by0} continue
    lappend bands [odb::dbObstruction_create $block $m3 $bx0 $by0 $bx1 $by1]
  }
}
puts "route: [llength $bands] M3 bands along the memories' edges"

set report_dir $build_dir/reports
file mkdir $report_dir
# ROUTE_ITERATIONS bounds the router's passes (default 64, the router's own);
# a bounded route leaves violations, which sign-off's routing check counts.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter $iterations -verbose 1

foreach obstruction $bands {
  odb::dbObstruction_destroy $obstruction
}

# The kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $report_dir/route_antennas.txt
if {![design_is_routed]} {
  puts "unrouted nets remain"
  if {$iterations >= 64} {
    error "unrouted nets remain"
  }
}
write_stage 11_route
