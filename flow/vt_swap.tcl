# Leakage recovery on the routed design: LVT and SLVT cells with setup slack
# to spare become RVT. The three flavours share footprint and pins, so the
# swap needs no new routing.
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/corners.tcl

read_stage 11_eco
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/11_eco.spef
}
slacks "routed, before the swap"

set block [ord::get_db_block]
set db [ord::get_db]

# Cells that may move to RVT: logic and flops off the clock network
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Rounds from the most slack down: a round whose swaps leave a setup miss is
# undone, and the swap stops there.
set swapped_total 0
foreach margin {200 120 80 50} {
  set batch {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem flavour]} continue
    if {[on_clock $inst]} continue
    set slack [cell_slack $inst]
    if {$slack >= 1e29 || $slack < $margin} continue
    set master [$db findMaster ${stem}R]
    if {$master eq "NULL"} continue
    lappend batch $inst [$inst getMaster] $master
  }
  foreach {inst old new} $batch {
    $inst swapMaster $new
  }
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "margin %d ps: %d cells to RVT, setup %.1f ps, hold %.1f ps" $margin [expr {[llength $batch] / 3}] $wns $hold]
  if {$wns < 0 || $hold < 0} {
    foreach {inst old new} $batch {
      $inst swapMaster $old
    }
    puts "margin $margin ps undone"
    break
  }
  incr swapped_total [expr {[llength $batch] / 3}]
}
slacks "after the swap ($swapped_total cells to RVT)"

write_stage 11_vt
