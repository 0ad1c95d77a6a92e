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

# SHIFT HOLD
# The flow's SDC is the functional one, which cuts hold in two places that
# scan shift still times. The sample bus is bounded like an asynchronous
# input, yet in shift it carries the chains' scan data with no input delay
# against a clock that arrives 1 to 2.5 ns later. Between clk and spi_sclk
# hold is cut, yet the tester drives both with one waveform in shift, and the
# scan flop's hold check on D holds whatever SCE is. Hold is therefore timed
# again on both, so that repair covers shift too.
proc time_shift_hold {} {
  set block [ord::get_db_block]
  set heads {}
  set others {}
  foreach bterm [$block getBTerms] {
    if {![string match sample_data* [$bterm getName]]} {
      continue
    }
    set queue {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend queue [$pin getNet]
            }
          }
        } elseif {[[$inst getMaster] isSequential]} {
          set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend heads $pin
          } else {
            lappend others $pin
          }
        }
      }
    }
  }
  set bus [get_ports sample_data*]
  unset_path_exceptions -hold -from $bus
  if {[llength $others]} {
    set_false_path -hold -from $bus -to $others
  }
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
  unset_path_exceptions -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
  puts "SCAN hold timed from the sample bus at [llength $heads] scan inputs, and between clk and spi_sclk"
}

# CORNER PARASITICS
# The platform's layer values follow the kit's nominal extraction. Sign-off
# scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, so
# estimates do the same; with one set for both, hold met at global route
# came out 0.09 ns short after extraction.
proc set_corner_rc {{only {slow fast}}} {
  global platform
  set file [open $platform/setRC.tcl]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {$corner ni $only} {
      continue
    }
    foreach {line layer ohms farads} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
      set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    foreach {line kind ohms farads} [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
      set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    foreach {line via ohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
      set_layer_rc -corner $corner -via $via -resistance $ohms
    }
  }
}

