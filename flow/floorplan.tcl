# Floorplan: outline, macros, halos and pins
source $::env(PROJECT_ROOT)/flow/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design pinnacle_ldpc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Outline
# The core holds all instance area of the synthesized netlist, macros
# included, at the target utilization, as a 3:2 rectangle.
set instance_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set instance_area [expr {$instance_area + [master_area $inst]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area $inst]}]
  }
}
# The height is a multiple of 4.32 um, two rows and 90 M4 tracks, so that
# macros flush with the north edge keep their M4 pins on the tracks. The
# width then gives the utilization exactly.
set site_width 0.054
set height_step 4.32
set core_height [expr {sqrt($instance_area / $core_utilization / $core_aspect)}]
set core_height [expr {round($core_height / $height_step) * $height_step}]
set core_width [expr {round($instance_area / $core_utilization / $core_height / $site_width) * $site_width}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "instances %.1f um2 (macros %.1f), core %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
  $instance_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $instance_area / $core_width / $core_height}]]

# Column of the input buffer and demapper
# L and S sit on the west edge beside the input buffer and demapper. The
# posterior halves close that column on the north and south edges, so the
# column gets the width that its cells need at the core's cell density.
set cell_density [expr {($instance_area - $macro_area) / ($core_width * $core_height - $macro_area)}]
set west_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(u_input_buffer|u_demapper|u_symbol_mem|u_llr_mem)/} [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set west_area [expr {$west_area + [master_area $inst]}]
  }
}
set west_macro_width [microns [[[$block findInst u_llr_mem/u_macro] getMaster] getWidth]]
set post_x [expr {$core_x0 + $west_macro_width + $macro_halo + $west_area / $cell_density / $core_height}]
set post_x [expr {$core_x0 + round(($post_x - $core_x0) / $site_width) * $site_width}]
puts [format "west column %.1f um2 of cells, posterior memory at x %.1f um" $west_area $post_x]

# Macros
# Each macro is flush with its core edges.
foreach {name edges orientation} $macro_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name not found"
  }
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {"west" in $edges} {
    set x $core_x0
  } elseif {"east" in $edges} {
    set x [expr {$core_x1 - $width}]
  } else {
    set x $post_x
  }
  if {"south" in $edges} {
    set y $core_y0
  } else {
    set y [expr {$core_y1 - $height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # Halo, kept free of cells
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set core [$block getCoreArea]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
  puts [format "%-24s %-3s at %8.3f %8.3f" $name $orientation [microns [$box xMin]] [microns [$box yMin]]]
}

# Pins
# Each group takes the longest stretch of its edge that no macro and halo
# covers, so that its wires enter the core between the macros.
proc free_span {side} {
  global block macro_halo dbu
  set core [$block getCoreArea]
  if {$side in {west east}} {
    set low [microns [$core yMin]]
    set high [microns [$core yMax]]
  } else {
    set low [microns [$core xMin]]
    set high [microns [$core xMax]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set touches [dict create \
      west [expr {[$box xMin] == [$core xMin]}] east [expr {[$box xMax] == [$core xMax]}] \
      south [expr {[$box yMin] == [$core yMin]}] north [expr {[$box yMax] == [$core yMax]}]]
    if {![dict get $touches $side]} continue
    if {$side in {west east}} {
      lappend taken [list [expr {[microns [$box yMin]] - $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    } else {
      lappend taken [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}]]
    }
  }
  set best {0 0}
  set start $low
  foreach span [concat [lsort -real -index 0 $taken] [list [list $high $high]]] {
    lassign $span taken_low taken_high
    if {$taken_low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $taken_low]
    }
    set start [expr {max($start, $taken_high)}]
  }
  return $best
}

set edge_names {west left east right north top south bottom}
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend names [$bterm getName]
      }
    }
  }
  lassign [free_span $side] low high
  set_io_pin_constraint -pin_names $names -region [dict get $edge_names $side]:$low-$high
  puts [format "%-5s %3d pins from %.1f to %.1f um" $side [llength $names] $low $high]
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

write_stage 2_floorplan
