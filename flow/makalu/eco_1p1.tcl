source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

set released [setting RELEASED_DIR build/makalu]
set changes_file [setting ECO_CHANGES $build_dir/eco_1p1_changes.txt]
set output $build_dir/7_eco_1p1.odb
set stem [file rootname $output]

load_stage $released/8_final.odb constraints/flow.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# RELEASED TIMING
foreach corner $corners {
  read_spef -corner $corner $released/8_final_$corner.spef
}
time_shift_hold
report_corners eco_1p1_before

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

# FUNCTIONAL PATCH
# Fill goes first, and global routing follows every change from here on.
remove_fillers
global_route -start_incremental

# The change list of scripts/eco_patch.py: new gates of the resynthesized
# cones, their connections, the rewired register inputs and the dead gates.
# The database keeps a bracket of an escaped Verilog name with a backslash.
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return [odb::dbNet_create $block $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $inst_name/$pin"
  }
  return $iterm
}

set added {}
set touched {}
set removed {}
set file [open $changes_file]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line action name pin net
  switch $action {
    add {
      set master [[ord::get_db] findMaster $pin]
      if {$master eq "NULL"} {
        error "ECO: no cell $pin"
      }
      odb::dbInst_create $block $master $name
      lappend added $name
    }
    connect {
      [find_iterm $name $pin] connect [find_net $net]
      lappend touched $net
    }
    rewire {
      set iterm [find_iterm $name $pin]
      lappend touched [[$iterm getNet] getName] $net
      $iterm disconnect
      $iterm connect [find_net $net]
    }
    remove {
      set inst [find_inst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $pin} {
        error "ECO: $name is not a $pin"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    default {
      error "ECO: unknown change '$line'"
    }
  }
}
close $file

# New gates start at the mean of the placed cells they connect to, taken
# twice so that gates fed only by new gates follow them.
proc place_at_neighbours {inst_names} {
  set block [ord::get_db_block]
  foreach round {1 2} {
    foreach name $inst_names {
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# MACRO INPUT DIODES
# The stricter antenna run of release 1.0 left gates inside the SRAMs over a
# ratio of 200 (two pins' gates over 220). Each gate's net was traced in
# release 1.0's GDS from poly up to Metal2 to the macro pin that it reaches
# (scripts/antenna_trace.py, then scripts/pin_at.py names the pin; make
# antenna-pins), since that pin is often not the one nearest the gate. The
# list is that output, highest ratio first. Each pin gets a diode at the
# free site nearest it, which the router joins to the net.
set diode_pins {
  u_core.u_frame_queue.u_queue1.u_macro/A_ADDR[1]
  u_core.u_frame_queue.u_queue1.u_macro/B_ADDR[8]
  u_core.u_frame_queue.u_queue1.u_macro/A_ADDR[8]
  u_core.u_frame_queue.u_queue1.u_macro/B_ADDR[5]
  u_core.u_correlator.u_history.u_macro/A_BIST_ADDR[5]
  u_core.u_frame_queue.u_queue0.u_macro/A_BIST_BM[0]
  u_core.u_frame_queue.u_queue0.u_macro/B_BIST_DIN[17]
  u_core.u_capture_ring.u_ring0.u_macro/A_ADDR[6]
  u_core.u_correlator.u_history.u_macro/A_ADDR[4]
  u_core.u_frame_queue.u_queue1.u_macro/A_ADDR[5]
  u_core.u_frame_queue.u_queue0.u_macro/B_BIST_BM[15]
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach pin_name $diode_pins {
  set slash [string last / $pin_name]
  set iterm [find_iterm [string range $pin_name 0 [expr {$slash - 1}]] [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set name eco1p1_diode_[llength $diodes]
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  set box [$iterm getBBox]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  lappend diodes $name
  lappend touched [$net getName]
  puts "ECO_1P1 diode $name on [$net getName] at $pin_name"
}

# LEGALIZATION
# Every released cell is locked, so only the new ones take free sites.
place_at_neighbours $added
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact [concat $added $diodes] [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# Nets left without pins go; the rest of the touched nets are routed again.
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
place_fill
detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter 64 -verbose 1
repair_routed_antennas ${stem}_antennas.rpt ${stem}_drc.rpt

# CHANGES
set file [open ${stem}_cells.txt w]
set counts [dict create added 0 resized 0 moved 0 reconnected 0 removed 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_fill} $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    set kind added
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    set kind resized
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    set kind moved
  } elseif {[lindex [dict get $before $name] 2] ne [pin_nets $inst]} {
    set kind reconnected
  } else {
    continue
  }
  dict incr counts $kind
  puts $file "$kind $name $master [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}
foreach name $removed {
  dict incr counts removed
  puts $file "removed $name [lindex [dict get $before $name] 0]"
}
close $file
puts "ECO_1P1 [join [lmap {kind count} $counts {string cat $kind " " $count}] { }] rerouted_nets [llength $rerouted] diodes [llength $diodes]"

set report [open ${stem}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file ${stem}_antennas.rpt]
puts "ECO_1P1 drc_violations $violations antenna_nets $antennas"

# CHECKS
global_connect
check_placement -verbose
check_supply
check_macros
save_stage $output
