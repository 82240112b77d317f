# Cell area and hold buffers in square bins of a placed database, for
# reading where the placement is dense (a diagnostic, not a check):
#
#   DB    placed or routed database (default build/flow/10_grt.odb)
#   BIN   bin edge in um (default 10)
#
# Macros, fill and tap cells are left out, so a bin under a macro reads low.
# Hold buffers are the cells that the repair names hold*.
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/10_grt.odb"}]
set bin [expr {[info exists ::env(BIN)] ? double($::env(BIN)) : 10.0}]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set area {}
array set holds {}
set total_hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match FILL* $name] || [string match TAP* $name]} continue
  set box [$inst getBBox]
  set x [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
  set y [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
  set key $x,$y
  if {![info exists area($key)]} {
    set area($key) 0.0
    set holds($key) 0
  }
  set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match hold* [$inst getName]]} {
    incr holds($key)
    incr total_hold
  }
}
if {$total_hold == 0 && [array size area] == 0} {
  error "no placed cells in $db_file"
}
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / double($dbu) / $bin))}]
set rows [expr {int(ceil([$die yMax] / double($dbu) / $bin))}]
set over 0
foreach key [array names area] {
  if {$area($key) / ($bin * $bin) > 0.70} {
    incr over
  }
}
puts [format "%s: %d hold buffers; %d of %d bins over 70%% cell area" $db_file $total_hold $over [expr {$columns * $rows}]]
for {set x 0} {$x < $columns} {incr x} {
  set sum 0.0
  set peak 0.0
  set hold 0
  for {set y 0} {$y < $rows} {incr y} {
    if {[info exists area($x,$y)]} {
      set share [expr {$area($x,$y) / ($bin * $bin)}]
      set sum [expr {$sum + $share}]
      set peak [expr {max($peak, $share)}]
      incr hold $holds($x,$y)
    }
  }
  puts [format "column at x %5.1f um: mean %.2f, peak %.2f, hold buffers %d" [expr {$x * $bin}] [expr {$sum / $rows}] $peak $hold]
}
