# Bad input for the four-state reset simulation: a core reset that the ports
# do not show. sym_ready is tied high, and the fabric's synchronized
# core-reset flag is tied low, so STATUS[0] stays 0 during the reset.
# Sourced by the netlist export after it has traced the chains.
proc tie_net {net_name master} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "case: no net $net_name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] case_tie_[$net getId]]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  puts "case: $net_name driven by $master"
}

tie_net sym_ready TIEHIx1_ASAP7_75t_R
tie_net u_ahb_regs/core_in_reset TIELOx1_ASAP7_75t_R
