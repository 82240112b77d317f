# Bad input for the scan shift simulation: the SI pins of the 100th and
# 600th flops of chain 3 trade nets. Chain 3 then skips 500 flops, which form
# a loop of their own, and shifts by its length less 500.
# Sourced by the netlist export after it has traced the chains.
set chain 3
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set flops {}
while {[llength $flops] < 600} {
  lassign [lindex [chain_loads $net] 0] kind flop
  lappend flops $flop
  set net [[$flop findITerm QN] getNet]
}

set first [[lindex $flops 99] findITerm SI]
set second [[lindex $flops 599] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "case: SI of [[lindex $flops 99] getName] and [[lindex $flops 599] getName] swapped"
