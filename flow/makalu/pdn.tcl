source flow/makalu/setup.tcl
source flow/lib/openroad.tcl

load_stage $build_dir/2_floorplan.odb constraints/flow.sdc
set block [ord::get_db_block]

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE

# The ring sits in the 30 um between the core and the pads, VDD outside.
# Its sides stay under 5 um wide, where TopMetal2 would need 5 um apart.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 4.5 -spacings 2.5 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# UPRIGHT MACROS
# History and context keep their Metal4 supply stripes north to south, so
# Metal5 straps cross them. One pair every 40 um leaves most of Metal5 over
# them to the scan chains, and puts a VDD strap in each pin-edge strip.
define_pdn_grid -name sram_upright -macro -orient {R0 R180 MX MY} -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 40.0 -offset 4.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# ROTATED MACROS
# On the ring and queue banks the supply stripes run east to west, so
# TopMetal1 straps drop onto them through stacked vias. VDD! lies only in a
# strip along the pin edge (about 39 um deep on the 1P macros), so one VDD
# strap sits in that strip and pairs cover the array. Both are read from the
# macro's own pins.
proc supply_extent {master pin} {
  set low 1e9
  set high 0
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] - [$box yMin] < [$master getHeight]} {
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
  }
  return [list [expr {$low / 1000.0}] [expr {$high / 1000.0}]]
}

proc rotated_grid {name orientation cell} {
  set master [[ord::get_db] findMaster $cell]
  set depth [expr {[$master getHeight] / 1000.0}]
  set strip [lindex [supply_extent $master VDD!] 1]
  set array_start [lindex [supply_extent $master VDDARRAY!] 0]
  set strap 2.2
  set pitch 30.0
  set pairs [expr {int(($depth - $array_start - 2 * $strap - 10.0) / $pitch)}]

  # Offsets count from the west edge: R90 puts the pin edge east, R270 west.
  if {$orientation eq "R90"} {
    set pin_strap [expr {$depth - $strip / 2 - $strap / 2}]
    set array_offset 5.0
  } else {
    set pin_strap [expr {$strip / 2 - $strap / 2}]
    set array_offset [expr {$array_start + 5.0}]
  }
  set pin_strap [expr {round($pin_strap * 100) / 100.0}]
  set array_offset [expr {round($array_offset * 100) / 100.0}]
  define_pdn_grid -name $name -macro -orient $orientation -cells $cell -grid_over_boundary
  add_pdn_stripe -grid $name -layer TopMetal1 -width $strap -nets VDD -number_of_straps 1 -pitch $pitch -offset $pin_strap
  add_pdn_stripe -grid $name -layer TopMetal1 -width $strap -pitch $pitch -spacing 10.0 -offset $array_offset \
    -number_of_straps $pairs -starts_with GROUND
  add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
  add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
  puts [format "PDN %s %s: VDD strap at %.2f in the %.2f um strip, %d pairs from %.2f" $name $cell $pin_strap $strip $pairs $array_offset]
}
rotated_grid sram_ring R90 RM_IHPSG13_1P_512x64_c2_bm_bist
rotated_grid sram_queue R270 RM_IHPSG13_2P_512x32_c2_bm_bist

pdngen

# PAD CONNECTIONS
# pdngen ties the ring to every pad's rails but skips the supply pads' own
# pins, so the ring is joined to the six VDD/VSS pairs here. In the pads the
# vdd rail lies 140 to 158 um in from the outer edge (TopMetal1, with a
# TopMetal2 shape over it) and the vss rail 160 to 178 um (TopMetal1 only).
# VDD leaves on TopMetal2 and VSS on TopMetal1, and a strap that must pass
# over the other ring changes layer, each step keeping clear of the other
# net's straps.
set tech [ord::get_db_tech]
set via_rule [$tech findViaGenerateRule viagen67]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]

proc pad_side {inst} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  if {[$box yMax] <= [$core yMin]} { return south }
  return north
}

# Inward coordinate at a depth from the pad's outer edge, in DBU
proc pad_depth {inst side depth} {
  set box [$inst getBBox]
  set depth [expr {round($depth * 1000)}]
  switch $side {
    west {return [expr {[$box xMin] + $depth}]}
    east {return [expr {[$box xMax] - $depth}]}
    south {return [expr {[$box yMin] + $depth}]}
    north {return [expr {[$box yMax] - $depth}]}
  }
}

proc ring_side {net side} {
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set vertical [expr {[$box getDY] > [$box getDX]}]
      if {$vertical != ($side in {west east})} {
        continue
      }
      set key [expr {$side in {west east} ? [$box xMin] : [$box yMin]}]
      if {$best eq "" || ($side in {west south} && $key < $best_key) || ($side in {east north} && $key > $best_key)} {
        set best $box
        set best_key $key
      }
    }
  }
  return $best
}

