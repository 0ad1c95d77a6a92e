source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

load_stage [setting CTS_INPUT $build_dir/5_scan.odb] constraints/flow.sdc
set block [ord::get_db_block]

set_corner_rc
set_dont_use $dont_use

# SRAM CLOCK PINS
# The tree builder puts the macros on a tree of their own, clocked well ahead
# of the registers. Their clock pins leave the net here and join the register
# tree once it is built.
set macro_clock_pins {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB](_BIST)?_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend macro_clock_pins [$inst getName] [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# CLOCK TREES
# The fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at
# most. The trunk is buffered every 200 um, which gave 0.26 ns less latency
# than 100 um and a fifth fewer hold buffers. Non-default rules are left off,
# as repair after the tree can stop on them (ODB-0445).
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers [setting CTS_BUFFER_DISTANCE 200] \
  -repair_clock_nets \
  -apply_ndr none

# CLOCK TREE WALKS
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc arrival {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  expr {$sum / max(1, [llength $iterms])}
}

# Register clock pins below a net, through buffers and, where asked, gates
proc registers_below {net through_gates} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || ($through_gates && [is_gate $inst])} {
        if {[output_net $inst] ne "NULL"} {
          lappend queue [output_net $inst]
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Buffered nets of the ungated tree, each with its driver and whether free registers hang below it
proc ungated_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $nets
}

proc clock_root {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
      return [output_net [$iterm getInst]]
    }
  }
  error "no input pad on $port"
}

# CLOCK FANOUT
# The tree builder leaves up to 16 loads on a few upper buffers of the small
# trees, against the fanout limit of 8. Their loads are split by position
# among new buffers of the driver's size, ahead of the balancing below.
set splits 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  set sinks [loads $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength $sinks] <= 8} {
    continue
  }
  set positions {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend positions [list $iterm $x $y]
  }
  set groups [expr {int(ceil([llength $sinks] / 8.0))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  set positions [lsort -integer -index 1 $positions]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $positions [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set name [$net getName]_split$group
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $branch
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $branch
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  incr splits
}
puts "CTS $splits clock nets split to 8 loads at most"

# REGISTERS ABOVE THE LEAVES
# The tree builder leaves a few registers on the nets that feed the leaf
# buffers, one buffer level (0.15 ns at slow) ahead of their neighbours. Each
# gets a buffer of the leaf buffers' size beside it.
proc new_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  return $buffer
}

set lifted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_master ""
  set registers {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![string match clkload* [$inst getName]]} {
      set leaf_master [$inst getMaster]
    } elseif {[[$inst getMaster] isSequential] && ![is_gate $inst]} {
      lappend registers $iterm
    }
  }
  if {$leaf_master ne ""} {
    foreach iterm $registers {
      lappend lifted [list $iterm $net $leaf_master]
    }
  }
}
foreach entry $lifted {
  lassign $entry iterm net master
  lassign [[$iterm getInst] getLocation] x y
  set buffer [new_clock_buffer $master clock_lift_[incr lift_count] $x $y $net]
  $iterm disconnect
  $iterm connect [output_net $buffer]
}
puts "CTS [llength $lifted] registers above the leaf level get a buffer"

# DEEP GATED BRANCHES
# The tree builder splits a wide gated branch in two at its upper levels, so
# the demodulator's 807 registers sat six buffers below their gate against
# four for the channelizer's 864, and 0.3 ns after the free registers. Where
# a buffer of a gated branch drives exactly two buffers whose loads add up to
# 8 at most, the two are taken out and their loads join its own net.
proc gated_trees {root} {
  set trees {}
  foreach net [ungated_nets $root] {
    foreach iterm [loads $net] {
      if {[is_gate [$iterm getInst]] && [output_net [$iterm getInst]] ne "NULL"} {
        lappend trees [output_net [$iterm getInst]]
      }
    }
  }
  return $trees
}

