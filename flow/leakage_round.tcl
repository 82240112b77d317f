# Leakage recovery: one mode at one corner of a round, on the closed database
# with the swaps so far (MODE, CORNER, ROUND, LEAKAGE_START, SPEF, PROPOSE, ALPHA)
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/swap_list.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set mode $::env(MODE)
set corner $::env(CORNER)
set round $::env(ROUND)
set label ${mode}_$corner
set work $build_dir/leakage
set round_dir $work/round_$round
file mkdir $round_dir

open_stage [setting LEAKAGE_START 12_final] -corners $corner -mode $mode -free 0
set block [ord::get_db_block]
set db [ord::get_db]

# Swaps so far and this round's candidates
set accepted [read_swap_list $work/accepted.txt]
set candidates [read_swap_list $round_dir/candidates.txt]
set swapped [dict merge $accepted $candidates]
dict for {name master_name} $swapped {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap $name $master_name names nothing in the database"
  }
  $inst swapMaster $master
}
puts "[dict size $accepted] swaps accepted, [dict size $candidates] candidates"

set spef [setting SPEF ""]
if {$spef ne ""} {
  read_spef $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
slacks $label

# Our extraction read setup about 4 ps better than sign-off's on the second
# layout (+16.7 against +12.6 ps), so a swap may take an endpoint's setup
# slack down to 5 ps and no lower. Hold only ever gains from a slower cell,
# except through the lighter pins of RVT loads, so its floor is zero.
set floors {max 5.0 min 0.0}

# Misses of the closed database stand as their own floor
set baseline_file $work/baseline/$label.txt
set baseline {}
if {$round > 0} {
  set input [open $baseline_file]
  foreach line [split [read $input] \n] {
    if {[llength $line] == 3} {
      dict set baseline [lindex $line 0],[lindex $line 1] [lindex $line 2]
    }
  }
  close $input
}
proc floor_of {kind name default} {
  global baseline
  if {[dict exists $baseline $kind,$name]} {
    return [expr {min($default, [dict get $baseline $kind,$name])}]
  }
  return $default
}

# Clock network (clock_network_cells in flow/common.tcl): tree buffers,
# clock gates, the macros' leaf buffers and the builder's dummy loads. None
# of them is swapped: the tree was balanced and its pins held to the
# clock-pin slew limit with these cells.
set clock_cells [clock_network_cells $block]
puts "[dict size $clock_cells] cells on the clock network"

# Cells that can explain a miss on a path, from the most likely on: the
# path's own cells; the register that ends it, whose setup or hold time
# changes with its flavour; side loads on the path's nets, whose lighter RVT
# pins speed up their drivers; registers on the clock nets of the path's
# ends, whose lighter clock pins move the clock edge.
proc path_suspects {path_end} {
  set on_path {}
  set beside {}
  set clock_neighbours {}
  set registers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} continue
    set inst [sta::sta_to_db_inst $cell]
    dict set on_path [$inst getName] 1
    if {[is_register [$inst getMaster]]} {
      lappend registers $inst
    }
    if {[get_property $pin direction] ne "output"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        dict set beside [[$load getInst] getName] 1
      }
    }
  }
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    foreach load [[$clock_pin getNet] getITerms] {
      dict set clock_neighbours [[$load getInst] getName] 1
    }
  }
  set end_register [expr {[llength $registers] ? [[lindex $registers end] getName] : ""}]
  foreach name [dict keys $on_path] {
    dict unset beside $name
    dict unset clock_neighbours $name
  }
  return [list [dict keys $on_path] $end_register [dict keys $beside] [dict keys $clock_neighbours]]
}
proc swapped_of {names} {
  global swapped
  set found {}
  foreach name $names {
    if {$name ne "" && [dict exists $swapped $name]} {
      lappend found $name
    }
  }
  return $found
}

# Rejects prefer this round's candidates, so that a swap that passed an
# earlier round is undone only when nothing newer explains the miss
set rejects {}
set unexplained {}
proc reject {names} {
  global candidates swapped rejects
  set newer {}
  foreach name $names {
    if {[dict exists $candidates $name]} {
      lappend newer $name
    }
  }
  if {[llength $newer]} {
    set names $newer
  }
  foreach name $names {
    dict set rejects $name [dict get $swapped $name]
  }
  return [llength $names]
}

