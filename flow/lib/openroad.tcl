# VIEWS
proc read_libraries {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_libraries
}

# STAGES
proc load_stage {database sdc} {
  global threads
  set_thread_count $threads
  read_libraries
  read_db $database
  read_constraints $sdc
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
}

proc save_stage {database} {
  write_db $database
  puts "STAGE written $database"
}

# CONSTRAINTS
# A pattern that matches nothing only warns in OpenSTA and leaves its paths
# unconstrained, so every warning while the SDC is read fails the stage.
proc read_constraints {sdc} {
  set ::constraint_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::constraint_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "reading $sdc failed: $result"
  }
  if {[llength $::constraint_warnings]} {
    error "$sdc names objects that do not exist: [join $::constraint_warnings {; }]"
  }
}

# Scan inputs that are not stitched yet have no driver and are left out.
proc check_constraints {} {
  # no input delay, no output delay, multiple clocks, no clock, unconstrained endpoints, loops, generated clocks
  set failed 0
  set unstitched 0
  foreach problem [sta::check_timing_cmd 0 0 0 1 1 1 1] {
    set objects {}
    foreach object [lrange $problem 1 end] {
      set pin [sta::find_pin $object]
      if {[regexp {/(SCD|SCE)$} $object] && $pin ne "NULL" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
        incr unstitched
      } else {
        lappend objects $object
      }
    }
    if {[llength $objects] || [llength $problem] == 1} {
      set failed 1
      puts "CHECK [lindex $problem 0]"
      foreach object [lrange $objects 0 19] {
        puts "  $object"
      }
    }
  }
  if {$unstitched} {
    puts "CHECK $unstitched scan inputs are not stitched yet"
  }
  if {$failed} {
    error "timing constraints are incomplete"
  }
  puts "CHECK constraints: every endpoint constrained, every register clocked"
}

