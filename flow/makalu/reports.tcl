# Worst and total slack of one corner, in ns
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  list [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
}

# Setup at the slow corner and hold at both, on one line for the run table
proc report_corners {stage} {
  lassign [corner_slack slow max] setup_wns setup_tns
  lassign [corner_slack slow min] slow_hold slow_hold_tns
  lassign [corner_slack fast min] fast_hold fast_hold_tns
  puts [format "%s setup_slow_wns_ns %.3f setup_slow_tns_ns %.3f hold_slow_ns %.3f hold_fast_ns %.3f hold_fast_tns_ns %.3f" \
    [string toupper $stage] $setup_wns $setup_tns $slow_hold $fast_hold $fast_hold_tns]
}

# Standard cells without fill, decap or antenna diodes, as sign-off counts them
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}

proc report_paths {file} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