set collapsed 0
foreach port {clk spi_sclk tck} {
  foreach tree [gated_trees [clock_root $port]] {
    set queue [list $tree]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set children {}
      set grandchildren 0
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
          lappend children $inst
          incr grandchildren [llength [loads [output_net $inst]]]
        }
      }
      if {[llength $children] == 2 && [llength [loads $net]] == 2 && $grandchildren <= 8} {
        foreach child $children {
          set below [output_net $child]
          foreach iterm [loads $below] {
            $iterm disconnect
            $iterm connect $net
          }
          odb::dbInst_destroy $child
          odb::dbNet_destroy $below
          incr collapsed
        }
        lappend queue $net
        continue
      }
      foreach child $children {
        lappend queue [output_net $child]
      }
    }
  }
}
puts "CTS $collapsed buffers of two-way splits in gated branches removed"

# The tree net whose arrival plus the delay through a feed buffer and its
# wire comes nearest the wanted arrival at a gate, within 600 um, on a net
# with room under the fanout limit
proc nearest_feed {candidates inst wanted offset per_um} {
  lassign [$inst getLocation] gate_x gate_y
  set best {}
  foreach candidate $candidates {
    lassign $candidate net time x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
    if {$distance > 600 || [llength [$net getITerms]] > 8} {
      continue
    }
    set error [expr {abs($time + $offset + $per_um * $distance - $wanted)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $time $x $y $distance]
    }
  }
  return $best
}