# A box from an inward span and an along span, in DBU
proc side_box {side inward_a inward_b along_a along_b} {
  set inward [lsort -integer [list $inward_a $inward_b]]
  if {$side in {west east}} {
    return [list [lindex $inward 0] $along_a [lindex $inward 1] $along_b]
  }
  return [list $along_a [lindex $inward 0] $along_b [lindex $inward 1]]
}

# The widest stretch of an along span that clears the other net on one layer
proc clear_span {side layer other inward_a inward_b along_a along_b spacing} {
  set blocked {}
  set probe [side_box $side $inward_a $inward_b $along_a $along_b]
  lassign $probe x1 y1 x2 y2
  set grown [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || ![boxes_overlap [box_of $box] $grown]} {
        continue
      }
      if {$side in {west east}} {
        lappend blocked [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
      } else {
        lappend blocked [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
      }
    }
  }
  set best [list $along_a $along_a]
  set start $along_a
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $along_b $along_b]]] {
    lassign $span low high
    if {$low > $start && min($low, $along_b) - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start [expr {min($low, $along_b)}]]
    }
    set start [expr {max($start, $high)}]
  }
  if {[lindex $best 1] - [lindex $best 0] < 10000} {
    error "no room for a supply strap between [expr {$along_a / 1000.0}] and [expr {$along_b / 1000.0}] um"
  }
  return $best
}

# A via array between TopMetal1 and TopMetal2 over a box, kept 1.06 um (the
# TopVia2 space) clear of the vias that pdngen already dropped there where a
# core stripe meets the ring: overlapping arrays on different grids break
# TV2.a and TV2.b. The box is split along its long side around them.
proc add_via_array {swire box} {
  set clearance 1060
  lassign $box x1 y1 x2 y2
  set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
  set blocked {}
  foreach other [[$swire getNet] getSWires] {
    foreach via [$other getWires] {
      if {![$via isVia]} {
        continue
      }
      set grown [list [expr {[$via xMin] - $clearance}] [expr {[$via yMin] - $clearance}] \
        [expr {[$via xMax] + $clearance}] [expr {[$via yMax] + $clearance}]]
      if {![boxes_overlap $grown $box]} {
        continue
      }
      if {$horizontal} {
        lappend blocked [list [lindex $grown 0] [lindex $grown 2]]
      } else {
        lappend blocked [list [lindex $grown 1] [lindex $grown 3]]
      }
    }
  }
  set start [expr {$horizontal ? $x1 : $y1}]
  set end [expr {$horizontal ? $x2 : $y2}]
  set placed 0
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $end $end]]] {
    lassign $span low high
    set stop [expr {min($low, $end)}]
    if {$stop - $start >= 2000} {
      if {$horizontal} {
        add_via_block $swire [list $start $y1 $stop $y2]
      } else {
        add_via_block $swire [list $x1 $start $x2 $stop]
      }
      incr placed
    }
    set start [expr {max($start, $high)}]
  }
  if {!$placed} {
    error "no room for a TopVia2 array in [lmap v $box {expr {$v / 1000.0}}]"
  }
}

