source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

load_stage $build_dir/7_route.odb constraints/flow.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# POST-ROUTE REPAIR
# Extraction reads hold at the SRAM inputs up to 0.1 ns worse than global
# routing did, and a few SRAM pins just over their slew and capacitance
# limits, so both are repaired once more on extracted wires. The new buffers
# take the place of fill, and the nets that they split or that legalization
# moved are routed again, with their antennas.
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_route_$corner.spef
}
time_shift_hold
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
# Sign-off read SRAM data pins up to 5% over their slew limit and macro
# outputs 4% over their load after a repair with 10% margins, so a quarter
# is kept. Setup is repaired too, where extraction reads it short.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$net ne "NULL"} {
      lappend touched [$net getName]
    }
  }
}
global_route -end_incremental
place_fill
set violations 0
if {[llength $touched]} {
  detailed_route -output_drc $build_dir/8_route_drc.rpt -droute_end_iter 64 -verbose 1
  repair_routed_antennas $build_dir/8_antennas.rpt $build_dir/8_route_drc.rpt
}
# Antennas that diodes leave at macro inputs get a buffer beside the macro.
set antenna_buffers {}
if {[check_antennas -report_file $build_dir/8_antennas.rpt]} {
  remove_fillers
  global_route -start_incremental
  set antenna_buffers [buffer_macro_antennas $build_dir/8_antennas.rpt sg13g2_buf_2]
  global_route -end_incremental
  place_fill
  if {[llength $antenna_buffers]} {
    detailed_route -output_drc $build_dir/8_route_drc.rpt -droute_end_iter 64 -verbose 1
    repair_routed_antennas $build_dir/8_antennas.rpt $build_dir/8_route_drc.rpt
  }
}
puts "FINAL antenna buffers [llength $antenna_buffers]"
if {[llength $touched] || [llength $antenna_buffers]} {
  set report [open $build_dir/8_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "FINAL hold repair rerouted [llength [lsort -unique $touched]] nets, drc_violations $violations"

# FINAL DATABASE
# Extraction drops the router's patches, so the database and its DEF are written first.
save_stage $build_dir/8_final.odb
write_def $build_dir/8_final.def

# STREAMING INPUTS
# The streaming script takes the views that made the database, and the GDS of
# each: the kit's cells, pads and SRAMs, and the platform's bond pad.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layout [open $build_dir/8_final.views w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $layout "lef $lef"
}
puts $layout "gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
puts $layout "gds $kit/sg13g2_io/gds/sg13g2_io.gds"
puts $layout "gds $platform/gds/bondpad_70x70.gds"
foreach cell $macro_cells {
  puts $layout "gds [find_view [list $sram_views/gds] $cell.gds]"
}
close $layout

# The keep-out takes no fill, and the seal ring follows the die.
set file [open $build_dir/8_final.keepout w]
foreach blockage [$block getBlockages] {
  puts $file [lmap value [box_of [$blockage getBBox]] {expr {$value / 1000.0}}]
}
close $file
set die [$block getDieArea]
set file [open $build_dir/8_final.die w]
puts $file [expr {[$die dx] / 1000.0}]
close $file

# PARASITICS
extract_corners $build_dir/8_final

# REPORTS
report_corners final
report_paths $build_dir/8_final_paths.rpt
report_clock_latency -scenes slow -digits 3
report_clock_latency -scenes fast -digits 3
report_clock_skew -setup -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
set antennas [check_antennas -report_file $build_dir/8_antennas.rpt]
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set area [cell_area]
puts [format "FINAL cell_area_um2 %.0f antenna_nets %d hold_buffers %d hold_buffer_area_um2 %.0f hold_buffer_pct %.2f" \
  $area $antennas $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_supply
check_macros
