# Boxes of the placed design for the layout picture, one group per unit
source $::env(PROJECT_ROOT)/flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_place"}]
read_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups {
  u_decoder/g_lane*         lanes
  u_decoder/*shifter*       shifters
  u_decoder/u_record*       records
  u_decoder/*               decoder
  u_demapper/*              demapper
  u_input_buffer/*          input
  u_output_stage/*          output
  u_scheduler/*             scheduler
  u_ahb_regs/*              registers
  u_*_mem/*                 wrappers
}

set boxes [open $build_dir/$stage.boxes w]
proc box {group rect} {
  upvar boxes boxes dbu dbu
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $group \
    [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}
box die [$block getDieArea]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} continue
  if {[[$inst getMaster] isBlock]} {
    box macro [$inst getBBox]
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
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    box pin [$pin getBBox]
  }
}
close $boxes
