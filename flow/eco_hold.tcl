# Hold ECO on the routed design: delay buffers on the input-port paths that
# sign-off finds short, then an incremental route of the nets they cut
#
# The timing ECO (eco.tcl) times SS and FF in one session, where the port
# budgets refer to a register that suits both corners, so it reads the
# inputs' hold at FF as met. Sign-off times FF alone, against its own
# extraction. On the second layout it found only input-port paths short:
# scan_in[3] into lane 9 (-15.3 ps at FF), rst_n into the reset
# synchronizer in shift mode (-18.2 ps), and four sym_i and sym_q bits into
# the input buffer (-3.7 to -0.6 ps); every register-to-register path met.
# Our own FF timing read the same paths 8 ps better than sign-off, so the
# paths are brought to the margin below here. Shift mode times every one of
# these inputs for hold, so it is the mode used. Only paths that start at a
# port are touched, so the new wires stay few.
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/corners.tcl

read_stage 11_eco_setup
read_timing_libraries FF
set ::clock_tree_built 1
read_constraints shift
read_spef $build_dir/11_route.spef
slacks "shift FF, routed"

set block [ord::get_db_block]
set db [ord::get_db]
set hold_margin 12.0
# A BUFx2 in RVT adds about 12 ps at FF on these short nets
set buffer_ps 11.0
set buffer_cell BUFx2_ASAP7_75t_R

set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
  set points [get_property $path_end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  # a port's pin has no instance part in its name
  if {[string first / $start] >= 0} continue
  set end [get_property [lindex $points end] pin]
  # in the SDC's unit, ps
  set slack [get_property $path_end slack]
  lappend endpoints [list [get_full_name $end] $slack $start]
}
if {![llength $endpoints]} {
  puts "hold ECO: no input-port path under $hold_margin ps"
}

# Existing cells keep their place; only the new buffers are legalised
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set added 0
foreach entry $endpoints {
  lassign $entry name slack start
  set count [expr {int(ceil(($hold_margin - $slack) / $buffer_ps))}]
  if {$count < 1 || $count > 4} {
    error "hold ECO: $name at $slack ps would take $count buffers"
  }
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    incr added
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  }
  puts [format "hold ECO: %s from %s at %.1f ps, %d buffers" $name $start $slack $count]
}
slacks "shift FF, $added buffers (new wires not yet extracted)"

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The cut nets, on either side of each new buffer, lose their wires and
# are routed again
set nets {}
# insert_buffer appends a number to the names it is given, and puts the
# buffer in the load's module
set found {}
foreach inst [$block getInsts] {
  if {[string match *eco_hold_* [$inst getName]]} {
    lappend found $inst
  }
}
if {[llength $found] != $added} {
  error "hold ECO: [llength $found] buffers found for $added inserted"
}
foreach inst $found {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
set nets [dict values $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold ECO: [llength $nets] nets to route again"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental
global_route -end_incremental
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step 1140
$grid resetGrid
$grid addGridPatternX 0 [expr {[$die xMax] / $step + 1}] $step
$grid addGridPatternY 0 [expr {[$die yMax] / $step + 1}] $step
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched: the first try stopped so on the SE pins of two scan
# flops far from every new buffer. Those nets lose their wires too and the
# route runs again. The pins are read from this stage's log (ECO_LOG).
proc pins_without_access {} {
  set pins {}
  if {![info exists ::env(ECO_LOG)] || ![file exists $::env(ECO_LOG)]} {
    return $pins
  }
  set log [open $::env(ECO_LOG)]
  foreach line [split [read $log] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $log
  return [lsort -unique $pins]
}
set cleared {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  set pins [pins_without_access]
  set fresh {}
  foreach pin $pins {
    if {$pin ni $cleared} {
      lappend fresh $pin
    }
  }
  if {$attempt >= 4 || ![llength $fresh]} {
    error "hold ECO: detailed route failed ($message), pins without access: $pins"
  }
  foreach pin $fresh {
    lappend cleared $pin
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "hold ECO: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "hold ECO: attempt $attempt stopped at $pin; [$net getName] loses its wires"
  }
}
if {![design_is_routed]} {
  error "hold ECO: unrouted nets remain"
}
global_connect
write_stage 11_eco