# EXTRACTION
# The kit's rules are nominal. Capacitance is scaled by 1.12 at the slow
# corner and 0.88 at the fast one, the spread of the kit's other rule sets,
# as sign-off does, and each corner reads its own file. Cuts keep the
# technology LEF's resistance.
proc extract_corners {name} {
  global tech_lef platform corners
  if {![info exists ::extraction_ready]} {
    set file [open $tech_lef]
    set text [read $file]
    close $file
    # Each LAYER section up to its first END line; a back-referenced
    # regexp over the whole file took ten minutes a call.
    foreach section [lrange [split [string map [list "\nLAYER " \x01] $text] \x01] 1 end] {
      set body [lindex [split [string map [list "\nEND " \x02] $section] \x02] 0]
      if {[regexp {^(\w+)\s+TYPE CUT ;} $body -> layer]
          && [regexp {RESISTANCE\s+([\d.]+)} $body -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
    }
    define_process_corner -ext_model_index 0 nominal
    set ::extraction_ready 1
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $name.spef
  set file [open $name.spef]
  set spef [read $file]
  close $file
  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set file [open ${name}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $file
  }
  foreach corner $corners {
    read_spef -corner $corner ${name}_$corner.spef
  }
}

# FILL CELLS
# Plain fill only: the kit's decap cells break M1.b.
proc place_fill {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

# ROUTED ANTENNAS
# Antennas left after detailed routing take diodes in place of fill, and the
# touched nets are routed again, for three rounds at most.
proc repair_routed_antennas {antenna_report drc_report} {
  for {set round 1} {$round <= 3 && [check_antennas -report_file $antenna_report]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    place_fill
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
}

# ANTENNAS AT MACRO INPUTS
# A macro input that still breaks the ratio beside its pin diode
# (place_pin_diodes), after every diode round, gets a buffer past the halo,
# which then drives the pin alone; its output diffusion protects the stub.
# The pin diode follows the pin onto the buffer's net. The buffer is
# legalized with every other cell locked, and the nets it splits are routed
# again. Returns the buffers made.
proc buffer_macro_antennas {antenna_report buffer_cell} {
  set block [ord::get_db_block]
  set file [open $antenna_report]
  set text [read $file]
  close $file
  set pins {}
  foreach {- pin_name} [regexp -all -inline -line {^\s+Pin:\s+(\S+)\s} $text] {
    lassign [split $pin_name /] inst_name mterm_name
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm $mterm_name]
    }
  }
  set before [$block getInsts]
  set made {}
  set nets {}
  foreach iterm [lsort -unique $pins] {
    set inst [$iterm getInst]
    set macro [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # Out from the nearest macro edge, past the 40 um halo
    set gaps [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
      [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
    set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    set out 42000
    switch $side {
      0 {set x [expr {[$macro xMin] - $out}]}
      1 {set x [expr {[$macro xMax] + $out}]}
      2 {set y [expr {[$macro yMin] - $out}]}
      3 {set y [expr {[$macro yMax] + $out}]}
    }
    set net [$iterm getNet]
    set index [llength $made]
    set name antenna_buffer_$index
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -load_pins [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name $name -net_name antenna_net_$index
    # insert_buffer may number the names it is given, so the buffer is
    # found as the new driver of the macro pin.
    set new_net [$iterm getNet]
    foreach buffer_pin [$new_net getITerms] {
      if {[$buffer_pin isOutputSignal]} {
        set name [[$buffer_pin getInst] getName]
      }
    }
    lappend made $name
    lappend nets $net $new_net
    puts "ANTENNA buffer $name before [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
  }
  if {![llength $made]} {
    return {}
  }
  set locked {}
  foreach inst $before {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $made
}

# PIN DIODES
# The GDS counts a driver or a diode only from the metal that joins it to a
# gate, and an SRAM's own wire takes up to 41% of an input's antenna ratio,
# so diodes placed by the ratio that the router sees leave some SRAM inputs
# over the limit. Every SRAM input therefore gets an sg13g2_antennanp of its
# own, FIRM in the pin-edge rows beside its pin (make_pin_rows), and every
# gate that an SRAM output drives gets one at its side, for legalization.
# Pin diodes are named pin_diode_M_P by macro and pin, so a later round finds
# them and puts one that an edit has moved to another net back on its pin's
# net. Fill must be out. The wires of each net that gains a diode are
# destroyed. Returns the number of diodes made or reconnected.
proc place_pin_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set rows_at [dict create]
  foreach row [$block getRows] {
    if {[string match *_pin [$row getName]]} {
      dict lappend rows_at [[$row getBBox] yMin] $row
    }
  }
  set group [$block findGroup pin_diodes]
  if {$group eq "NULL" || ![dict size $rows_at]} {
    error "place_pin_diodes: no pin rows and group pin_diodes (make_pin_rows 1)"
  }
  set step [[[lindex [dict values $rows_at] 0 0] getSite] getWidth]
  set slots [expr {$width / $step}]
  # Sites already taken in the pin rows, by row name
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
      continue
    }
    foreach row [dict get $rows_at [$box yMin]] {
      set row_box [$row getBBox]
      if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
        continue
      }
      if {[regexp {^sg13g2_fill} [[$inst getMaster] getName]]} {
        error "place_pin_diodes: fill [$inst getName] stands in pin row [$row getName]"
      }
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        dict set taken [$row getName] [expr {($x - [$row_box xMin]) / $step}] 1
      }
    }
  }
  set changed 0
  set nets {}
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]]
  set macro_index 0
  foreach macro $macros {
    set pin_index 0
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set name pin_diode_${macro_index}_$pin_index
      incr pin_index
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set diode [$block findInst $name]
      if {$diode ne "NULL"} {
        set diode_pin [$diode findITerm A]
        if {[$diode_pin getNet] ne $net} {
          if {[$diode_pin getNet] ne "NULL"} {
            lappend nets [$diode_pin getNet]
            $diode_pin disconnect
          }
          $diode_pin connect $net
          lappend nets $net
          incr changed
        }
        continue
      }
      # The free slot in a pin row nearest the pin
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set best {}
      dict for {y rows} $rows_at {
        if {abs($y + $height / 2 - $py) > 20000} {
          continue
        }
        foreach row $rows {
          set row_box [$row getBBox]
          set sites [$row getSiteCount]
          set target [expr {int(round(($px - $width / 2.0 - [$row_box xMin]) / $step))}]
          set target [expr {max(0, min($sites - $slots, $target))}]
          for {set offset 0} {$offset < 400} {incr offset} {
            set found {}
            foreach start [list [expr {$target + $offset}] [expr {$target - $offset}]] {
              if {$start < 0 || $start > $sites - $slots} {
                continue
              }
              set free 1
              for {set site $start} {$site < $start + $slots} {incr site} {
                if {[dict exists $taken [$row getName] $site]} {
                  set free 0
                  break
                }
              }
              if {$free} {
                set found $start
                break
              }
            }
            if {$found ne {}} {
              break
            }
          }
          if {$found eq {}} {
            continue
          }
          set x [expr {[$row_box xMin] + $found * $step}]
          set cost [expr {abs($x + $width / 2 - $px) + abs($y + $height / 2 - $py)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $row $found $x $y]
          }
        }
      }
      if {$best eq {}} {
        error "place_pin_diodes: no free pin-row site near [$macro getName]/[$mterm getName]"
      }
      lassign $best cost row found x y
      for {set site $found} {$site < $found + $slots} {incr site} {
        dict set taken [$row getName] $site 1
      }
      set diode [odb::dbInst_create $block $master $name]
      $group addInst $diode
      $diode setOrient [$row getOrient]
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      [$diode findITerm A] connect $net
      lappend nets $net
      incr changed
    }
    incr macro_index
  }
  # A diode at the side of each gate that an SRAM output drives
  set load_index 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set diodes {}
      set loads {}
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes $inst
        } elseif {![[$inst getMaster] isBlock] && [$load isInputSignal]} {
          lappend loads $inst
        }
      }
      foreach inst $loads {
        set location [$inst getLocation]
        set near 0
        foreach diode $diodes {
          set at [$diode getLocation]
          if {abs([lindex $at 0] - [lindex $location 0]) + abs([lindex $at 1] - [lindex $location 1]) <= 20000} {
            set near 1
          }
        }
        if {$near} {
          continue
        }
        while {[$block findInst load_diode_$load_index] ne "NULL"} {
          incr load_index
        }
        set diode [odb::dbInst_create $block $master load_diode_$load_index]
        $diode setLocation {*}$location
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes $diode
        lappend nets $net
        incr changed
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $changed
}
