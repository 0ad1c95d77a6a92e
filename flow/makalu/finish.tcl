source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

load_stage $build_dir/7_route.odb constraints/flow.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# FINAL DATABASE
# Extraction drops the router's patches, so the database and its DEF are written first.
save_stage $build_dir/8_final.odb
write_def $build_dir/8_final.def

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
# The keep-out takes no fill.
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
# The kit's rules are nominal. Capacitance is scaled by 1.12 at the slow
# corner and 0.88 at the fast one, the spread of the kit's other rule sets,
# as sign-off does. Cuts keep the technology LEF's resistance.
set tech_text [read [open $tech_lef]]
foreach {all name body} [regexp -all -inline {LAYER (\w+)\s+TYPE CUT ;(.*?)END \1} $tech_text] {
  if {[regexp {RESISTANCE\s+([\d.]+)} $body -> ohms]} {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build_dir/8_final.spef
set spef [read [open $build_dir/8_final.spef]]
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  set file [open $build_dir/8_final_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
  close $file
}
unset spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_final_$corner.spef
}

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
