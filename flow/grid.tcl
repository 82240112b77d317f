# Supply check of one net on the placed design: every supply pin of its kind
# is on the net, and every shape and instance of the net reaches the grid
source $::env(PROJECT_ROOT)/flow/common.tcl

read_stage 7_place
set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
set kind [$net getSigType]

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq $kind && [$iterm getNet] ne $net} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  puts [join [lrange $loose 0 19] \n]
  error "[llength $loose] $kind pins are not on [$net getName]"
}

check_power_grid -net [$net getName] -error_file $build_dir/reports/grid_[$net getName].rpt
