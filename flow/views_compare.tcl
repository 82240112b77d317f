# A few port paths timed flat and through the Liberty model, under the same
# plain constraints (CORNER; SIDE flat, then model)
source $::env(PROJECT_ROOT)/flow/common.tcl

set corner $::env(CORNER)
set side $::env(SIDE)
set views $project_dir/build/views
set figures_file $views/compare_${corner}_flat.txt

# The flat side reads the hand-off netlist, as a top would
read_physical_libraries
read_timing_libraries $corner
if {$side eq "flat"} {
  read_verilog $views/pinnacle_ldpc.v
  link_design pinnacle_ldpc
} else {
  read_lef $views/pinnacle_ldpc.lef
  read_liberty $views/pinnacle_ldpc_$corner.lib

  # A top with the block as its only cell, from the netlist's port list
  set input [open $views/pinnacle_ldpc.v]
  set netlist [read $input]
  close $input
  set netlist [string range $netlist 0 [string first endmodule $netlist]]
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist] {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  if {[llength $connections] == 0} {
    error "no ports in $views/pinnacle_ldpc.v"
  }
  set wrapper $views/compare_top.v
  set output [open $wrapper w]
  puts $output "module compare_top ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
  puts $output [join $declarations \n]
  puts $output "  pinnacle_ldpc u_block ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design compare_top
}

# Plain budgets: every delay 0 from the clock at its port
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set paths {
  sym_i[0]      clk  in
  sym_valid     clk  in
  dec_data[0]   clk  out
  dec_valid     clk  out
  ahb_hwdata[0] hclk in
}
foreach {port clock direction} $paths {
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# The flat block is timed with the derates that sign-off uses. Clocks are
# propagated on both sides, since with an ideal clock the timer takes the
# model's clock tree delay off its arcs.
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
  read_spef $views/pinnacle_ldpc_$corner.spef
}

# Port figures in ps: setup and hold time at an input, clock to output
# at an output, each from the worst path's slack
set figures {}
foreach {port clock direction} $paths {
  set period [expr {$clock eq "clk" ? 1000.0 : 2500.0}]
  foreach check {max min} {
    if {$direction eq "in"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $check]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $check]
    }
    if {[llength $ends] == 0} {
      error "$side: no $check path at $port"
    }
    set slack [get_property [lindex $ends 0] slack]
    if {$direction eq "in"} {
      set figure [expr {$check eq "max" ? $period - 30.0 - $slack : -$slack - 8.0}]
      set name [expr {$check eq "max" ? "setup" : "hold"}]
    } else {
      set figure [expr {$check eq "max" ? $period - 30.0 - $slack : $slack + 8.0}]
      set name [expr {$check eq "max" ? "clock to output, max" : "clock to output, min"}]
    }
    lappend figures [list $port $name [format %.1f $figure]]
  }
}

# The flat figures wait for the model's session, which writes the table
if {$side eq "flat"} {
  set output [open $figures_file w]
  puts $output [join $figures \n]
  close $output
  puts [join $figures \n]
  exit
}

set input [open $figures_file]
set flat [split [string trim [read $input]] \n]
close $input
set lines [list "port figures at $corner (ps), delays 0 from the clock at its port" \
  [format "%-14s %-22s %8s %8s %8s" port figure flat model model-flat]]
foreach model_row $figures flat_row $flat {
  lassign $model_row port name model_figure
  lassign $flat_row flat_port flat_name flat_figure
  if {$port ne $flat_port || $name ne $flat_name} {
    error "flat and model figures are not in the same order"
  }
  lappend lines [format "%-14s %-22s %8.1f %8.1f %+8.1f" $port $name $flat_figure $model_figure [expr {$model_figure - $flat_figure}]]
}
set output [open $views/compare_$corner.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