# GATED BRANCHES
# The tree builder gives the clock gates a shallow tree of their own and
# leaves their branches unbalanced, 807 registers behind one gate against 42
# behind another (2.2 ns of skew). Each gate moves onto the register tree
# where the tree's arrival plus the gate's own branch latency meets the free
# registers' mean arrival, within 600 um of the gate, and the gates' tree is
# removed. A gate hangs from the tree net through a buffer placed at the
# net's driver: wired to the net directly, up to 400 um of wire on a trunk
# net made every register below it late (0.1 ns under the lane gates). A
# second pass moves the buffers whose branch still misses the target by more
# than 0.05 ns, with the delay through buffer and wire as measured.
# The demodulator's gate needs the trunk's first buffer, 480 um away, which a
# reach of 400 um left it 0.2 ns late. A buf_8 over more than 400 um of wire
# gave a gate clock pin 0.156 ns of slew at slow, so longer feeds get a buf_16.
proc feed_master {distance} {
  [ord::get_db] findMaster [expr {$distance > 400 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
}
estimate_parasitics -placement
set gate_feeds {}
foreach port {clk spi_sclk tck} {
  set root [clock_root $port]
  set free [registers_below $root 0]
  set target [mean_arrival $free]
  set candidates {}
  set gates {}
  set dead {}
  foreach net [ungated_nets $root] {
    foreach iterm [loads $net] {
      if {[is_gate [$iterm getInst]]} {
        lappend gates $iterm
      }
    }
    set driver [net_driver $net]
    if {$net eq $root} {
      continue
    }
    if {[llength [registers_below $net 0]]} {
      lassign [[$driver getInst] getLocation] x y
      lappend candidates [list $net [arrival $driver] $x $y]
    } else {
      lappend dead [$driver getInst]
    }
  }
  foreach gate $gates {
    set inst [$gate getInst]
    set branch [mean_arrival [registers_below [output_net $inst] 1]]
    set wanted [expr {$target - ($branch - [arrival $gate])}]
    set best [nearest_feed $candidates $inst $wanted 0.12 0.0002]
    if {$best eq ""} {
      puts "CTS [$inst getName] stays, no tree net within 600 um"
      continue
    }
    lassign $best error net time x y distance
    set buffer [new_clock_buffer [feed_master $distance] clock_gate_feed_[llength $gate_feeds] $x $y $net]
    $gate disconnect
    $gate connect [output_net $buffer]
    lappend gate_feeds [list $gate $buffer $target $candidates]
    puts [format "CTS %s on %s, %.3f ns for %.3f ns" [$inst getName] [$net getName] $time $wanted]
  }

  # The gates' own tree now drives nothing but the tree builder's dummy loads.
  foreach inst [lreverse $dead] {
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [registers_below $net 1]] == 0} {
      foreach iterm [loads $net] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts [format "CTS %s: free registers at %.3f ns, %d gates" $port $target [llength $gates]]
}

# Second pass on the measured arrivals
estimate_parasitics -placement
set moved 0
foreach feed $gate_feeds {
  lassign $feed gate buffer target candidates
  set inst [$gate getInst]
  set error [expr {[mean_arrival [registers_below [output_net $inst] 1]] - $target}]
  if {abs($error) <= 0.05} {
    continue
  }
  set input [buffer_input $buffer]
  set now [arrival [net_driver [$input getNet]]]
  set offset [expr {[arrival $gate] - $now}]
  set best [nearest_feed $candidates $inst [expr {$now + $offset - $error}] $offset 0]
  if {$best eq "" || [lindex $best 1] eq [$input getNet]} {
    continue
  }
  lassign $best - net time x y distance
  $input disconnect
  $input connect $net
  $buffer setLocation $x $y
  $buffer swapMaster [feed_master $distance]
  incr moved
  puts [format "CTS %s moved to %s, %.3f ns off" [$inst getName] [$net getName] $error]
}
puts "CTS [llength $gate_feeds] gates fed by a buffer, $moved moved in the second pass"

# SRAM CLOCK TAPS
# Each macro gets a buffer of the leaf buffers' size beside the leaf buffer
# of the ungated tree that lies nearest its clock pins, fed from the same
# net, so the macro sees the registers' latency. A leaf net is one that
# reaches a register clock pin. The tap drives the wire to the macro itself
# (up to 300 um), so the feed net carries no more wire than for a leaf.
proc ungated_leaf_buffers {root} {
  set leaves {}
  foreach net [ungated_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    foreach iterm [loads $net] {
      if {[[[$iterm getInst] getMaster] isSequential] && ![is_gate [$iterm getInst]]} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  return $leaves
}

set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach {macro pins} $macro_clock_pins {
  set root [lindex $pins 0 1]
  lassign [[lindex $pins 0 0] getAvgXY] found pin_x pin_y
  set best {}
  foreach leaf [ungated_leaf_buffers $root] {
    set feed [[buffer_input $leaf] getNet]
    if {[llength [$feed getITerms]] > 8} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $feed $x $y]
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree on [$root getName] can feed $macro"
  }
  lassign $best distance feed leaf_x leaf_y
  set name [string map {. _} $macro]_clock
  set tap [odb::dbInst_create $block $tap_master ${name}_tap]
  $tap setLocation $leaf_x $leaf_y
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [buffer_input $tap] connect $feed
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  puts [format "CTS %s on %s, %.0f um from the leaf" $macro [$feed getName] [expr {[lindex $best 0] / 1000.0}]]
}
global_connect
detailed_placement

# PORT BUDGETS
# Port budgets count from the clock as built, so the SDC is read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_built

# SETUP REPAIR
# repair_timing can string dozens of buffers along one path and then fail on
# it (30 in series into det_tick, -0.41 ns). Chains of four or more of its
# buffers are removed, and setup is repaired once more without buffering.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [net_driver [[buffer_input $inst] getNet]]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    continue
  }
  set chain [list [$inst getName]]
  set next $inst
  while {1} {
    set followers {}
    foreach iterm [loads [output_net $next]] {
      if {[string match rebuffer* [[$iterm getInst] getName]]} {
        lappend followers [$iterm getInst]
      }
    }
    if {[llength $followers] != 1} {
      break
    }
    set next [lindex $followers 0]
    lappend chain [$next getName]
  }
  if {[llength $chain] >= 4} {
    lappend chained {*}$chain
  }
}
# Removing a chain can leave its net unbuffered (an inv_1 driving 0.55 pF
# gave -1.59 ns), so slew and load are repaired before the sizing pass.
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering
}
puts "CTS [llength $chained] buffers in chains removed"
detailed_placement
estimate_parasitics -placement
report_corners cts_setup

# HOLD REPAIR
# Extraction takes 0.03 ns and more from hold, so repair keeps 0.05 ns, and
# routing repairs it again on global-route wires.
time_shift_hold
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr hold_count
  }
}

# LEGALIZATION
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corners cts
set area [cell_area]
puts [format "CTS cell_area_um2 %.0f hold_buffers %d hold_buffer_area_um2 %.0f hold_buffer_pct %.2f" \
  $area $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
report_clock_latency -scenes slow -digits 3
report_clock_latency -scenes fast -digits 3
report_clock_skew -setup -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
report_paths $build_dir/6_cts_paths.rpt

# CHECKS
check_supply
check_macros
check_constraints
save_stage $build_dir/6_cts.odb