# MACROS
proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc boxes_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [box_of [$block getCoreArea]]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems {}
  set placed {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    set box [box_of [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    if {$x1 < [lindex $core 0] || $y1 < [lindex $core 1] || $x2 > [lindex $core 2] || $y2 > [lindex $core 3]} {
      lappend problems "$name lies outside the core"
    }
    foreach value $box {
      if {$value % $grid} {
        lappend problems "$name is off the manufacturing grid"
        break
      }
    }
    foreach blockage [$block getBlockages] {
      if {[boxes_overlap $box [box_of [$blockage getBBox]]]} {
        lappend problems "$name overlaps a placement blockage"
      }
    }
    foreach {other other_box} $placed {
      if {[boxes_overlap $box $other_box]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend placed $name $box
  }
  if {![llength $placed]} {
    lappend problems "no macro is placed"
  }
  foreach problem $problems {
    puts "CHECK $problem"
  }
  if {[llength $problems]} {
    error "macro placement is illegal"
  }
  puts "CHECK macros: [expr {[llength $placed] / 2}] fixed, inside the core, on grid, apart"
}

# SUPPLY
proc check_supply {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach pin [lrange $open 0 19] {
    puts "CHECK unconnected supply pin $pin"
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected"
  }
  puts "CHECK supply: every supply pin on a supply net"
}

# PIN-EDGE ROWS
# Each SRAM input takes an antenna diode beside its pin (place_pin_diodes in
# reports.tcl), so rows reach into the halo on each macro's pin edge and stop
# pin_row_gap short of the macro. Beside the turned ring and queue banks,
# whose pin edges cross the rows, each row inside the macro's height runs on
# to the macro; along history and context, pin_band_rows rows join the cut
# rows' ends across the halo and the macro's width. The rails run on from the
# cut rows, so the grid feeds them. The rows are named *_pin. The floorplan
# makes them for the grid, and placement removes them (remove_pin_rows),
# since the legalizer puts cells on any free row in a halo. Routing makes
# them again with fence set, for the diodes: an exclusive region over each
# macro's pin rows, whose group pin_diodes holds only the pin diodes, then
# keeps every later cell off them. (A hard placement blockage fails the
# placement check on the diodes in it, as not in rows.)
proc pin_edge {inst} {
  set low_x 1e12
  set low_y 1e12
  set high_x -1e12
  set high_y -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set low_x [expr {min($low_x, [$box xMin])}]
    set low_y [expr {min($low_y, [$box yMin])}]
    set high_x [expr {max($high_x, [$box xMax])}]
    set high_y [expr {max($high_y, [$box yMax])}]
  }
  set macro [$inst getBBox]
  set gaps [dict create west [expr {$low_x - [$macro xMin]}] east [expr {[$macro xMax] - $high_x}] \
    south [expr {$low_y - [$macro yMin]}] north [expr {[$macro yMax] - $high_y}]]
  set side west
  dict for {name gap} $gaps {
    if {$gap < [dict get $gaps $side]} {
      set side $name
    }
  }
  return $side
}

proc make_pin_rows {fence} {
  global pin_row_gap pin_band_rows
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    if {[string match *_pin [$row getName]]} {
      error "make_pin_rows: pin row [$row getName] exists"
    }
  }
  if {$fence} {
    set region [odb::dbRegion_create $block pin_rows]
    if {$region eq "NULL"} {
      error "make_pin_rows: the region pin_rows exists"
    }
    $region setRegionType EXCLUSIVE
    odb::dbGroup_create $region pin_diodes
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_gap [expr {round($pin_row_gap * 1000)}]
  set pin_rows 0
  foreach inst [macro_instances] {
    set side [pin_edge $inst]
    set macro [$inst getBBox]
    set made {}
    set rows_at {}
    foreach row [$block getRows] {
      dict lappend rows_at [[$row getBBox] yMin] $row
    }
    if {$side in {east west}} {
      # Rows wholly beside the macro run on to pin_row_gap from its edge.
      dict for {y rows} $rows_at {
        if {$y < [$macro yMin] || $y + $row_height > [$macro yMax]} {
          continue
        }
        set near {}
        foreach row $rows {
          set box [$row getBBox]
          if {$side eq "east" && [$box xMin] >= [$macro xMax]
              && ($near eq {} || [$box xMin] < [[$near getBBox] xMin])} {
            set near $row
          }
          if {$side eq "west" && [$box xMax] <= [$macro xMin]
              && ($near eq {} || [$box xMax] > [[$near getBBox] xMax])} {
            set near $row
          }
        }
        if {$near eq {}} {
          error "make_pin_rows: no row beside [$inst getName] at y [expr {$y / 1000.0}]"
        }
        set box [$near getBBox]
        if {$side eq "east"} {
          set sites [expr {([$box xMin] - [$macro xMax] - $row_gap) / $site_step}]
          set x [expr {[$box xMin] - $sites * $site_step}]
        } else {
          set x [$box xMax]
          set sites [expr {([$macro xMin] - $row_gap - $x) / $site_step}]
        }
        if {$sites > 0} {
          lappend made [odb::dbRow_create $block [$near getName]_pin [$near getSite] $x $y [$near getOrient] HORIZONTAL $sites $site_step]
        }
      }
    } else {
      # pin_band_rows rows along the edge, the nearest pin_row_gap from it,
      # each joining the ends of the rows cut west and east of the macro.
      set band {}
      dict for {y rows} $rows_at {
        if {$side eq "north" && $y >= [$macro yMax] + $row_gap} {
          lappend band $y
        }
        if {$side eq "south" && $y + $row_height <= [$macro yMin] - $row_gap} {
          lappend band $y
        }
      }
      set band [lsort -integer $band]
      if {$side eq "north"} {
        set band [lrange $band 0 [expr {$pin_band_rows - 1}]]
      } else {
        set band [lrange $band end-[expr {$pin_band_rows - 1}] end]
      }
      foreach y $band {
        set west {}
        set east {}
        foreach row [dict get $rows_at $y] {
          set box [$row getBBox]
          if {[$box xMax] <= [$macro xMin] && ($west eq {} || [$box xMax] > [[$west getBBox] xMax])} {
            set west $row
          }
          if {[$box xMin] >= [$macro xMax] && ($east eq {} || [$box xMin] < [[$east getBBox] xMin])} {
            set east $row
          }
        }
        if {$west eq {} || $east eq {}} {
          error "make_pin_rows: no cut rows west and east of [$inst getName] at y [expr {$y / 1000.0}]"
        }
        set x [[$west getBBox] xMax]
        set sites [expr {([[$east getBBox] xMin] - $x) / $site_step}]
        lappend made [odb::dbRow_create $block [$west getName]_pin [$west getSite] $x $y [$west getOrient] HORIZONTAL $sites $site_step]
      }
    }
    if {![llength $made]} {
      error "make_pin_rows: no pin rows beside [$inst getName]"
    }
    lassign [box_of [[lindex $made 0] getBBox]] x1 y1 x2 y2
    foreach row $made {
      lassign [box_of [$row getBBox]] a b c d
      set x1 [expr {min($x1, $a)}]
      set y1 [expr {min($y1, $b)}]
      set x2 [expr {max($x2, $c)}]
      set y2 [expr {max($y2, $d)}]
    }
    if {$fence} {
      odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    incr pin_rows [llength $made]
    puts [format "PINROWS %s pins %s, %d rows from (%.2f, %.2f) to (%.2f, %.2f)%s" [$inst getName] $side \
      [llength $made] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}] \
      [expr {$fence ? ", fenced" : ""}]]
  }
  puts "PINROWS $pin_rows rows"
  return $pin_rows
}

proc remove_pin_rows {} {
  set removed 0
  foreach row [[ord::get_db_block] getRows] {
    if {[string match *_pin [$row getName]]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "PINROWS removed $removed rows"
  return $removed
}
