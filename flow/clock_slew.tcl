# Clock-pin slew on the built tree, in a session of its own
#
# Within one session the timer did not follow the changes made here (six
# rounds read the same slews, though a fresh session read the result at 3
# pins over), so each session runs one round, from the stage SLEW_IN to the
# stage SLEW_OUT, and the flow runs three of them.
source $::env(PROJECT_ROOT)/flow/common.tcl

read_stage $::env(SLEW_IN)
read_timing_libraries
read_constraints func
set_parasitic_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Slews along the built tree, not the ideal clock's
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Clock-pin slew. Sign-off holds every clock pin to 60 ps at TT on the
# extracted wires; slews at SS are about 1.5 times those at TT (SS 29.8 ps
# against TT 19.4 ps mean over the lanes' outputs at the floorplan), so a pin
# read here at SS on estimated wires is held to 50 ps, because the second
# layout's routed wires left 76 pins at up to 86.7 ps at TT from a 60 ps
# hold here. The misses are mostly wire: a leaf
# buffer whose registers lie on both sides of a gap (a lane's outlying
# posterior registers) gives its far pins 120 to 170 ps behind a driver
# that switches in 34 ps. Such a leaf is split in two along its longer
# side, at the cut that leaves the least spread, and the second half gets a
# copy of the buffer at its centre (a BUFx8 for fewer than eight loads),
# wherever the wire adds more than half the limit to the driver's own slew
# on a net that drives registers, clock gates or macros only (a leaf).
# Any other net over the limit gets its driver one size up. A clock gate
# already at its largest size (ICGx5) is split the same way: the second half
# of its registers gets a copy of the gate on the same clock, enable and test
# enable. The sixth layout's three rounds left 2,873 pins over 50 ps at SS
# behind 118 drivers at their largest size, mostly record-unit and lane
# gates; after routing, 5 registers behind one record-unit gate (ICGx5, 30
# registers) read 61.0 ps at TT in sign-off, where this stage had read 65.4
# ps at SS on estimated wires.
set clock_slew_limit 50
set buffer_sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set leaf_wire_layer M3

# Every net of the clock network below a port's net
proc clock_network {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal]} continue
      set below [$out getNet]
      if {$below ne "NULL"} {
        lappend found {*}[clock_network $below]
      }
    }
  }
  return $found
}

proc next_size {master sizes} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master -> size flavour]} {
    return ""
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index + 1 >= [llength $sizes]} {
    return ""
  }
  return "[lindex $sizes [expr {$index + 1}]]$flavour"
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Split a buffer's loads in two along the longer side of their box, at the
# cut with the least summed squared distance to each half's mean
proc split_leaf {driver index} {
  global block
  set loads {}
  set output [driver_output $driver]
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set values [lmap load $loads {lindex $load $axis}]
  set count [llength $values]
  set best_cut 1
  set best_cost 1e300
  for {set cut 1} {$cut < $count} {incr cut} {
    set cost 0.0
    foreach part [list [lrange $values 0 [expr {$cut - 1}]] [lrange $values $cut end]] {
      set mean [expr {[tcl::mathop::+ {*}$part] / double([llength $part])}]
      foreach v $part {
        set cost [expr {$cost + ($v - $mean) ** 2}]
      }
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_cut $cut
    }
  }
  set near [lrange $loads 0 [expr {$best_cut - 1}]]
  set far [lrange $loads $best_cut end]
  set master [$driver getMaster]
  if {[string match ICG* [$master getName]]} {
    # a copy of the gate, on the same clock, enable and test enable
    set name "clkgate_split_${index}"
  } else {
    set name "clkbuf_split_${index}"
    if {[llength $far] < 8} {
      set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
    }
  }
  set copy [odb::dbInst_create $block $master $name]
  set leaf [odb::dbNet_create $block clknet_split_${index}]
  $leaf setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $input
    }
  }
  [$copy findITerm [[$output getMTerm] getName]] connect $leaf
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  foreach group [list $near $far] inst [list $driver $copy] {
    # the designed tree's buffers are held where the tree stage put them
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
  }
  return 1
}

# A cell's output pin (Y of a buffer, GCLK of a clock gate)
proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock slew: [$inst getName] has no output"
}

