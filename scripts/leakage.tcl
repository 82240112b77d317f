# Standard-cell leakage at TT, from report_power on the given database
#
#   DB        database (default build/flow/12_final.odb)
#   REPORT    where the figure goes (default build/figures/leakage.txt)
#   BASELINE  another run's report, whose figure this one must be below

source $::env(PROJECT_ROOT)/flow/common.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set db_file [setting DB $project_dir/build/flow/12_final.odb]
set report_file [setting REPORT $project_dir/build/figures/leakage.txt]
file mkdir [file dirname $report_file]

read_db $db_file
read_timing_libraries TT
read_constraints func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Leakage does not depend on activity or wires; the macros' rows are taken out
set report [capture {report_power -digits 6}]
puts $report
foreach line [split $report \n] {
  if {[regexp {^(Total|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    set leak($group) $leakage
  }
}
if {![info exists leak(Total)] || ![info exists leak(Macro)]} {
  error "report_power gave no Total or Macro row"
}
set cells_uw [expr {($leak(Total) - $leak(Macro)) * 1e6}]
set line [format "standard-cell leakage at TT %.1f uW (%s)" $cells_uw [file tail $db_file]]
set output [open $report_file w]
puts $output $line
close $output
puts "leakage: $line"

# Recovery must leave less leakage than the closed database had
set baseline_file [setting BASELINE ""]
if {$baseline_file ne ""} {
  set input [open $baseline_file]
  set baseline [read $input]
  close $input
  if {![regexp {at TT ([0-9.]+) uW \((\S+)\)} $baseline -> baseline_uw baseline_db]} {
    error "$baseline_file holds no leakage figure"
  }
  # Both figures as written, so that a database is never below itself
  if {[format %.1f $cells_uw] >= $baseline_uw} {
    puts [format "leakage: FAIL, %.1f uW is not below %.1f uW of %s" $cells_uw $baseline_uw $baseline_db]
    exit 1
  }
  puts [format "leakage: PASS, %.1f uW against %.1f uW of %s (%+.1f%%)" $cells_uw $baseline_uw $baseline_db \
    [expr {100.0 * ($cells_uw - $baseline_uw) / $baseline_uw}]]
}
