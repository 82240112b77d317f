# Liberty model of the recovered block at one corner (CORNER), and its clock
# arrival at the port registers
source $::env(PROJECT_ROOT)/flow/common.tcl

set corner $::env(CORNER)
set views $project_dir/build/views
read_stage 13_leakage
read_timing_libraries $corner
set ::clock_tree_built 1

# The model is written from a copy of the functional SDC without a driving
# cell on the clock ports: write_timing_model would count that cell into
# every arc, and the top drives the clocks itself.
set messages [capture {read_sdc $views/func_model.sdc}]
puts $messages
if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
  error "$views/func_model.sdc gave warnings"
}
read_spef $build_dir/13_leakage.spef
slacks "13_leakage func $corner"

write_timing_model -library_name pinnacle_ldpc_$corner -cell_name pinnacle_ldpc $views/pinnacle_ldpc_$corner.lib

# Clock arrival at the registers behind each link: the clock pins of the
# registers that every path from or to the ports starts or ends at
proc port_registers {direction ports} {
  if {$direction eq "from"} {
    set ends [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side endpoint
  } else {
    set ends [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 100000]
    set side startpoint
  }
  set found {}
  foreach path_end $ends {
    set cell [get_cells -quiet -of_objects [get_property $path_end $side]]
    if {[llength $cell] == 0} continue
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}
# Arrivals are midway between the early and the late one, as the budgets'
# reference takes them
set lines [list "clock arrival at $corner, 13_leakage with its SPEF (ps)" \
  [format "%-40s %6s %8s %8s %8s" registers count earliest mean latest]]
proc arrivals {label pins} {
  global lines
  set times {}
  foreach pin $pins {
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {[llength $times] == 0} {
    error "no registers for $label"
  }
  set times [lsort -real $times]
  lappend lines [format "%-40s %6d %8.1f %8.1f %8.1f" $label [llength $times] [lindex $times 0] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}
arrivals "clk, sym_* capture" [port_registers from {sym_valid sym_first sym_i[*] sym_q[*]}]
arrivals "clk, dec_ready capture" [port_registers from dec_ready]
arrivals "clk, sym_ready and dec_* launch" [port_registers to {sym_ready dec_*}]
arrivals "hclk, ahb_* capture" [port_registers from {hresetn ahb_*}]
arrivals "hclk, ahb_hrdata and irq launch" [port_registers to {ahb_hrdata[*] irq}]
foreach clock {clk hclk} {
  lappend lines [format "%-40s %26.1f" "$clock, mean over every register" [mean_clock_arrival $clock]]
}
foreach reference [array names ::clock_arrival::chosen] {
  lassign [split $reference ,] clock pin
  lappend lines "$clock port budgets count from $pin"
}
set output [open $views/clock_$corner.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
