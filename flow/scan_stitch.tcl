# Scan chains by placement and clock branch, sourced after global placement
#
# The clk flops are cut into equal strips from west to east, one chain to a
# strip. Within a strip the flops are chained branch by branch, a branch being
# the clock gate that a flop's clock comes through (or the port for ungated
# flops): the branches follow each other from west to east, and each runs
# north up its west half and back south down its east half. Chain neighbours
# on different branches of the tree see its skew as hold on the shift path,
# so keeping them on one branch saves most of the hold buffers
# (runs/scan_order.rst). The hclk flops form the last chain the same way.
#
# The scan ports sit on the south edge. A chain's head and tail are the flops
# of its strip nearest its two pins, and the strips go to the chains in the
# order of their pins from west to east, so the port paths stay short.

# Clock port that reaches a net, through buffers and clock gates
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[dict exists $clock_sources $name]} {
    return [dict get $clock_sources $name]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
          set input [$driver findITerm A]
        }
        set source [clock_source [$input getNet]]
      }
    }
  }
  dict set clock_sources $name $source
  return $source
}
set clock_sources {}

# Order one chain: up the west half, down the east half
proc serpentine {flops} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# The scan output takes the last flop's QN in place of the constant that the
# RTL ties it to: the port's own buffer, or the port itself, is moved over.
proc connect_scan_out {bterm net} {
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set cell [$driver getInst]
  if {[string match BUF* [[$cell getMaster] getName]]} {
    [$cell findITerm A] connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}

# Clock gate or port whose output clocks a flop, through buffers
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Order a strip branch by branch, the branches from west to east by their mean x
proc by_branch {flops} {
  set members {}
  foreach inst $flops {
    dict lappend members [clock_branch $inst] $inst
  }
  set branches {}
  dict for {branch insts} $members {
    set sum 0
    foreach inst $insts {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend branches [list $branch [expr {double($sum) / [llength $insts]}]]
  }
  set order {}
  foreach entry [lsort -real -index 1 $branches] {
    lappend order {*}[serpentine [dict get $members [lindex $entry 0]]]
  }
  return $order
}

# Centre of a port's pin
proc pin_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_flop {flops point} {
  lassign $point px py
  set best ""
  set best_distance 1e30
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# A strip as one chain: its head and tail nearest the chain's pins, the rest
# branch by branch between them
proc chain_with_ends {index flops} {
  set head [nearest_flop $flops [pin_centre "scan_in\[$index\]"]]
  set flops [lsearch -all -inline -not -exact $flops $head]
  set tail [nearest_flop $flops [pin_centre "scan_out\[$index\]"]]
  set flops [lsearch -all -inline -not -exact $flops $tail]
  return [concat [list $head] [by_branch $flops] [list $tail]]
}

proc stitch_chain {index flops} {
  global block
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  connect_scan_out [$block findBTerm "scan_out\[$index\]"] $previous
}

set block [ord::get_db_block]
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_source [[$inst findITerm CLK] getNet]] {
    clk {lappend core_flops $inst}
    hclk {lappend fabric_flops $inst}
    default {error "[$inst getName] is clocked by neither clk nor hclk"}
  }
}

# Strips of equal count along x
set core_chains [expr {$scan_chains - 1}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [lindex [$inst getLocation] 0]]
}
set by_x [lmap entry [lsort -integer -index 1 $by_x] {lindex $entry 0}]
set count [llength $by_x]
set chains_by_pin {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pins_x [expr {[lindex [pin_centre "scan_in\[$chain\]"] 0] + [lindex [pin_centre "scan_out\[$chain\]"] 0]}]
  lappend chains_by_pin [list $chain $pins_x]
}
set chains_by_pin [lmap entry [lsort -integer -index 1 $chains_by_pin] {lindex $entry 0}]
set dbu [$block getDbUnitsPerMicron]
for {set strip_index 0} {$strip_index < $core_chains} {incr strip_index} {
  set chain [lindex $chains_by_pin $strip_index]
  set first [expr {$strip_index * $count / $core_chains}]
  set last [expr {($strip_index + 1) * $count / $core_chains - 1}]
  set strip [chain_with_ends $chain [lrange $by_x $first $last]]
  stitch_chain $chain $strip
  set branches [llength [lsort -unique [lmap inst $strip {clock_branch $inst}]]]
  set ends {}
  foreach {inst port} [list [lindex $strip 0] "scan_in\[$chain\]" [lindex $strip end] "scan_out\[$chain\]"] {
    lassign [$inst getLocation] x y
    lassign [pin_centre $port] px py
    lappend ends [format "%.1f" [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]
  }
  puts "scan chain $chain: [expr {$last - $first + 1}] flops on clk, $branches clock branches, ends [join $ends { and }] um from their pins"
}
stitch_chain $scan_fabric_chain [by_branch $fabric_flops]
puts "scan chain $scan_fabric_chain: [llength $fabric_flops] flops on hclk"

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "" && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