proc add_via_block {swire box} {
  global via_rule top1 top2 tech block
  lassign $box x1 y1 x2 y2
  set columns [expr {int(([expr {$x2 - $x1}] - 2 * 550 + 1060) / 1960)}]
  set rows [expr {int(([expr {$y2 - $y1}] - 2 * 550 + 1060) / 1960)}]
  set name pad_via_${columns}x${rows}
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $via_rule
    set params [odb::dbViaParams]
    $params setXCutSize 900
    $params setYCutSize 900
    $params setXCutSpacing 1060
    $params setYCutSpacing 1060
    $params setXBottomEnclosure 500
    $params setYBottomEnclosure 500
    $params setXTopEnclosure 550
    $params setYTopEnclosure 550
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $params setBottomLayer $top1
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer $top2
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

proc overlap {a b} {
  list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
    [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]
}

# A strap that ends short of a core stripe of its own net by less than the
# layer's space leaves a notch (TM2.b found one 0.64 um wide at a west VDD
# pad), so such an end is pulled back to the space. Carrying it over the
# stripe instead made the strap 32.8 um wide, over the 30 um that TopMetal2
# may reach without a slit (Slt.c.TM2).
proc clear_own_shapes {side layer net other strap spacing} {
  lassign $strap x1 y1 x2 y2
  set along [expr {$side in {west east} ? {1 3} : {0 2}}]
  set inward [expr {$side in {west east} ? {0 2} : {1 3}}]
  set low [lindex $strap [lindex $along 0]]
  set high [lindex $strap [lindex $along 1]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set shape [box_of $box]
      if {[lindex $shape [lindex $inward 1]] <= [lindex $strap [lindex $inward 0]] ||
          [lindex $shape [lindex $inward 0]] >= [lindex $strap [lindex $inward 1]]} {
        continue
      }
      set shape_low [lindex $shape [lindex $along 0]]
      set shape_high [lindex $shape [lindex $along 1]]
      if {$shape_low >= $high && $shape_low - $high < $spacing} {
        set high [expr {$shape_low - $spacing}]
      } elseif {$shape_high <= $low && $low - $shape_high < $spacing} {
        set low [expr {$shape_high + $spacing}]
      }
    }
  }
  if {$high - $low < 10000} {
    error "no room for a supply strap between [expr {$low / 1000.0}] and [expr {$high / 1000.0}] um"
  }
  set cleared [lreplace $strap [lindex $along 0] [lindex $along 0] $low]
  set cleared [lreplace $cleared [lindex $along 1] [lindex $along 1] $high]
  lassign $cleared x1 y1 x2 y2
  set grown [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [boxes_overlap [box_of $box] $grown]} {
        error "supply strap [lmap v $cleared {expr {$v / 1000.0}}] comes within [expr {$spacing / 1000.0}] um of [$other getName]"
      }
    }
  }
  return $cleared
}

set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd {set net_name VDD; set other_name VSS}
    sg13g2_IOPadVss {set net_name VSS; set other_name VDD}
    default {continue}
  }
  set net [dict get $nets $net_name]
  set other [dict get $nets $other_name]
  set side [pad_side $inst]
  set ring [box_of [ring_side $net $side]]
  set outer [box_of [ring_side $other $side]]
  set box [$inst getBBox]
  if {$side in {west east}} {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set ring_far [expr {$side in {west south} ? [lindex $ring [expr {$side eq "west" ? 2 : 3}]] : [lindex $ring [expr {$side eq "east" ? 0 : 1}]]}]
  if {$net_name eq "VDD"} {
    # TopMetal2 from the pad's vdd shape to the ring
    set from [pad_depth $inst $side 141.5]
    lassign [clear_span $side $top2 $other $from $ring_far [expr {$middle - 15000}] [expr {$middle + 15000}] 2000] low high
    set strap [clear_own_shapes $side $top2 $net $other [side_box $side $from $ring_far $low $high] 2000]
    odb::dbSBox_create $swire $top2 {*}$strap STRIPE
    if {$side in {west east}} {
      add_via_array $swire [overlap $strap $ring]
    }
  } elseif {$side in {north south}} {
    # TopMetal1 from the pad's vss rail, under the VDD ring, to the VSS ring
    set from [pad_depth $inst $side 160.0]
    lassign [clear_span $side $top1 $other $from $ring_far [expr {$middle - 15000}] [expr {$middle + 15000}] 1640] low high
    set strap [clear_own_shapes $side $top1 $net $other [side_box $side $from $ring_far $low $high] 1640]
    odb::dbSBox_create $swire $top1 {*}$strap STRIPE
    add_via_array $swire [overlap $strap $ring]
  } else {
    # TopMetal1 from the vss rail to short of the VDD ring, then TopMetal2 over it
    set from [pad_depth $inst $side 160.0]
    set outer_near [expr {$side eq "west" ? [lindex $outer 0] : [lindex $outer 2]}]
    set step [expr {$side eq "west" ? -3000 : 3000}]
    set hop_end [expr {$outer_near + $step}]
    set hop_start [expr {$hop_end + 3 * $step}]
    lassign [clear_span $side $top2 $other $hop_start $ring_far [expr {$middle - 15000}] [expr {$middle + 15000}] 2000] low high
    set lower [clear_own_shapes $side $top1 $net $other [side_box $side $from $hop_end $low $high] 1640]
    set upper [clear_own_shapes $side $top2 $net $other [side_box $side $hop_start $ring_far $low $high] 2000]
    odb::dbSBox_create $swire $top1 {*}$lower STRIPE
    odb::dbSBox_create $swire $top2 {*}$upper STRIPE
    add_via_array $swire [overlap $lower $upper]
    add_via_array $swire [overlap $upper $ring]
  }
  puts "PDN [$inst getName] $net_name strap on the $side side"
}

# CHECKS
# Cells are not placed yet, so the grid is checked against fixed instances only.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supply
check_macros
save_stage $build_dir/3_pdn.odb
