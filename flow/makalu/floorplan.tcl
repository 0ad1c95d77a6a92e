source flow/makalu/setup.tcl
source flow/lib/openroad.tcl

set_thread_count $threads
read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints constraints/flow.sdc

# NETLIST CLEAN-UP
# ABC's buffers go, so that repair sizes the nets from placement.
remove_buffers

# SCAN FLOPS
# scan_replace crashes once the supply nets are connected, so every flop
# becomes its scan twin first. Stitching connects SCD and SCE later.
scan_replace

# CELL COUNT
set block [ord::get_db_block]
set logic_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![regexp {^sg13g2_(tiehi|tielo)$} [$master getName]]} {
    incr logic_cells
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts [format "FLOORPLAN logic_cells %d logic_area_um2 %.1f" $logic_cells $logic_area]

# DIE AND CORE
# The core edge comes from the utilization target. The pad ring takes 140 um
# for the seal ring and bond pads, 180 um for the pads and 30 um for the
# supply ring, and the die is rounded to whole microns for the I/O fillers.
set core_margin 350.0
set die_edge [expr {ceil($core_edge + 2 * $core_margin)}]

# The core sits on whole sites and rows, which keeps it on the routing grids.
set core_width [expr {0.48 * floor($core_edge / 0.48)}]
set core_height [expr {3.78 * floor($core_edge / 3.78)}]
set core_x [expr {0.48 * round(($die_edge - $core_width) / 2 / 0.48)}]
set core_y [expr {3.78 * round(($die_edge - $core_height) / 2 / 3.78)}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_edge $die_edge] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "FLOORPLAN die %.2f core %.2f x %.2f at (%.2f, %.2f)" $die_edge $core_width $core_height $core_x $core_y]

# TRACKS
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 share one grid.
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set_routing_layers -signal $signal_layers

# SUPPLY NETS
# The pad ring's rails join these nets by abutment, so they exist before the pads are placed.
add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PADS
# The platform's pad views name no corner site, so both sites are made here.
make_fake_io_site -name pad_site -width 1 -height 180
make_fake_io_site -name corner_site -width 180 -height 180
set io_offset 140.0
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $io_offset

# Signal pads by the port they serve, bottom to top and left to right.
set side_ports {
  west {sample_data[0] sample_data[1] sample_data[2] sample_data[3] sample_data[4] sample_data[5] sample_data[6] sample_data[7] sample_strobe sample_iq}
  east {status[0] status[1] status[2] status[3] spi_sclk spi_cs_n spi_mosi spi_miso irq status[4] status[5] status[6] status[7]}
  north {tck tms tdi tdo trst_n test_mode scan_en}
  south {clk rst_n}
}

# The sample bus faces the ring banks' channel, and the clock and reset enter
# east of the history macro.
set signal_slots {
  west {3 4 5 6 7 8 9 10 11 12}
  east {}
  north {}
  south {12 13}
}
set pads_per_side 16

proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port reaches no pad"
}

# Supply pads of one side, each kind in turn, so that kinds alternate.
proc side_supplies {letter} {
  set kinds {}
  foreach kind {iovdd iovss vdd vss} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^u_pad_${kind}_${letter}\\d+\$" [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    lappend kinds [lsort -dictionary $names]
  }
  set ordered {}
  for {set index 0} {[llength $ordered] < [llength [concat {*}$kinds]]} {incr index} {
    foreach names $kinds {
      if {$index < [llength $names]} {
        lappend ordered [lindex $names $index]
      }
    }
  }
  return $ordered
}

# Signal pads take their slots, or the supply pads are spread evenly among them.
proc side_order {signals supplies slots count} {
  if {[llength $signals] + [llength $supplies] != $count} {
    error "a side holds [expr {[llength $signals] + [llength $supplies]}] pads, not $count"
  }
  if {![llength $slots]} {
    set supply_slots {}
    for {set index 0} {$index < [llength $supplies]} {incr index} {
      lappend supply_slots [expr {int(($index + 0.5) * $count / [llength $supplies])}]
    }
  }
  set order {}
  for {set slot 0} {$slot < $count} {incr slot} {
    set signal_slot [expr {[llength $slots] ? $slot in $slots : $slot ni $supply_slots}]
    if {$signal_slot} {
      set signals [lassign $signals pad]
    } else {
      set supplies [lassign $supplies pad]
    }
    lappend order $pad
  }
  return $order
}

