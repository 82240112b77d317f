# Bad input for the four-state reset simulation: the flop behind dec_valid
# loses its reset and next-state logic and only holds its value, as a flop
# left off the reset would. It powers up unknown and stays so.
# Sourced by the netlist export after it has traced the chains.
set matches {}
foreach inst [$block getInsts] {
  if {[string match {u_output_stage/out_valid$*} [$inst getName]]} {
    lappend matches $inst
  }
}
if {[llength $matches] != 1} {
  error "case: [llength $matches] out_valid flops"
}
set flop [lindex $matches 0]
set hold [odb::dbNet_create $block case_out_valid_hold]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] case_out_valid_inverter]
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
[$inverter findITerm Y] connect $hold
[$flop findITerm D] disconnect
[$flop findITerm D] connect $hold
puts "case: [$flop getName] holds its own value"
