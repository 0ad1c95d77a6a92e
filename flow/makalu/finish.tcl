source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

load_stage $build_dir/7_eco3.odb constraints/flow.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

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
