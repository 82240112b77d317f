# Placed timing at SS in one mode, ideal clocks; fails on any unconstrained
# endpoint or register without a clock
source $::env(PROJECT_ROOT)/flow/common.tcl

set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_place"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_stage $stage
read_timing_libraries $corner
if {$stage ne "7_place"} {
  set ::clock_tree_built 1
}
read_constraints $mode
set_parasitic_estimates
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report_dir $build_dir/reports
set label [expr {$stage eq "7_place" ? $mode : "${stage}_${mode}_$corner"}]
set report [open $report_dir/timing_$label.txt w]
proc section {title body} {
  upvar report report
  puts $report "\n== $title\n"
  puts $report [uplevel 1 [list capture $body]]
}

# Cells, Vt mix and utilization; taps and macros are not counted as cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    incr cells
    dict incr flavours $flavour
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report "== Cells\n"
puts $report [format "cells %d, area %.0f um2, macros %.0f um2, utilization %.1f%%" $cells $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts $report [format "%-3s %6d  %4.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

section "Setup summary" {
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}
foreach group {clk hclk {path delay}} {
  section "Worst setup endpoints, $group" {
    report_checks -path_group $group -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
  }
  section "Worst setup paths, $group" {
    report_checks -path_group $group -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
  }
}
section "Worst hold paths" {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
}
# Clocks are ideal here, so a gate's lead of one cell over its registers is
# not in these slacks and has to come out of them
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
section "Clock gate enables" {
  report_checks -path_delay max -to $gate_enables -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -to $gate_enables -fields {fanout cap slew} -digits 1
}
section "Limits" {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
# Unconstrained endpoints and unclocked registers. An endpoint that only a
# set_max_delay times (the asynchronous reset input) has no hold check and
# is listed too, so endpoints with a setup slack are dropped.
set findings [capture {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}]
set unconstrained {}
set kind ""
foreach line [split $findings \n] {
  if {[regexp {^Warning: (.*)$} $line -> kind]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*unconstrained endpoint*" $kind]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_property $pin slack_max] < 1e20} continue
  }
  lappend unconstrained "$kind $name"
}
puts $report "\n== Constraint check\n\n$findings"
close $report

set summary [open $report_dir/timing_$label.summary w]
puts $summary [format "mode %s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

if {[llength $unconstrained]} {
  puts [join [lrange $unconstrained 0 19] \n]
  error "$mode: [llength $unconstrained] unconstrained endpoints or unclocked registers"
}
