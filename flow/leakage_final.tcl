# Recovered database: the closed one with the swaps of the last clean round,
# and its TT leakage by flavour and unit before and after
source $::env(PROJECT_ROOT)/flow/common.tcl

set start [expr {[info exists ::env(LEAKAGE_START)] && $::env(LEAKAGE_START) ne "" ? $::env(LEAKAGE_START) : "12_final"}]
set work $build_dir/leakage
open_stage $start -corners TT -mode func -free 0
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]
set scene [sta::cmd_scene]

# Unit of a cell: its module, with the demapper's datapath in the demapper
proc unit_of {inst} {
  set module [$inst getModule]
  if {$module eq "NULL"} {
    return pinnacle_ldpc
  }
  set unit [lindex [split [$module getName] \$] 0]
  return [expr {$unit eq "ldpc_demap_datapath" ? "ldpc_demapper" : $unit}]
}

# Leakage of every standard cell, fill, decap and taps aside, in uW
proc tally {} {
  global block scene
  set totals {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} continue
    set leakage [expr {[lindex [sta::instance_power $cell $scene] 2] * 1e6}]
    foreach key [list flavour,$flavour unit,[unit_of $inst] all] {
      dict incr totals $key,cells
      dict set totals $key,uw [expr {([dict exists $totals $key,uw] ? [dict get $totals $key,uw] : 0.0) + $leakage}]
    }
  }
  return $totals
}
set before [tally]

# Swaps of the last clean round
set swaps 0
set steps {}
set input [open $work/accepted.txt]
foreach line [split [read $input] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "accepted.txt: unreadable line '$line'"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "accepted.txt: '$line' names nothing in the database"
  }
  regexp {_75t_(L|R|SL)$} [[$inst getMaster] getName] -> from
  regexp {_75t_(L|R|SL)$} $master_name -> to
  dict incr steps "$from to $to"
  $inst swapMaster $master
  incr swaps
}
close $input
set after [tally]

write_stage 13_leakage
write_def $build_dir/13_leakage.def

# Report
set lines {}
lappend lines "Leakage recovery on $start: $swaps cells moved"
dict for {step count} $steps {
  lappend lines [format "  %-12s %7d" $step $count]
}
lappend lines "" [format "%-22s %8s %10s %8s %10s %8s" "TT leakage" cells "before uW" cells "after uW" change]
proc row {label key} {
  global before after lines
  set cells_before [expr {[dict exists $before $key,cells] ? [dict get $before $key,cells] : 0}]
  set cells_after [expr {[dict exists $after $key,cells] ? [dict get $after $key,cells] : 0}]
  set uw_before [expr {[dict exists $before $key,uw] ? [dict get $before $key,uw] : 0.0}]
  set uw_after [expr {[dict exists $after $key,uw] ? [dict get $after $key,uw] : 0.0}]
  set change [expr {$uw_before > 0 ? [format "%+.1f%%" [expr {100.0 * ($uw_after - $uw_before) / $uw_before}]] : "-"}]
  lappend lines [format "%-22s %8d %10.1f %8d %10.1f %8s" $label $cells_before $uw_before $cells_after $uw_after $change]
}
foreach flavour {SL L R} label {SLVT LVT RVT} {
  row $label flavour,$flavour
}
set units {}
foreach key [concat [dict keys $before] [dict keys $after]] {
  if {[regexp {^unit,(.*),cells$} $key -> unit]} {
    dict set units $unit 1
  }
}
lappend lines ""
foreach unit [lsort [dict keys $units]] {
  row $unit unit,$unit
}
lappend lines ""
row "standard cells" all
set cells [dict get $after all,cells]
lappend lines "" [format "Vt mix after: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of %d cells" \
  [expr {100.0 * [dict get $after flavour,SL,cells] / $cells}] [expr {100.0 * [dict get $after flavour,L,cells] / $cells}] \
  [expr {100.0 * [dict get $after flavour,R,cells] / $cells}] $cells]

# Timing of the closed database and of the last clean round
set final_round [string trim [read [set input [open $work/final_round.txt]]]]
close $input
lappend lines "" [format "%-10s %12s %12s %12s %12s" "" "setup before" "setup after" "hold before" "hold after"]
foreach label {func_SS shift_SS func_TT shift_TT func_FF shift_FF} {
  set figures {}
  foreach round [list 0 $final_round] {
    set input [open $work/round_$round/$label.summary]
    set fields [read $input]
    close $input
    lappend figures [lindex $fields 4] [lindex $fields 8]
  }
  lassign $figures setup_before hold_before setup_after hold_after
  lappend lines [format "%-10s %12s %12s %12s %12s" $label $setup_before $setup_after $hold_before $hold_after]
}

file mkdir $build_dir/reports
set output [open $build_dir/reports/leakage_eco.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
if {[dict get $after all,uw] >= [dict get $before all,uw]} {
  error "TT leakage did not fall"
}
