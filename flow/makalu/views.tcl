source flow/makalu/setup.tcl
source flow/lib/openroad.tcl

# A session makes the views of one corner, or the SDC of one mode, or the
# views that need neither. Corners and modes each get a session of their own,
# because with several corners loaded a timing view takes the slow corner's
# clock-to-output, and case analysis set in one mode stays set in the next.
set corner [setting VIEW_CORNER ""]
set mode [setting VIEW_MODE ""]
set corners [list [expr {$corner eq "" ? "slow" : $corner}]]
set views_dir [setting VIEWS_DIR $build_dir/views]
file mkdir $views_dir
set_thread_count $threads
read_libraries
read_db $build_dir/8_final.odb
set block [ord::get_db_block]

# TIMING VIEW
# A driving cell in the SDC would be counted into every arc of the model, so
# the functional mode is read with the board's driver left out.
if {$corner ne ""} {
  rename ::set_driving_cell ::board_driving_cell
  proc ::set_driving_cell {args} {}
  read_constraints constraints/func.sdc
  rename ::set_driving_cell {}
  rename ::board_driving_cell ::set_driving_cell
  set_propagated_clock [all_clocks]
  read_spef $build_dir/8_final_$corner.spef
  file copy -force $build_dir/8_final_$corner.spef $views_dir/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
  puts "VIEWS ${design}_$corner.lib and ${design}_$corner.spef"
  exit
}

# MODE CONSTRAINTS
# The mode's SDC as sign-off reads it, written out flat with every object
# named, so that it reads without the project's Tcl variables.
if {$mode ne ""} {
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  puts "VIEWS ${design}_$mode.sdc"
  exit
}

# LAYOUT ABSTRACT AND NETLISTS
# The netlist without supply pins leaves out the fill and the antenna diodes,
# like the one that the simulations read. The one with supply pins keeps every
# instance for LVS.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
puts "VIEWS $design.lef, $design.v and ${design}_pg.v"

# PAD LIST
# Pads by side, numbered south to north on the west and east sides and west
# to east on the north and south sides, with the centre of each bond pad.
set die [$block getDieArea]
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [lindex [lsort -integer -index 1 -stride 2 [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]] 0]
  set along [expr {$side in {west east} ? $y : $x}]
  set cell [$master getName]
  set signal ""
  set direction supply
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] eq "pad" && $net ne "NULL"} {
      set signal [[lindex [$net getBTerms] 0] getName]
      set direction [expr {$cell eq "sg13g2_IOPadIn" ? "in" : "out"}]
    }
  }
  if {$signal eq ""} {
    regexp {^u_pad_([a-z]+)_} [$inst getName] -> kind
    set signal [string toupper $kind]
  }
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    error "pad [$inst getName] has no bond pad"
  }
  set bond_box [$bond getBBox]
  lappend pads [list $side $along [$inst getName] $cell $signal $direction \
    [expr {([$bond_box xMin] + [$bond_box xMax]) / 2000.0}] [expr {([$bond_box yMin] + [$bond_box yMax]) / 2000.0}]]
}
set file [open $views_dir/${design}_pads.csv w]
puts $file "side,position,pad,cell,signal,direction,bond_x_um,bond_y_um"
foreach side {west south east north} {
  set position 0
  foreach pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $side]] {
    lassign $pad side along name cell signal direction bond_x bond_y
    puts $file [join [list $side [incr position] $name $cell $signal $direction $bond_x $bond_y] ,]
  }
}
close $file
puts "VIEWS ${design}_pads.csv with [llength $pads] pads"
