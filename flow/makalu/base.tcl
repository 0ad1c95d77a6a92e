source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

set released [setting RELEASED_DIR build/makalu]
set output $build_dir/7_base.odb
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
report_corners base_before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# SPARE GRID
# Clusters sit on a regular grid over the standard-cell area, which runs from
# the ring banks' halo to the queue banks' halo. Grid points inside a macro's
# halo or the keep-out take no cluster.
set spare_mix {
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_nand3_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
}
set grid_columns 7
set grid_rows 10
set row_offset 0.4
set tie_loads 6

set halo [expr {round($macro_halo * 1000)}]
set core [$block getCoreArea]
set west_edge [$core xMin]
set east_edge [$core xMax]
set blocked {}
foreach macro [macro_instances] {
  set box [$macro getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$box xMin] - [$core xMin] < $halo} {
    set west_edge [expr {max($west_edge, [$box xMax] + $halo)}]
  }
  if {[$core xMax] - [$box xMax] < $halo} {
    set east_edge [expr {min($east_edge, [$box xMin] - $halo)}]
  }
}
foreach blockage [$block getBlockages] {
  lappend blocked [box_of [$blockage getBBox]]
}
set pitch_x [expr {($east_edge - $west_edge) / double($grid_columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
puts [format "BASE grid %dx%d from x %.2f to %.2f, pitch %.2f x %.2f um" $grid_columns $grid_rows \
  [expr {$west_edge / 1000.0}] [expr {$east_edge / 1000.0}] [expr {$pitch_x / 1000.0}] [expr {$pitch_y / 1000.0}]]

proc blocked_at {x y} {
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# SPARE CLUSTERS
# Every spare input is tied, six to a tie cell, so that each tie net keeps
# room under the fanout limit of 8 for a later tie-off. Outputs stay open.
set tie_masters [list [[ord::get_db] findMaster [lindex $tie_low 0]] [[ord::get_db] findMaster [lindex $tie_high 0]]]
set tie_pins [list [lindex $tie_low 1] [lindex $tie_high 1]]
set spares {}
set ties {}
set clusters 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {round($west_edge + $pitch_x * ($column + 0.5))}]
    set y [expr {round([$core yMin] + $pitch_y * ($row + $row_offset))}]
    if {[blocked_at $x $y]} {
      continue
    }
    incr clusters
    set prefix spare_r${row}c${column}
    set inputs {}
    set index 0
    foreach {cell count} $spare_mix {
      set master [[ord::get_db] findMaster $cell]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spares [$inst getName]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        incr index
      }
    }
    for {set tie 0} {[llength $inputs]} {incr tie} {
      set level [expr {$tie % 2}]
      set inst [odb::dbInst_create $block [lindex $tie_masters $level] ${prefix}_tie$tie]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend ties [$inst getName]
      set net [odb::dbNet_create $block ${prefix}_level$tie]
      [$inst findITerm [lindex $tie_pins $level]] connect $net
      foreach iterm [lrange $inputs 0 [expr {$tie_loads - 1}]] {
        $iterm connect $net
      }
      set inputs [lrange $inputs $tie_loads end]
    }
  }
}
puts "BASE clusters $clusters spares [llength $spares] ties [llength $ties]"

# MACRO INPUT DIODES
# Release 1.1's traced list (make antenna-pins), each diode at the free site
# nearest its pin.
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
set touched {}
foreach pin_name $diode_pins {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block $diode_master base_diode_[llength $diodes]]
  [$diode findITerm A] connect $net
  set box [$iterm getBBox]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  lappend diodes [$diode getName]
  lappend touched [$net getName]
  puts "BASE diode [$diode getName] on [$net getName] at $pin_name"
}

# LEGALIZATION
# Every released cell is locked, so only the fabric and the diodes take free sites.
set new_cells [concat $spares $ties $diodes]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# ROUTING
# The tie nets are new, and the diode nets lose their wires.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
place_fill
detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# A net that the router moves aside for the fabric can end with a long
# Metal2 or Metal3 run at an SRAM input, 40 um from the nearest row. A diode
# in that row only helps once the net is routed again with it, so a round
# places diodes, and then strips the nets that still break the ratio and
# routes them afresh. Incremental global routing crashes once fill has
# changed in the session, so it starts after the diodes are routed.
for {set round 1} {$round <= 3 && [check_antennas -report_file ${stem}_antennas.rpt]} {incr round} {
  repair_routed_antennas ${stem}_antennas.rpt ${stem}_drc.rpt
  if {![check_antennas -report_file ${stem}_antennas.rpt]} {
    break
  }
  set file [open ${stem}_antennas.rpt]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $file]]
  close $file
  global_route -start_incremental
  foreach {- name} $nets {
    puts "BASE round $round reroutes $name"
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter 64 -verbose 1
}

# CHANGES
# Spares, ties and diodes are the only new cells, and no released cell may
# move, turn, change size or go.
set file [open ${stem}_cells.txt w]
set counts [dict create added 0 resized 0 moved 0 removed 0]
set seen [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_fill} $master]} {
    continue
  }
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $before $name]} {
    set kind added
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    set kind resized
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation] || [lindex [dict get $before $name] 2] ne [$inst getOrient]} {
    set kind moved
  } else {
    continue
  }
  dict incr counts $kind
  puts $file "$kind $name $master [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}
dict for {name record} $before {
  if {![dict exists $seen $name] && ![regexp {^sg13g2_fill} [lindex $record 0]]} {
    dict incr counts removed
    puts $file "removed $name [lindex $record 0]"
  }
}
close $file
puts "BASE [join [lmap {kind count} $counts {string cat $kind " " $count}] { }] planned [llength $new_cells]"

set report [open ${stem}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file ${stem}_antennas.rpt]
puts "BASE drc_violations $violations antenna_nets $antennas"

# CHECKS
check_placement -verbose
check_supply
check_macros
save_stage $output