# Setup and hold endpoints under their floor, and the worst slack of each
set records {}
proc record {kind name slack} {
  global records
  if {![dict exists $records $kind,$name] || $slack < [lindex [dict get $records $kind,$name] 2]} {
    dict set records $kind,$name [list $kind $name $slack]
  }
}
set misses {max 0 min 0}
dict for {check floor} $floors {
  set ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 3 -slack_max $floor]
  foreach path_end $ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {$slack < $floor} {
      record $check $endpoint $slack
    }
    if {$round == 0 || $slack >= [floor_of $check $endpoint $floor] - 0.01} continue
    dict incr misses $check
    puts [format "miss: %s %s %.1f ps, floor %.1f ps" $check $endpoint $slack [floor_of $check $endpoint $floor]]
    lassign [path_suspects $path_end] on_path end_register beside clock_neighbours

    # A slower cell on a path only helps its hold, so hold blames the path's
    # own cells last
    if {$check eq "max"} {
      set order [list $on_path [concat $beside $clock_neighbours]]
    } else {
      set order [list [concat [list $end_register] $beside] $clock_neighbours $on_path]
    }
    set blamed 0
    foreach suspects $order {
      if {[reject [swapped_of $suspects]]} {
        set blamed 1
        break
      }
    }
    if {!$blamed} {
      dict set unexplained "$check $endpoint" [format %.1f $slack]
    }
  }
}

# Slew and capacitance limits; a slow RVT driver is the usual cause
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  return $drivers
}
set limits [capture {report_check_types -max_slew -max_capacitance -violators -max_count 1000000}]
set limit_misses 0
foreach line [split $limits \n] {
  if {[regexp {^max slew} $line]} {
    set kind slew
  } elseif {[regexp {^max capacitance} $line]} {
    set kind cap
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit value slack]} continue
  record $kind $name $slack
  if {$round == 0 || $slack >= [floor_of $kind $name 0.0] - 0.01} continue
  incr limit_misses
  puts [format "miss: %s %s %.1f, floor %.1f" $kind $name $slack [floor_of $kind $name 0.0]]
  # The report drops the backslashes of the database's instance names
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set iterm [sta::sta_to_db_pin $pin]
  } else {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    dict set unexplained "$kind $name" $slack
    continue
  }
  set drivers [net_drivers [$iterm getNet]]
  if {[reject [swapped_of [lmap driver $drivers {$driver getName}]]]} continue
  set upstream {}
  foreach driver $drivers {
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend upstream {*}[net_drivers [$input getNet]]
      }
    }
  }
  if {[reject [swapped_of [lmap driver $upstream {$driver getName}]]]} continue
  dict set unexplained "$kind $name" $slack
}

# The closed database's misses become the floors of later rounds
if {$round == 0} {
  file mkdir [file dirname $baseline_file]
  set output [open $baseline_file w]
  foreach entry [dict values $records] {
    puts $output $entry
  }
  close $output
}

set output [open $round_dir/$label.rejects w]
dict for {name master_name} $rejects {
  puts $output "$name $master_name"
}
close $output

# Proposals, from the slow corner in functional mode only: each cell goes to
# the highest Vt whose delay its slack can carry. A step is taken when the
# slack, less the margin, covers the step's delay growth on a path of the
# cell's whole data delay (period less slack), as though every cell on the
# path took the same step. ALPHA scales that path delay down in later
# rounds, and the judges of the next round undo what went too far.
set proposals {}
if {[setting PROPOSE 0]} {
  set alpha [setting ALPHA 1.0]
  set margin 20.0
  # Delay growth of a step at SS, kit cells at typical loads (a flop, buffer,
  # NAND, AO22, XOR and OAI21 in a chain): SLVT to LVT +26%, LVT to RVT +38%
  set growth {SL,R 0.73 SL,L 0.26 L,R 0.38}
  set banned [read_swap_list $work/banned.txt]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[dict exists $clock_cells $name] || [dict exists $rejects $name]} continue
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL|ICG)} $master_name]} continue
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem flavour]} continue
    set slack 1e30
    foreach pin [get_pins -of_objects $cell] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    set period [expr {[string match u_ahb_regs/* $name] ? 2500.0 : 1000.0}]
    set path [expr {max(0.0, $period - $slack)}]
    foreach target {R L} {
      if {$target eq $flavour || ![dict exists $growth $flavour,$target]} continue
      if {[dict exists $banned $name] && [dict get $banned $name] eq "$stem$target"} continue
      if {$slack - $margin >= $alpha * [dict get $growth $flavour,$target] * $path} {
        dict set proposals $name $stem$target
        break
      }
    }
  }
  set output [open $round_dir/proposals.txt w]
  dict for {name master_name} $proposals {
    puts $output "$name $master_name"
  }
  close $output
}

# Round summary, one line the driver reads
set summary [format "%s round %d setup %.1f tns %.1f hold %.1f misses setup %d hold %d limits %d rejects %d unexplained %d proposals %d" \
  $label $round [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [dict get $misses max] [dict get $misses min] $limit_misses \
  [dict size $rejects] [dict size $unexplained] [dict size $proposals]]
dict for {key slack} $unexplained {
  puts "unexplained: $key $slack"
}
set output [open $round_dir/$label.summary w]
puts $output $summary
close $output
puts $summary
