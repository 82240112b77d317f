# Hold ECO on the routed design by Vt swap, timed on its extracted wires,
# one mode at one corner a session (STEP, MODE, CORNER, ECO_IN, ECO_OUT,
# ECO_WORK).
#
#   STEP=find   (a mode at FF): the data cells of every hold path under the
#               target, each proposed one flavour slower (SLVT to LVT, LVT
#               to RVT), into ECO_WORK/find_MODE.txt
#   STEP=apply  (functional mode at SS): the proposals of every mode swapped
#               in, and each swap taken back whose output pin's setup slack
#               falls under the setup floor; writes ECO_OUT
#   STEP=check  (functional mode at SS): fails on negative setup slack
#
# A slower flavour only adds delay to the paths through the cell, so hold
# gains everywhere and setup is the only thing to guard. The flavours share
# their layout (flow/leakage_footprint.tcl checks every pair), so the wires
# stay as routed. Clock gates, macros and the whole clock network are never
# swapped, since their flavour sets clock arrival, on which the tree was
# balanced; of the registers only a path's launching flop is, whose clock
# to output grows, and whose clock pin differs between flavours by 0.03 fF
# at most (SDFHx1 and DFFHQNx1 in the kit's SS Liberty, against about 0.46).
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/swap_list.tcl

set step $::env(STEP)
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(ECO_WORK)
file mkdir $work

# Hold targets: sign-off read hold at FF 8.1 and 10.6 ps worse than our
# extracted timing on input-port paths (scan_in[3] on the second layout,
# rst_n in shift mode on the third), and within 1 ps on internal ones.
set hold_target 3.0
set port_hold_target 15.0
# Setup floor for a swapped cell: our extraction read setup about 4 ps better
# than sign-off's on the second layout (+16.7 against +12.6 ps).
set setup_floor 10.0

open_stage $::env(ECO_IN) -corners $corner -mode $mode -free 0
read_spef $build_dir/11_route.spef
set block [ord::get_db_block]
set db [ord::get_db]
set clock_cells [clock_network_cells $block]
slacks "$mode $corner, $step"

proc slower_master {master_name} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  if {[$db findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

if {$step eq "find"} {
  set proposals {}
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {max($hold_target, $port_hold_target)}]]
  set report [open $work/find_$mode.report w]
  set count 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set points [get_property $path_end points]
    # A top-level port's name has no separator; every cell pin's has
    set from_port [expr {[string first / [get_full_name [get_property [lindex $points 0] pin]]] < 0}]
    if {$slack >= ($from_port ? $port_hold_target : $hold_target)} continue
    incr count
    set cells 0
    set first 1
    foreach point $points {
      set point_pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $point_pin]
      if {[string first / [get_full_name $point_pin]] < 0 || [llength $cell] == 0} {
        set first 0
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      set master [$inst getMaster]
      # The launching flop may go slower too (a scan link from Q to SI has
      # no other cell), but not the capturing one, whose hold time would
      # grow, nor a macro
      set launch $first
      set first 0
      if {[$master isBlock] || ([is_register $master] && !$launch)} continue
      if {[string match ICG* [$master getName]] || [dict exists $clock_cells $name]} continue
      set slower [slower_master [$master getName]]
      if {$slower eq "" || [dict exists $proposals $name]} continue
      dict set proposals $name $slower
      incr cells
    }
    puts $report [format "%s %.1f %s %d" $endpoint $slack [expr {$from_port ? "port" : "internal"}] $cells]
  }
  close $report
  set output [open $work/find_$mode.txt w]
  dict for {name master} $proposals {
    puts $output "$name $master"
  }
  close $output
  puts [format "%s %s: %d hold endpoints under %.1f ps (%.1f ps from ports), %d cells proposed" $mode $corner \
    $count $hold_target $port_hold_target [dict size $proposals]]
} elseif {$step eq "apply"} {
  set proposals {}
  foreach file [glob -nocomplain $work/find_*.txt] {
    set proposals [dict merge $proposals [read_swap_list $file]]
  }
  set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set old {}
  dict for {name master} $proposals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "proposal $name names nothing in the database"
    }
    dict set old $name [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $master]
  }
  # The proposed cells' output pins, as the timer names them
  set outputs {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $proposals $name]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        dict lappend outputs $name $pin
      }
    }
  }
  # Take back each swap whose output pins' setup slack (ps) falls under the
  # floor, or under the worst slack before where that was lower, until none
  # does
  set floor [expr {min($setup_floor, $before)}]
  set taken_back 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set back {}
    dict for {name master} $old {
      if {![dict exists $outputs $name]} continue
      foreach pin [dict get $outputs $name] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $floor} {
          lappend back $name
          break
        }
      }
    }
    foreach name $back {
      [$block findInst $name] swapMaster [$db findMaster [dict get $old $name]]
      dict unset old $name
      incr taken_back
    }
    if {[llength $back] == 0} break
  }
  set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$after < $floor} {
    error [format "setup %.1f ps after the hold swaps, under %.1f ps" $after $floor]
  }
  set output [open $work/apply.txt w]
  dict for {name master} $old {
    puts $output "$name $master [[[$block findInst $name] getMaster] getName]"
  }
  close $output
  puts [format "%d swaps proposed, %d taken back for setup, %d kept; setup at SS %.1f -> %.1f ps" \
    [dict size $proposals] $taken_back [dict size $old] $before $after]
  write_stage $::env(ECO_OUT)
} elseif {$step eq "check"} {
  # A fresh session's reading of the result, at SS in functional mode
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup < 0} {
    error [format "setup %.1f ps at %s after the ECO" $setup $corner]
  }
} else {
  error "STEP must be find, apply or check"
}
