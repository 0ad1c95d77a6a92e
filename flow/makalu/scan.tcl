source flow/makalu/setup.tcl
source flow/lib/openroad.tcl

load_stage $build_dir/4_place.odb constraints/flow.sdc
set block [ord::get_db_block]

# NET TRACING
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pad_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      return [[$pad findITerm [expr {[[$pad getMaster] findMTerm p2c] ne "NULL" ? "p2c" : "c2p"}]] getNet]
    }
  }
  error "port $port reaches no pad"
}

# The net ahead of any buffers
proc source_net {net} {
  while {[set driver [net_driver $net]] ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# A clock tree is named by its clock port, traced back through buffers,
# inverters and clock gates; an odd count of inverters makes it another tree.
proc clock_tree {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
      return [expr {$inverted ? "!" : ""}][[[[$inst findITerm pad] getNet] get1stBTerm] getName]
    }
    switch -glob $master {
      sg13g2_slgcp_* {set net [[$inst findITerm CLK] getNet]}
      sg13g2_buf_* {set net [[$inst findITerm A] getNet]}
      sg13g2_inv_* {set net [[$inst findITerm A] getNet]; set inverted [expr {!$inverted}]}
      default {error "[[$iterm getInst] getName] is clocked by $master [$inst getName], not by a clock port"}
    }
  }
  error "the clock of [[$iterm getInst] getName] has no driver"
}

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# SCAN FLOPS
# The TAP stays off the chains and its scan inputs are tied low. It is found
# by its clock, since synthesis names two of its flops (tdo_core and
# u_core.bist_start_request) after their nets outside u_jtag_tap.
set scan_en [pad_net scan_en]
set flops {}
set tap_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string trimleft [clock_tree [$inst findITerm CLK]] !] eq "tck"} {
    set tie [new_cell sg13g2_tielo scan_tap_tie_$tap_ties [$inst getLocation]]
    set net [new_net scan_tap_low_$tap_ties]
    [$tie findITerm L_LO] connect $net
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $net
    incr tap_ties
    continue
  }
  lappend flops $inst
}

# UNITS
# A synchronizer's first stage is stitched straight into the flop it feeds,
# so the pair stays together and no chain can end on the first stage.
set follows {}
foreach inst $flops {
  if {[string match *.stage1 [$inst getName]]} {
    foreach sink [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]]} {
        dict set follows [[$sink getInst] getName] $inst
      }
    }
  }
}
set groups {}
foreach inst $flops {
  if {[dict exists $follows [$inst getName]]} {
    continue
  }
  set members [list $inst]
  foreach {second first} $follows {
    if {$first eq $inst} {
      lappend members [$block findInst $second]
    }
  }
  set trees [lsort -unique [lmap member $members {clock_tree [$member findITerm CLK]}]]
  if {[llength $trees] != 1} {
    error "synchronizer [$inst getName] spans the clock trees $trees"
  }
  dict lappend groups $trees [list {*}[$inst getLocation] $members]
}

# BANDS
# The largest tree fills eight bands of equal flop count from south to north.
# Each smaller tree joins the tail of the band that holds its centre.
set chains 8
set main_tree ""
dict for {tree units} $groups {
  if {$main_tree eq "" || [llength $units] > [llength [dict get $groups $main_tree]]} {
    set main_tree $tree
  }
}
set main_units [lsort -integer -index 1 [dict get $groups $main_tree]]
set total [llength $flops]
set tails [lrepeat $chains {}]
set tail_flops [lrepeat $chains 0]
dict for {tree units} $groups {
  if {$tree eq $main_tree} {
    continue
  }
  set centre [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / [llength $units]}]
  set band 0
  while {$band < $chains - 1 && [lindex $main_units [expr {($band + 1) * [llength $main_units] / $chains}] 1] < $centre} {
    incr band
  }
  lset tails $band [list {*}[lindex $tails $band] $tree $units]
  lset tail_flops $band [expr {[lindex $tail_flops $band] + [llength [concat {*}[lmap unit $units {lindex $unit 2}]]]}]
}

