source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

set base [setting BASE_DIR build/makalu_base]
set changes_file [setting ECO_CHANGES $build_dir/eco_1p2_changes.txt]
set output $build_dir/7_eco_1p2.odb
set stem [file rootname $output]

load_stage $base/8_final.odb constraints/flow.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# BASE TIMING
foreach corner $corners {
  read_spef -corner $corner $base/8_final_$corner.spef
}
time_shift_hold
report_corners eco_1p2_before

proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
}

# METAL-ONLY CHANGE
# The change list of scripts/eco_spare.py only moves pins between nets: logic
# inputs onto existing or tie nets, and spares off their ties. Fill stays in
# place, since the base layers count it too.
global_route -start_incremental

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![string match eco1p2_net_* $name]} {
    error "ECO: no net $name"
  }
  return [odb::dbNet_create $block $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

set touched {}
set rewired 0
set file [open $changes_file]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line action name pin net
  if {$action ne "rewire"} {
    error "ECO: unknown change '$line'"
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $name/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  set target [find_net $net]
  $iterm connect $target
  lappend touched [$target getName]
  incr rewired
}
close $file

# ROUTING
# Nets left without pins go; the rest of the touched nets are routed again.
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
repair_antennas -jumper_only -ratio_margin 30
detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# A diode would be a base change, so a net that breaks the ratio is stripped
# and routed again, with a jumper to a higher layer wherever global routing
# sees a violation.
for {set round 1} {$round <= 3 && [check_antennas -report_file ${stem}_antennas.rpt]} {incr round} {
  set file [open ${stem}_antennas.rpt]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $file]]
  close $file
  global_route -start_incremental
  foreach {- name} $nets {
    set net [$block findNet $name]
    puts "ECO_1P2 round $round reroutes $name"
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
  global_route -end_incremental
  repair_antennas -jumper_only -ratio_margin 30
  detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter 64 -verbose 1
}

# CHANGES
set file [open ${stem}_cells.txt w]
set counts [dict create added 0 resized 0 moved 0 reconnected 0 removed 0]
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set seen $name 1
  if {![dict exists $before $name]} {
    set kind added
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    set kind resized
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation] || [lindex [dict get $before $name] 2] ne [$inst getOrient]} {
    set kind moved
  } elseif {[lindex [dict get $before $name] 3] ne [pin_nets $inst]} {
    set kind reconnected
  } else {
    continue
  }
  dict incr counts $kind
  puts $file "$kind $name $master [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}
dict for {name record} $before {
  if {![dict exists $seen $name]} {
    dict incr counts removed
    puts $file "removed $name [lindex $record 0]"
  }
}
close $file
puts "ECO_1P2 [join [lmap {kind count} $counts {string cat $kind " " $count}] { }] rewired_pins $rewired rerouted_nets [llength $rerouted]"

set report [open ${stem}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file ${stem}_antennas.rpt]
puts "ECO_1P2 drc_violations $violations antenna_nets $antennas"

# CHECKS
global_connect
check_placement -verbose
check_supply
check_macros
save_stage $output
