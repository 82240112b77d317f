# Gate netlist and scan chain table of a database, for the netlist simulations
#
# Environment: DATABASE, OUTPUT (folder), and CASE, a script that alters the
# design after the chains are traced, so that the table keeps the intended
# chains while the netlist carries the fault.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set output $::env(OUTPUT)

# Cells that pass a chain bit on unchanged or inverted
proc transparent_cell {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^INV} $master]} {
    return 1
  }
  return -1
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the number of inversions on the way
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set inverting [transparent_cell $master]
      if {$inverting < 0} continue
      foreach output_pin [$inst getITerms] {
        if {[$output_pin isOutputSignal] && [$output_pin getNet] ne "NULL"} {
          lappend pending [list [$output_pin getNet] [expr {$inversions + $inverting}]]
        }
      }
    }
  }
  return $found
}

# Port that drives a net, through buffers, inverters and clock gates
proc source_port {net} {
  global port_of_net
  set id [$net getId]
  if {[info exists port_of_net($id)]} {
    return $port_of_net($id)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[transparent_cell $master] >= 0} {
        set input [$driver findITerm A]
      } else {
        set port "$master [$driver getName]"
        break
      }
      set port [source_port [$input getNet]]
    }
  }
  set port_of_net($id) $port
  return $port
}

# Chains
set table [open $output/chains.txt w]
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set flops 0
  set inverters 0
  set clocks {}
  set net [$scan_in getNet]
  set end ""
  while {$end eq ""} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan loads after $flops flops ($loads)"
    }
    lassign [lindex $loads 0] kind object inversions
    incr inverters $inversions
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr flops
    if {$flops > 100000} {
      error "chain $chain does not end"
    }
    dict set clocks [source_port [[$object findITerm CLK] getNet]] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    error "chain $chain ends at $end"
  }
  if {[dict size $clocks] != 1} {
    error "chain $chain has flops on [dict keys $clocks]"
  }
  # Each SDFH inverts, since it has only QN
  set polarity [expr {($flops + $inverters) % 2}]
  puts $table "$chain $flops $inverters $polarity [dict keys $clocks]"
  puts "chain $chain: $flops flops, $inverters inverters, polarity $polarity, clock [dict keys $clocks]"
  incr chain
}
close $table

# Clock gate test enables
set gates [open $output/clock_gates.txt w]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  puts $gates "[$inst getName] SE [source_port [[$inst findITerm SE] getNet]] CLK [source_port [[$inst findITerm CLK] getNet]]"
}
close $gates

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# Port nets
# write_verilog names a port's net after the port. A port hung on a net of
# another name, as a buffer put in behind it can leave, would come out
# unconnected with the buffer driving the port itself.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    error "port [$bterm getName] is on net [$net getName], so the written netlist would not connect it"
  }
}

# Netlist without physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/netlist.v