# Within a band the chain runs west to east, up and down strips of 25 um.
set strip_width 25000
set x_origin [[$block getCoreArea] xMin]
proc serpentine {units x_origin strip} {
  set keyed [lmap unit $units {
    lassign $unit x y
    set column [expr {($x - $x_origin) / $strip}]
    list $column [expr {$column % 2 ? -$y : $y}] {*}$unit
  }]
  lmap unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lrange $unit 2 end}
}

set bands {}
set band_units {}
set count 0
foreach unit $main_units {
  lappend band_units $unit
  incr count [llength [lindex $unit 2]]
  set band [llength $bands]
  if {$band < $chains - 1 && $count >= ($band + 1) * $total / $chains - $band * $total / $chains - [lindex $tail_flops $band]} {
    lappend bands $band_units
    set band_units {}
    set count 0
  }
}
lappend bands $band_units

# STITCHING
# A lockup latch, open while the launching clock is low, sits at each change
# of clock tree, so the capturing tree gets half a shift period of hold.
set latches 0
set test_mode [pad_net test_mode]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [serpentine [lindex $bands $chain] $x_origin $strip_width]
  set trees [lrepeat [llength $order] $main_tree]
  foreach {tree units} [lindex $tails $chain] {
    lappend order {*}[serpentine $units $x_origin $strip_width]
    lappend trees {*}[lrepeat [llength $units] $tree]
  }
  set previous [pad_net "sample_data\[$chain\]"]
  set previous_tree $main_tree
  set previous_flop ""
  set length 0
  foreach unit $order tree $trees {
    if {$tree ne $previous_tree} {
      set name scan_lockup_$chain
      set latch [new_cell sg13g2_dllrq_1 $name [$previous_flop getLocation]]
      set tie [new_cell sg13g2_tiehi ${name}_tie [$previous_flop getLocation]]
      [$tie findITerm L_HI] connect [new_net ${name}_reset_n]
      [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set previous [new_net ${name}_q]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    foreach flop [lindex $unit 2] {
      [$flop findITerm SCD] connect $previous
      [$flop findITerm SCE] connect $scan_en
      set previous [[$flop findITerm Q] getNet]
      set previous_flop $flop
      incr length
    }
    set previous_tree $tree
  }

  # Synthesis folds the status multiplexer of test_ctrl, whose scan input the
  # RTL ties low, into a gate that clears status in test mode. The
  # multiplexer is rebuilt behind that gate, selected by the gate's test_mode.
  set gate [net_driver [source_net [pad_net "status\[$chain\]"]]]
  set select ""
  foreach iterm [[$gate getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_net [$iterm getNet]] eq $test_mode} {
      set select [$iterm getNet]
    }
  }
  if {$select eq ""} {
    error "status\[$chain\] is driven by [[$gate getInst] getName], which test_mode does not reach"
  }
  set status [$gate getNet]
  set mux [new_cell sg13g2_mux2_1 u_core.u_test_ctrl.scan_out_mux_$chain [[$gate getInst] getLocation]]
  $gate disconnect
  $gate connect [new_net u_core.u_test_ctrl.status_functional_$chain]
  [$mux findITerm A0] connect [$gate getNet]
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $select
  [$mux findITerm X] connect $status
  puts "SCAN chain $chain sample_data\[$chain\] to status\[$chain\] flops $length"
}
puts "SCAN flops $total chains $chains lockup_latches $latches tap_ties $tap_ties"

# REPAIR AND LEGALIZATION
# The scan enable fans out to every flop and the chain heads run from the
# west pads, so both are buffered before the new cells are legalized.
global_connect
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
puts [format "SCAN wns_ns %.3f tns_ns %.3f hold_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# CHECKS
check_supply
check_macros
check_constraints
write_verilog $build_dir/5_scan.v
save_stage $build_dir/5_scan.odb
