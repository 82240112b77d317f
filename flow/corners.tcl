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
