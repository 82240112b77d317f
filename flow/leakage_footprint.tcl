# Vt flavours share their layout: size, site, pins and routing obstructions
# (PAIRS: a file of master pairs to compare instead of every flavour pair)
source $::env(PROJECT_ROOT)/flow/common.tcl

read_physical_libraries
set db [ord::get_db]

proc outline {master} {
  set shapes [list size [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # Implants differ by flavour (LVTN against RVTN), so only their boxes count
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [expr {[$layer getType] in {ROUTING CUT} ? [$layer getName] : [$layer getType]}]
    lappend shapes [list obstruction $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

# Pairs to compare
set pairs {}
if {[info exists ::env(PAIRS)] && $::env(PAIRS) ne ""} {
  set input [open $::env(PAIRS)]
  foreach line [split [read $input] \n] {
    if {[llength $line] == 2} {
      lappend pairs $line
    } elseif {[llength $line] != 0} {
      error "$::env(PAIRS): unreadable line '$line'"
    }
  }
  close $input
} else {
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} {
        lappend pairs [list ${stem}L ${stem}R] [list ${stem}L ${stem}SL]
      }
    }
  }
}
if {[llength $pairs] == 0} {
  error "no master pairs to compare"
}

set differ 0
foreach pair $pairs {
  lassign $pair first second
  set masters {}
  foreach name $pair {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no master $name"
    }
    lappend masters $master
  }
  if {[outline [lindex $masters 0]] ne [outline [lindex $masters 1]]} {
    puts "FAIL $first and $second differ in size, pins or obstructions"
    incr differ
  }
}
if {$differ} {
  error "$differ of [llength $pairs] pairs differ"
}
puts "footprint: PASS, [llength $pairs] pairs alike in size, site, pin shapes and routing obstructions"
