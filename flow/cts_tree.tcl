# Clock tree with a buffer at the clk port
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/settings.tcl

read_stage 7_place
read_timing_libraries
read_constraints func
set_parasitic_estimates
set_barred_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db [ord::get_db]
set block [ord::get_db_block]

# Macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers, so they are hung on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_pins $iterm
  $iterm disconnect
}
puts "[llength $macro_pins] macro clock pins taken off the tree"

# Port buffer
# The port's driving cell took 38 ps into the long wire to the tree's root.
# The buffer is held FIRM on the row at the pin while the tree is built,
# because the tree builder moves every unfixed driver of a clock net to the
# centre of its loads.
set port [$block findBTerm clk]
set clk_net [$port getNet]
set port_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set port_buffer [odb::dbInst_create $block $port_master clkbuf_port_clk]
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$port_buffer findITerm A] connect $clk_net
[$port_buffer findITerm Y] connect $trunk

set pin_box [[lindex [$port getBPins] 0] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$pin_box yCenter] && [$box yMax] > [$pin_box yCenter]} {
    set port_row $row
  }
}
set row_box [$port_row getBBox]
$port_buffer setOrient [$port_row getOrient]
$port_buffer setLocation [expr {[$row_box xMin] + 2 * [[$port_row getSite] getWidth]}] [$row_box yMin]
$port_buffer setPlacementStatus FIRM

# Tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 50 \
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
# Hung on that net directly, a macro's 25 fF pin and the wire to it slowed
# the neighbouring leaves by up to 100 ps.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_SL]
set candidates [tree_nets $trunk]
foreach iterm $macro_pins {
  if {![llength $candidates]} {
    error "no leaf buffer on the clk tree for [[$iterm getInst] getName]"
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

$port_buffer setPlacementStatus PLACED
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

global_connect
write_stage 8_tree
