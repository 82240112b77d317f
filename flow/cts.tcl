# Clock tree, as the specification's clock-tree section sets it out
#
# The root is each clock port. The macros' clock pins are taken off the net
# before the tree is built, since the tree builder would otherwise give them a
# macro tree of their own, clocked well apart from the registers. Once the
# register tree stands, each macro gets a leaf buffer of its own at its pin,
# fed from the net that feeds the nearest register leaf buffer. Hung on that
# net directly, a macro's 25 fF pin and the wire to it slowed the neighbouring
# leaves by up to 100 ps.
source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage 7_place -tree 0 -free 0

set block [ord::get_db_block]

# Macro clock pins off the tree
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend macro_pins $iterm [$net getName]
  $iterm disconnect
}
puts "[expr {[llength $macro_pins] / 2}] macro clock pins taken off the tree"

repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 100 \
  -repair_clock_nets

# Buffers of the tree below a net, as {net driver-of-net} pairs, and the
# nets that feed a leaf buffer (one whose loads include a register or gate)
proc tree_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    set out [$inst findITerm Y]
    set below [$out getNet]
    if {$below eq "NULL"} continue
    set leaf 0
    foreach load [$below getITerms] {
      if {[$load isOutputSignal]} continue
      if {[[$load getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend found [list $net $inst]
    }
    set found [concat $found [tree_nets $below]]
  }
  return $found
}

# Each macro pin gets its own leaf buffer, fed like its nearest register leaf
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
foreach {iterm name} $macro_pins {
  set net [$block findNet $name]
  set candidates [tree_nets $net]
  if {![llength $candidates]} {
    error "no leaf buffer below $name for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_distance 1e30
  foreach pair $candidates {
    lassign $pair feed buffer
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $feed
    }
  }
  set macro [[$iterm getInst] getName]
  set label [string map {/ _} $macro]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$label]
  set leaf [odb::dbNet_create $block clknet_macro_$label]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "%s clk by its own buffer from %s, %.1f um from the nearest register leaf buffer" $macro [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}


set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect
write_stage 8_tree
