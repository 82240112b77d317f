# Hold at FF alone, one mode a session, the last repair before detailed
# routing: MODE (func or shift), GRT_HOLD_IN, GRT_HOLD_OUT. The session that
# writes 10_grt, which detailed routing reads, routes again and writes the
# guides.
#
# With SS and FF loaded in one session the port budgets refer to a register
# that suits both corners, while sign-off times FF alone against the
# register nearest FF's own mean. After global routing in both corners,
# FF alone read scan_in[3] into lane 9 at -5.6 ps where the session had it
# met. This session loads FF only and repairs hold. Functional mode has the
# scan paths free; shift mode adds rst_n into the reset synchronizer's first
# flop and through its bypass, which functional mode leaves without a hold
# check. Setup at SS is not seen here: the paths touched are port inputs
# with 400 ps of budget or more, and scan links.
#
# Hold is repaired on the placement estimate with the input delays moved
# 25 ps earlier, since a global route of the lane array takes half an hour
# of congestion passes.
source $::env(PROJECT_ROOT)/flow/common.tcl

set mode $::env(MODE)
open_stage $::env(GRT_HOLD_IN) -corners FF -mode $mode
tighten_input_hold $mode 25
estimate_parasitics -placement
slacks "$mode, FF alone, placement estimate"
# The fifth layout's routed wires took 7 ps from a scan link repaired
# with 5 ps here
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
legalize
estimate_parasitics -placement
slacks "$mode, FF alone, after hold repair"
check_placement -verbose
global_connect

set out $::env(GRT_HOLD_OUT)
if {$out eq "10_grt"} {
  foreach layer {M2 M3 M5 M7} {
    set_global_routing_layer_adjustment $layer 0.25
  }
  foreach layer {M4 M6} {
    set_global_routing_layer_adjustment $layer 0.05
  }
  set report_dir $build_dir/reports
  pin_access
  # The report lists gcells whose tracks are over after layer assignment,
  # while the router's own table reads no overflow on any layer and runs no
  # further pass. The lane array's route kept 2 such gcells at one track
  # over in the fourth pass and 10 in the fifth, which routed clean; with
  # the 1,602 buffers of the 45% slew margin the sixth keeps 45 gcells over
  # by 1 or 2 tracks (74 in all, the same after 30 and 100 passes), at the
  # shifters' edges. Up to 100 tracks over are accepted; more stop the stage.
  # The router writes the report only when some gcell is over (the seventh
  # layout's route, with none, left no file), so its own table, read from
  # the verbose output, must then read no overflow.
  set report_file $report_dir/congestion_final.rpt
  file delete -force $report_file
  set table [capture {global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $report_file}]
  puts $table
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $table -> max_h max_v table_overflow]} {
    error "the global router's congestion table was not found in its output"
  }
  set overflow 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] \n] {
      if {[regexp {overflow:(\d+)} $line -> count]} {
        incr overflow $count
      }
    }
    close $report
  } elseif {$table_overflow != 0} {
    error "the global router's table reads an overflow of $table_overflow, and it wrote no congestion report"
  } else {
    puts "global route: no congestion report written, and the router's table reads no overflow"
  }
  puts "global route overflow: $overflow"
  if {$overflow > 100} {
    error "global route left an overflow of $overflow"
  }
  estimate_parasitics -global_routing
  slacks "$mode, FF alone, global route"
  write_guides $build_dir/$out.guide
}
write_stage $out