foreach {side row} {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH} {
  set signals {}
  foreach port [dict get $side_ports $side] {
    lappend signals [port_pad $port]
  }
  set order [side_order $signals [side_supplies [string index $side 0]] [dict get $signal_slots $side] $pads_per_side]
  place_pads -row $row $order
}
place_corners sg13g2_Corner

# Supply pads break the kit's rules where they abut another pad, so every gap keeps a filler.
place_io_fill -row IO_NORTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_SOUTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_EAST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_WEST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
connect_by_abutment
set bonded {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend bonded [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $bonded
remove_io_rows

# MACROS
# Core coordinates, snapped to the cells' grid. The macro placer's place_macro
# rejects R270 as lying outside the core, so the database is set directly.
proc place_in_core {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[$core xMin] + 10 * round(48 * floor($x / 0.48))}]
  set y [expr {[$core yMin] + 10 * round(42 * floor($y / 0.42))}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "FLOORPLAN [$inst getName] $orientation at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

proc find_macro {pattern} {
  set found {}
  foreach inst [macro_instances] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return $found
}

proc macro_size {pattern orientation} {
  set master [[find_macro $pattern] getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  if {$orientation in {R90 R270}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Ring banks on the west edge, pins east, around a 72 um channel at mid-height.
set ring_channel 72.0
lassign [macro_size *u_ring0.u_macro R90] ring_width ring_height
place_in_core [find_macro *u_ring0.u_macro] 0 [expr {$core_height / 2 - $ring_channel / 2 - $ring_height}] R90
place_in_core [find_macro *u_ring1.u_macro] 0 [expr {$core_height / 2 + $ring_channel / 2}] R90

# History on the south edge, pins north to the lanes, and context on the north
# edge, pins south to the demodulator, both centred.
lassign [macro_size *u_history.u_macro MX] history_width history_height
place_in_core [find_macro *u_history.u_macro] [expr {($core_width - $history_width) / 2}] 0 MX
lassign [macro_size *u_context.u_macro R0] context_width context_height
place_in_core [find_macro *u_context.u_macro] [expr {($core_width - $context_width) / 2}] [expr {$core_height - $context_height}] R0

# Queue banks on the east edge, pins west, below the keep-out with a 60 um channel.
set queue_channel 60.0
lassign [macro_size *u_queue0.u_macro R270] queue_width queue_height
if {2 * $queue_height + $queue_channel > $core_height - $keepout_edge} {
  error "the queue banks do not fit below the keep-out of a $core_height um core"
}
place_in_core [find_macro *u_queue0.u_macro] [expr {$core_width - $queue_width}] 0 R270
place_in_core [find_macro *u_queue1.u_macro] [expr {$core_width - $queue_width}] [expr {$queue_height + $queue_channel}] R270

# KEEP-OUT
# The process monitor takes the core's northeast corner: no cells and no
# wires on Metal1 to Metal5.
set core [$block getCoreArea]
set keepout [list [expr {[$core xMax] / 1000.0 - $keepout_edge}] [expr {[$core yMax] / 1000.0 - $keepout_edge}] [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]
create_blockage -region $keepout
set keepout_dbu [lmap value $keepout {expr {round($value * 1000)}}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# ROWS
# Rows stop at the macros' halos and at the keep-out, so the rails stay out of
# both, but for the pin-edge rows below. cut_rows sees only the macros, so
# rows under the keep-out are cut here.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
lassign $keepout_dbu keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set name [$row getName]
  set x [$box xMin]
  set y [$box yMin]
  set orient [$row getOrient]
  set site [$row getSite]
  odb::dbRow_destroy $row
  set left [expr {($keepout_x1 - $x) / $site_width}]
  if {$left > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $site_width
  }
  set right_x [expr {$keepout_x2 + ($site_width - ($keepout_x2 - $x) % $site_width) % $site_width}]
  set right [expr {([$box xMax] - $right_x) / $site_width}]
  if {$right > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right $site_width
  }
}

# PIN-EDGE ROWS
# Rows for the SRAM inputs' antenna diodes reach into each macro's halo on
# its pin edge (make_pin_rows), so that the grid gives them rails. The
# placement stage removes them, and the routing stage makes them again for
# the diodes.
make_pin_rows 0

# TIES
# Flops without a reset have their reset pin tied high, so each tie is split.
repair_tie_fanout -separation 5 [join $tie_high /]
repair_tie_fanout -separation 5 [join $tie_low /]

# CHECKS
global_connect
check_macros
check_supply
check_constraints
save_stage $build_dir/2_floorplan.odb
