# Abstract and gate netlist of the recovered block
source $::env(PROJECT_ROOT)/flow/common.tcl

set views $project_dir/build/views
read_stage 13_leakage
read_timing_libraries SS

write_abstract_lef -bloat_occupied_layers $views/pinnacle_ldpc.lef

# Fill and taps carry no logic and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/pinnacle_ldpc.v

# Supply pins of the abstract
set input [open $views/pinnacle_ldpc.lef]
set lef [read $input]
close $input
foreach supply {VDD VSS} {
  if {![regexp "PIN $supply\\s.*?USE (POWER|GROUND).*?LAYER M9 " $lef]} {
    error "the abstract has no $supply pin on M9"
  }
}
puts "views: pinnacle_ldpc.lef with VDD and VSS on M9, pinnacle_ldpc.v"
