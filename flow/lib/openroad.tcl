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
