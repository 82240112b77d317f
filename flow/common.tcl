# Libraries and paths shared by our own stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set project_dir $::env(PROJECT_ROOT)
source $project_dir/flow/settings.tcl
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram_256x128}
set vt_tags {L R SL}

proc read_physical_libraries {} {
  global platform_dir macro_masters vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# In the kit's Liberty, the condition on an ICG's falling arc disables its
# default arc, so a gate held open by SE passes no rising edge and its
# registers go untimed in shift mode. The copy drops that condition.
proc clock_gate_view {file} {
  global build_dir
  set copy $build_dir/liberty/[file tail $file]
  if {![file exists $copy]} {
    file mkdir $build_dir/liberty
    set input [open $file]
    set text [read $input]
    close $input
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    # Stages run side by side and may both write the copy: each writes its
    # own file and renames it into place.
    set scratch $copy.[pid].tmp
    set output [open $scratch w]
    puts -nonewline $output $text
    close $output
    file rename -force $scratch $copy
  }
  return $copy
}

# Standard cells first, so that the SDC is read in their units (ps, fF)
proc read_timing_libraries {{corner SS}} {
  global platform_dir macro_masters
  # Output pins' timing groups in the kit's Liberty; harmless
  suppress_message STA 1212
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
    read_liberty [clock_gate_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# Parasitic estimates: the platform's layers, clock wires on M5
proc set_parasitic_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The platform's barred cells and the flop without a scan twin. Scan flops
# and clock gates stay as our scan stage and the RTL put them in: resizing
# the 27,000 scan flops made repair much slower and gained no slack.
proc set_barred_cells {} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc read_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# Legalization with a free site on either side of each cell, as global
# placement pads them
proc legalize {args} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement {*}$args
  set_placement_padding -global -left 0 -right 0
}

# Output of a script run in the caller's scope; an error still stops the stage
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    return -options $options $result
  }
  return $text
}

# Read an SDC and stop on any warning, since a warning there means a
# constraint that matched nothing or was dropped.
proc read_constraints {mode} {
  global project_dir
  set file $project_dir/constraints/$mode.sdc
  set messages [capture {read_sdc $file}]
  puts $messages
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
    error "$file gave warnings"
  }
}

# Liberty for several corners in one session, for the stages after the
# clock tree: each corner gets its own set. The macros have a typical view
# only, which serves at every corner under the SDC's derate.
proc read_corner_libraries {corners} {
  global platform_dir macro_masters
  suppress_message STA 1212
  set lib_dir $platform_dir/lib/NLDM
  define_corners {*}$corners
  foreach corner $corners {
    set files {}
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      }
      lappend files [clock_gate_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    foreach master $macro_masters {
      lappend files $lib_dir/$master.lib
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# Worst slacks over the corners, in ps
proc slacks {label} {
  puts [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# A stage's database with its libraries, constraints and wire estimates.
# Options: -corners (one or more of SS, TT, FF), -mode (func or shift),
# -tree (propagated clocks and budgets from the built tree) and -free (in
# functional mode, scan_en leaves case analysis, so that its net and the
# scan paths are repaired like any other). test_mode stays at 0: it only
# selects the core reset's bypass, whose paths exist in shift mode alone.
# Freed, it gave functional mode a path from rst_n through the bypass to
# dec_valid under the rst_n bound (-76.5 ps before repair at global routing
# on the third layout), and setup repair sped up the rst_n net that shift
# mode needs slow enough for hold into the synchronizer's first flop.
proc open_stage {stage args} {
  global signal_layers clock_layers
  set options [dict merge {-corners SS -mode func -tree 1 -free 1} $args]
  read_stage $stage
  set corners [dict get $options -corners]
  if {[llength $corners] > 1} {
    read_corner_libraries $corners
  } else {
    read_timing_libraries $corners
  }
  if {[dict get $options -tree]} {
    set ::clock_tree_built 1
  }
  set mode [dict get $options -mode]
  read_constraints $mode
  if {$mode eq "func" && [dict get $options -free]} {
    unset_case_analysis [get_ports scan_en]
  }
  set_parasitic_estimates
  set_barred_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Input-port hold paths lost about 20 ps from the global routes' estimate
# to sign-off on the second layout: scan_in[3] went from over +5 ps at FF to
# -7.2 ps in our own extracted timing and -15.3 ps in sign-off's. Hold repair
# therefore sees every input's minimum delay this much earlier than the SDC
# gives it. Functional mode leaves rst_n without a hold check, so it keeps its
# own constraints there.
proc tighten_input_hold {mode margin} {
  set core {sym_valid sym_first sym_i[*] sym_q[*] dec_ready}
  if {$mode eq "shift"} {
    lappend core rst_n
  }
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core "scan_in\[$chain\]"
  }
  set fabric {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15]}
  set_input_delay {*}$::core_outside -min [expr {-$margin}] [get_ports $core]
  set_input_delay {*}$::fabric_outside -min [expr {-$margin}] [get_ports $fabric]
}

# Every cell from the clock ports down to the register and macro clock
# pins: tree buffers, clock gates, the macros' leaf buffers and the
# builder's dummy loads, as a dict of instance names
proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}
proc clock_network_cells {block} {
  set clock_cells {}
  set nets {}
  foreach port {clk hclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]] || [dict exists $clock_cells [$inst getName]]} continue
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $clock_cells
}
