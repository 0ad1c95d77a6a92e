source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

set input [setting ECO_INPUT $build_dir/7_route.odb]
set output [setting ECO_OUTPUT $build_dir/7_eco.odb]
set spef [setting ECO_SPEF [file rootname $input]]
# Reports take the output's name: 7_eco_drc.rpt, 7_eco2_drc.rpt, ...
set stem [file rootname $output]
# Summary lines: ECO_BEFORE, ECO added ... in the first round, ECO2_... in the second
set label [string toupper [regsub {^\d+_} [file tail $stem] {}]]

# SLOW LOADS ON SHORT PATHS
# In run clean-530a0a2 and a second round on its database, repair_timing
# left c3_valid to commit_header0[22] 0.004 ns short: on that path an
# sg13g2_xor2_1, the kit's only xor2, drives 46 fF with 0.61 ns of slew
# into the path and into four other loads that have 0.9 to 1.9 ns to
# spare, and its rebuffering failed (RSZ-0075). A driver on a path still
# within the margin, with more than 0.3 ns of slew and three loads or more,
# hands its loads off the path to a new buffer when each of them has 0.3 ns
# to spare. Clock nets are left alone.
proc split_slow_loads {margin buffer_cell} {
  set done [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 50 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pins [[$path_end path] pins]
    for {set i 0} {$i < [llength $pins]} {incr i} {
      set pin [lindex $pins $i]
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne "output" || [dict exists $done $name]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"
          || [get_property $pin slew_max] < 0.3} {
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction==input"]
      # The path's load on this net: a neighbour in the list of pins, which
      # runs from the endpoint back to the clock source.
      set next {}
      foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
        if {$j >= 0 && $j < [llength $pins]
            && [get_full_name [lindex $pins $j]] in [lmap load $loads {get_full_name $load}]} {
          set next [get_full_name [lindex $pins $j]]
        }
      }
      if {$next eq {} || [llength $loads] < 3} {
        continue
      }
      set others {}
      foreach load $loads {
        if {[get_full_name $load] eq $next} {
          continue
        }
        if {[get_property $load slack_max] < 0.3} {
          set others {}
          break
        }
        lappend others $load
      }
      if {![llength $others]} {
        continue
      }
      dict set done $name [llength $others]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $others \
        -buffer_name split_load -net_name split_load
      puts "$::label split [llength $others] loads of $name (slew [format %.3f [get_property $pin slew_max]] ns) to a $buffer_cell"
    }
  }
  return [dict size $done]
}

load_stage $input constraints/flow.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# EXTRACTED WIRES
foreach corner $corners {
  read_spef -corner $corner ${spef}_$corner.spef
}
time_shift_hold
report_corners ${label}_before

# Snapshot of every instance, so that the stage can say what it changed
# and which net each pin is on
proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

# POST-ROUTE REPAIR
# Extraction reads hold at the SRAM inputs up to 0.1 ns worse than global
# routing did, and a few SRAM pins just over their slew and capacitance
# limits. Sign-off read SRAM data pins up to 5% over their slew limit and
# macro outputs 4% over their load after a repair with 10% margins, so a
# quarter is kept. New buffers take the place of fill.
remove_fillers
global_route -start_incremental
# No pin swaps: a swap leaves the cell where it is, so its nets kept their
# old wires on the swapped pins (seen on the database of run clean-530a0a2,
# two swaps a round, and the path they were to speed up stayed short).
# A sizing round only resizes, for setup against a wider margin and then the
# drivers of macro pins over their slew limit. Release 2.0's second round saw
# +0.041 ns on its estimates of new wires and -0.595 ns once they were routed
# and extracted, on fanout buffers that its own buffering had routed long, and
# sign-off then read two SRAM BIST data pins 7% over their slew limit. With
# repair_design in this round, a fanout buffer it put on tick_count's bit 2
# took setup to -0.609 ns once routed.
proc upsize_slew_drivers {} {
  set changed 0
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] || [regexp {/pad$} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      # A gate takes the kit's next drive where there is one, and at its
      # largest drive hands the pin to a buffer: release 4.1's final report
      # read an sg13g2_nor2b_1 driving an SRAM's A_MEN at 0.84 ns against
      # the pin's 0.60, and the sg13g2_nor2b_2 still at 0.596.
      if {[regexp {^(sg13g2_\w+_)(\d+)$} $master -> stem drive] && $drive < 8
          && [get_lib_cells -quiet */$stem[expr {$drive * 2}]] ne ""} {
        replace_cell [get_full_name $inst] $stem[expr {$drive * 2}]
        incr changed
      } elseif {![regexp {^sg13g2_buf_} $master]} {
        # The buffer stands at the pin, or past a macro's 40 um halo from its
        # nearest edge, as for the antenna buffers (reports.tcl).
        set iterm [[ord::get_db_block] findITerm $name]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set owner [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set gaps [list [expr {$x - [$owner xMin]}] [expr {[$owner xMax] - $x}] \
            [expr {$y - [$owner yMin]}] [expr {[$owner yMax] - $y}]]
          switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 {set x [expr {[$owner xMin] - 42000}]}
            1 {set x [expr {[$owner xMax] + 42000}]}
            2 {set y [expr {[$owner yMin] - 42000}]}
            3 {set y [expr {[$owner yMax] + 42000}]}
          }
        }
        # Without its names, insert_buffer crashes here (signal 11 in
        # makeNewInstName).
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name slew_buffer -net_name slew_net
        puts "$::label buffered $name ($master at its largest drive)"
        incr changed
      }
    }
  }
  return $changed
}

