# Netlist hierarchy: cells by unit and the synchronizer flops kept off the chains
source $::env(PROJECT_ROOT)/flow/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design -hier pinnacle_ldpc

# Module of every hierarchical instance, by path
set module_of {}
set leaves {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[get_property $cell is_hierarchical]} {
    dict set module_of $name [lindex [split [get_property $cell ref_name] \$] 0]
  } else {
    lappend leaves $name [get_property $cell ref_name]
  }
}

# Cells by unit: the deepest enclosing module, with the demapper's datapath
# counted in the demapper
set unit_cells {}
set unit_area {}
set master_area {}
set synchronizer_flops {}
foreach {name master} $leaves {
  set unit pinnacle_ldpc
  set path ""
  foreach part [lrange [split $name /] 0 end-1] {
    set path [string trimleft $path/$part /]
    set module [dict get $module_of $path]
    if {$module ne "ldpc_demap_datapath"} {
      set unit $module
    }
  }
  dict incr unit_cells $unit
  if {![dict exists $master_area $master]} {
    dict set master_area $master [get_property [lindex [get_lib_cells */$master] 0] area]
  }
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + [dict get $master_area $master]}]
  if {$unit in {ldpc_sync ldpc_reset_sync} && [string match DFF* $master]} {
    lappend synchronizer_flops $name
  }
}

set report [open $build_dir/reports/synth_units.txt w]
puts $report [format "%-20s %8s %10s" unit cells area_um2]
set total 0
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%-20s %8d %10.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
  incr total [dict get $unit_cells $unit]
}
puts $report [format "%-20s %8d" total $total]
close $report

set list [open $build_dir/synchronizer_flops.txt w]
puts $list [join [lsort $synchronizer_flops] \n]
close $list
puts "[llength $synchronizer_flops] synchronizer flops"
