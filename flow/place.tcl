# Global placement
source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage 5_scan -tree 0 -free 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

buffer_ports
global_placement -density 0.62 -pad_left 1 -pad_right 1

# Lane array
# The lanes are placed as an array of four columns by eight rows between the
# shifters and the record memory, each lane in a box of its own, so that a
# lane's registers stay together under its clock gates. The array ends at
# the record memory's halo, and a channel between its second and third
# columns holds the record unit, which talks to every lane. A box is as tall
# as an eighth of the core and as wide as the largest lane needs at the
# placement density, counting the padding of a site on either side of each
# cell.
#
# The placer's own regions did not converge here (lane overflow held at 1.10
# until RePlAce stopped on divergence), so the lanes are moved instead. The
# first placement decides the order: the lanes go to the rows by the height
# of their centre and, within a row, to the columns by its x. Each lane's
# cells are then spread over its box by their rank in x and in y. Lanes in
# index order (groups of four as squares) cost 41% more half-perimeter wire
# than the free placement and overflowed the global route inside the array;
# in the placer's order they cost 16%.
set lane_columns 4
set lane_rows 8
# At the placement density of 0.62 the boxes overflowed the first global
# route by 27,870 (M2 and M4 across the lanes, where the eastern lanes'
# wires to the shifters cross the western ones). The boxes are now a quarter
# larger, which the field west of them (35% dense before) makes room for,
# and the array stays clear of the posterior memories' halo.
set lane_density 0.50
set record_channel 20.0
set lanes [expr {$lane_columns * $lane_rows}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set lane_area {}
set lane_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^u_decoder/g_lane\\\[(\d+)\\\]\.} [$inst getName] -> lane]} continue
  set master [$inst getMaster]
  dict incr lane_area $lane [expr {([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
  dict lappend lane_cells $lane $inst
}
if {[dict size $lane_area] != $lanes} {
  error "found [dict size $lane_area] lanes, expected $lanes"
}
set core [$block getCoreArea]
set row_height [expr {[$core dy] / $lane_rows}]
set largest [tcl::mathfunc::max {*}[dict values $lane_area]]
set column_width [expr {round($largest / $lane_density / $row_height)}]
set record_box [[$block findInst u_record_mem/u_macro] getBBox]
set array_east [expr {[$record_box xMin] - round($macro_halo * $dbu)}]
set channel [expr {round($record_channel * $dbu)}]
proc column_west {column} {
  global array_east column_width channel lane_columns
  set west [expr {$array_east - ($lane_columns - $column) * $column_width}]
  if {$column < $lane_columns / 2} {
    set west [expr {$west - $channel}]
  }
  return $west
}

# Positions by rank along one axis, spread evenly from low over span
proc spread {cells axis low span} {
  set order {}
  foreach inst $cells {
    lappend order [list $inst [lindex [$inst getLocation] $axis]]
  }
  set count [llength $order]
  set positions {}
  set rank 0
  foreach entry [lsort -integer -index 1 $order] {
    dict set positions [lindex $entry 0] [expr {round($low + ($rank + 0.5) * $span / $count)}]
    incr rank
  }
  return $positions
}

# Box of each lane by the first placement's centre
set centres {}
dict for {lane cells} $lane_cells {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [list $lane [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
set by_height [lsort -real -decreasing -index 2 $centres]
set boxes {}
for {set rank 0} {$rank < $lane_rows} {incr rank} {
  set row [expr {$lane_rows - 1 - $rank}]
  set in_row [lrange $by_height [expr {$rank * $lane_columns}] [expr {($rank + 1) * $lane_columns - 1}]]
  set column 0
  foreach entry [lsort -real -index 1 $in_row] {
    dict set boxes [lindex $entry 0] [list $column $row]
    incr column
  }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [dict get $boxes $lane] column row
  set x0 [column_west $column]
  set y0 [expr {[$core yMin] + $row * $row_height}]
  set cells [dict get $lane_cells $lane]
  set xs [spread $cells 0 $x0 [expr {$column_width - 2 * $site_width}]]
  set ys [spread $cells 1 $y0 [expr {$row_height - $site_height}]]
  foreach inst $cells {
    $inst setLocation [dict get $xs $inst] [dict get $ys $inst]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $array_east && [$box xMax] + round($macro_halo * $dbu) > [column_west 0]} {
    error "lane array reaches into [$inst getName]'s halo"
  }
}
puts [format "lane array: %d boxes of %.1f x %.1f um, west edge at %.1f um, record channel %.1f um" $lanes \
  [expr {double($column_width) / $dbu}] [expr {double($row_height) / $dbu}] [expr {double([column_west 0]) / $dbu}] $record_channel]

# Overlapping held cells made the placer diverge, so the lanes are made
# legal before they are held. The posterior read registers of the first
# pass stand where the array now is, and the default reach (500 sites, 100
# rows) left 66 cells without a site.
legalize -max_displacement {80 40}

# Only the lanes' registers and clock gates are held, which is all the
# clock tree needs; the lanes' logic is placed again with the rest (11%
# less half-perimeter wire than with every lane cell held).
set held {}
dict for {lane cells} $lane_cells {
  foreach inst $cells {
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "lane array: [llength $held] registers and clock gates held"
global_placement -skip_initial_place -density 0.62 -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}

global_connect
write_stage 6_place_global
