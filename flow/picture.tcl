# Boxes of the placed design for the layout picture, one group per unit, with
# the clock cells and the wires of our own clock distribution
source $::env(PROJECT_ROOT)/flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_place"}]
read_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {
  u_decoder/u_forward_shifter/*   shifters
  u_decoder/u_back_shifter/*      shifters
  u_decoder/u_record*             records
  u_decoder/*                     decoder
  u_demapper/*                    demapper
  u_input_buffer/*                input
  u_output_stage/*                output
  u_scheduler/*                   scheduler
  u_ahb_regs/*                    registers
  u_*_mem/*                       wrappers
}

set boxes [open $build_dir/$stage.boxes w]
proc box {group rect} {
  upvar boxes boxes dbu dbu
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $group \
    [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}
proc centre {inst} {
  set rect [$inst getBBox]
  return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}

box die [$block getDieArea]
set clock_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {[[$inst getMaster] isBlock]} {
    box macro [$inst getBBox]
    continue
  }

  # Clock cells are drawn last, over the units
  if {[string match ICG* $master]} {
    lappend clock_cells clock_gate $inst
    continue
  }
  set output [$inst findITerm Y]
  if {[string match clk_tree_* $name]} {
    lappend clock_cells tree_cell $inst
    continue
  }
  if {[regexp {^(BUF|INV)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"
      && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend clock_cells clock_buffer $inst
    continue
  }

  # Lanes in three colours, so that neighbours differ
  if {[regexp {^u_decoder/g_lane\\\[(\d+)\\\]} $name -> lane]} {
    box lane_[expr {$lane % 3}] [$inst getBBox]
    continue
  }
  set group other
  foreach {pattern label} $groups {
    if {[string match $pattern $name]} {
      set group $label
      break
    }
  }
  box $group [$inst getBBox]
}

# Distribution wires, from each driver to its loads
foreach net [$block getNets] {
  if {![string match clk_tree_* [$net getName]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [centre $driver] x0 y0
  foreach load $loads {
    lassign [centre $load] x1 y1
    puts $boxes [format "wire %.3f %.3f %.3f %.3f" \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}
foreach {group inst} $clock_cells {
  box $group [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    box pin [$pin getBBox]
  }
}
close $boxes