# A net drives the clock pins of registers, gates or macros only (a leaf)
# unless one of its loads is a buffer with a driven output (the builder's
# dummy loads have none)
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]
        && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A net's driver, the driver's slew, the worst load slew and the loads over
# the limit, on the parasitics estimated last
proc net_slews {net limit} {
  set driver ""
  set driver_slew 0.0
  set net_worst 0.0
  set over 0
  foreach iterm [$net getITerms] {
    set slew [get_property [iterm_pin $iterm] slew_max]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_slew $slew
      continue
    }
    if {$slew > $limit} {
      incr over
    }
    set net_worst [expr {max($net_worst, $slew)}]
  }
  return [list $driver $driver_slew $net_worst $over]
}

# One round: every clock pin over the limit, and its net split or its
# driver sized up. The estimate gives the clock wire setting only to the
# nets above the leaves (those that drive no register clock pin, as the
# global router's clock layer range); leaves get the signal setting, whose
# resistance (0.032 ohm/um) lies under M2's and M3's (0.046 and 0.036). The
# router lays the leaves on M2 and M3 (93% of the sixth layout's leaf wire:
# 14.6 mm on M2, 16.6 mm on M3, 2.3 mm on M4), so leaves are read here with
# the signal setting of M3, and the nets above them with the flow's clock
# estimate.
proc fix_clock_slew {limit} {
  global block buffer_sizes gate_sizes leaf_wire_layer
  set db [ord::get_db]
  set nets {}
  foreach port {clk hclk} {
    lappend nets {*}[clock_network [[$block findBTerm $port] getNet]]
  }
  set leaves [lmap net $nets {expr {[is_leaf $net] ? $net : [continue]}}]
  set upper [lmap net $nets {expr {[is_leaf $net] ? [continue] : $net}}]
  set readings {}
  set_wire_rc -signal -layer $leaf_wire_layer
  estimate_parasitics -placement
  foreach net $leaves {
    lappend readings [list $net 1 {*}[net_slews $net $limit]]
  }
  set_parasitic_estimates
  estimate_parasitics -placement
  foreach net $upper {
    lappend readings [list $net 0 {*}[net_slews $net $limit]]
  }
  set worst 0.0
  set over_pins 0
  set to_split {}
  set to_size {}
  foreach reading $readings {
    lassign $reading net leaf driver driver_slew net_worst over
    set worst [expr {max($worst, $net_worst)}]
    incr over_pins $over
    if {!$over || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {$leaf && $net_worst - $driver_slew > $limit / 2.0 && [string match BUF* $master]} {
      lappend to_split $driver
    } elseif {$leaf && [string match ICG* $master] && [next_size $master $gate_sizes] eq ""} {
      # a gate at its largest size gets a copy for half its registers
      lappend to_split $driver
    } else {
      lappend to_size $driver
    }
  }
  puts [format "clock slew: worst %.1f ps at SS, %d clock pins over %d ps (%d leaves on %s)" \
    $worst $over_pins $limit [llength $leaves] $leaf_wire_layer]
  set splits 0
  foreach inst [lsort -unique $to_split] {
    incr splits [split_leaf $inst [clock_split_index]]
  }
  set sized 0
  foreach inst [lsort -unique $to_size] {
    set master [[$inst getMaster] getName]
    set sizes [expr {[string match ICG* $master] ? $gate_sizes : $buffer_sizes}]
    set bigger [next_size $master $sizes]
    if {$bigger eq ""} {
      puts "clock slew: [$inst getName] ($master) is at its largest size"
      continue
    }
    $inst swapMaster [$db findMaster $bigger]
    incr sized
  }
  puts "clock slew: $splits leaves split, $sized drivers sized up"
}

# Split buffers are numbered on from those of earlier rounds
proc clock_split_index {} {
  global block
  set index 1
  while {[$block findInst clkbuf_split_$index] ne "NULL" || [$block findInst clkgate_split_$index] ne "NULL"} {
    incr index
  }
  return $index
}
fix_clock_slew $clock_slew_limit

legalize
check_placement -verbose

global_connect
write_stage $::env(SLEW_OUT)