# A macro output over its load limit cannot be upsized, so a buffer past the
# halo from the pin's nearest macro edge takes all of its loads, as for an
# SRAM read-data pin whose capture flop lies far from it. Returns the
# buffers made.
proc buffer_macro_loads {} {
  set made 0
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] || [regexp {/pad$} $name]} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set owner [[$iterm getInst] getBBox]
    set gaps [list [expr {$x - [$owner xMin]}] [expr {[$owner xMax] - $x}] \
      [expr {$y - [$owner yMin]}] [expr {[$owner yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 {set x [expr {[$owner xMin] - 42000}]}
      1 {set x [expr {[$owner xMax] + 42000}]}
      2 {set y [expr {[$owner yMin] - 42000}]}
      3 {set y [expr {[$owner yMax] + 42000}]}
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name load_buffer -net_name load_net
    puts "$::label buffered the [llength $loads] loads of $name"
    incr made
  }
  return $made
}

set sizing_only [setting ECO_SIZING_ONLY 0]
set setup_margin [setting ECO_SETUP_MARGIN 0.02]
if {$sizing_only} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  set upsized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set count [upsize_slew_drivers]
    incr upsized $count
    if {!$count} {
      break
    }
  }
  puts "$label upsized $upsized drivers of pins over their slew limit"
  puts "$label buffered [buffer_macro_loads] macro outputs over their load limit"
  set split_drivers 0
} else {
  repair_design -slew_margin 25 -cap_margin 25
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
  set split_drivers [split_slow_loads 0.02 sg13g2_buf_2]
}
repair_timing -hold -hold_margin 0.05
# Buffers that the repairs put on SRAM nets take the pin diodes back to
# their pins (place_pin_diodes), and new loads of SRAM outputs get theirs.
set pin_diodes [place_pin_diodes]
global_connect
detailed_placement

# Nets of every new, resized or moved cell, and of every cell whose pins
# changed nets, are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched [$net getName]
  }
}
global_route -end_incremental
place_fill
set touched [lsort -unique $touched]
if {[llength $touched]} {
  detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter 64 -verbose 1
  repair_routed_antennas ${stem}_antennas.rpt ${stem}_drc.rpt
}

# MACRO INPUT ANTENNAS
# Antennas that diodes leave at macro inputs get a buffer beside the macro.
set antenna_buffers {}
if {[check_antennas -report_file ${stem}_antennas.rpt]} {
  remove_fillers
  global_route -start_incremental
  set antenna_buffers [buffer_macro_antennas ${stem}_antennas.rpt sg13g2_buf_2]
  incr pin_diodes [place_pin_diodes]
  global_connect
  global_route -end_incremental
  place_fill
  if {[llength $antenna_buffers]} {
    detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter 64 -verbose 1
    repair_routed_antennas ${stem}_antennas.rpt ${stem}_drc.rpt
  }
}

# CHANGES
set added {}
set resized {}
set moved {}
set reconnected {}
set after [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_fill} $master]} {
    continue
  }
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    lappend added "$name $master"
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    lappend resized "$name [lindex [dict get $before $name] 0] $master"
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  } elseif {[lindex [dict get $before $name] 2] ne [pin_nets $inst]} {
    lappend reconnected $name
  }
}
set removed {}
dict for {name value} $before {
  if {![dict exists $after $name] && ![regexp {^sg13g2_fill} [lindex $value 0]]} {
    lappend removed "$name [lindex $value 0]"
  }
}
set file [open ${stem}_changes.txt w]
foreach {kind list} [list added $added resized $resized moved $moved reconnected $reconnected removed $removed] {
  foreach line $list {
    puts $file "$kind $line"
  }
}
close $file
set kinds [dict create]
foreach line $added {
  dict incr kinds [lindex $line 1]
}
puts "$label added [llength $added] ([join [lmap {master count} $kinds {string cat $master " " $count}] {, }])"
puts "$label resized [llength $resized] moved [llength $moved] reconnected [llength $reconnected] removed [llength $removed] antenna_buffers [llength $antenna_buffers] split_drivers $split_drivers pin_diodes $pin_diodes"

set violations 0
if {[llength $touched] || [llength $antenna_buffers]} {
  set report [open ${stem}_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
set antennas [check_antennas -report_file ${stem}_antennas.rpt]
puts "$label rerouted_nets [llength $touched] drc_violations $violations antenna_nets $antennas"

# CHECKS
global_connect
check_placement -verbose
check_supply
check_macros
save_stage $output
write_def [file rootname $output].def
