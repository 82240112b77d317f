# Figures of the laid-out block that sign-off does not measure: clock
# insertion delay and skew, Vt mix and utilization
#
#   FINAL_DB      laid-out database (default build/flow/12_final.odb)
#   SPEF          parasitics of FINAL_DB at the slow corner; without it the
#                 script extracts them itself when the database is routed
#   REPORT        where the figures go (default build/figures/block_figures.txt)

source $::env(PROJECT_ROOT)/flow/common.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set final_db [setting FINAL_DB $project_dir/build/flow/12_final.odb]
set report_file [setting REPORT $project_dir/build/figures/block_figures.txt]
file mkdir [file dirname $report_file]

# Targets of the specification
set max_insertion_ps 350.0
set max_skew_ps 80.0
set max_slvt_share 35.0
set min_rvt_share 30.0

set lines {}
set failures 0
proc figure {name value unit target ok} {
  global lines failures
  set verdict [expr {$ok ? "ok  " : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  lappend lines [format "%s %-28s %10s %-4s %s" $verdict $name $value $unit $target]
}

# Cells by kind
read_db $final_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set counts {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    set fill_area [expr {$fill_area + [area_of $master]}]
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend other $name
    continue
  }
  dict incr counts $flavour
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
}
if {[llength $other]} {
  error "cells of no known flavour: [lsort -unique $other]"
}
if {$cells == 0} {
  error "no standard cells in $final_db"
}

# Vt mix of placed cells, fill, decap and taps excluded
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
set rvt [expr {100.0 * [dict get $counts R] / $cells}]
set lvt [expr {100.0 * [dict get $counts L] / $cells}]
figure "cells" $cells "" "fill, decap, taps and macros excluded" 1
figure "SLVT share" [format %.1f $slvt] "%" "at most $max_slvt_share" [expr {$slvt <= $max_slvt_share}]
figure "RVT share" [format %.1f $rvt] "%" "at least $min_rvt_share" [expr {$rvt >= $min_rvt_share}]
figure "LVT share" [format %.1f $lvt] "%" "" 1

# Utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set final_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure "utilization, final" [format %.1f $final_utilization] "%" "cells and macros over the core, fill excluded" 1
set die [$block getDieArea]
figure "die" [format "%.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] "um" "" 1
figure "die area" [format %.0f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]] "um2" "" 1

# Clock tree at SS: latest arrival from the port and spread of arrivals at
# every register and macro clock pin, on the routed wires
read_timing_libraries SS
read_constraints func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set spef [setting SPEF ""]
if {$spef ne ""} {
  read_spef $spef
} elseif {[routed $block]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
foreach clock {clk hclk} {
  set latest -1e30
  set earliest 1e30
  set sinks 0
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    incr sinks
  }
  if {$sinks == 0} {
    error "no sinks on $clock"
  }
  set insertion $latest
  set skew [expr {$latest - $earliest}]
  set arrivals [lsort -real -index 1 $arrivals]
  foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
    lappend lines [format "     %-60s %8.1f ps" {*}$entry]
  }
  figure "$clock sinks" $sinks "" "registers and macros" 1
  figure "$clock insertion delay" [format %.1f $insertion] "ps" "at most $max_insertion_ps" [expr {$insertion <= $max_insertion_ps}]
  figure "$clock skew" [format %.1f $skew] "ps" "at most $max_skew_ps" [expr {$skew <= $max_skew_ps}]
}

# Report
set output [open $report_file w]
puts $output "database $final_db"
puts $output [join $lines \n]
close $output
puts [join $lines \n]
if {$failures} {
  puts "block_figures: FAIL, $failures figures miss their targets"
  exit 1
}
puts "block_figures: PASS"
