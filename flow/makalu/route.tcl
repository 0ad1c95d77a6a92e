source flow/makalu/setup.tcl
source flow/lib/openroad.tcl
source flow/makalu/reports.tcl

load_stage $build_dir/6_cts.odb constraints/flow.sdc
set block [ord::get_db_block]
set_corner_rc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# LAYERS
# TopMetal1 and TopMetal2 carry only the grid. Metal1 holds the cells' pins
# and rails, and Metal2 their access, so both keep most of their tracks free
# for the detailed router.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Any overflow stops the stage, with the congestion map kept for the viewer.
pin_access
set congestion $build_dir/7_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
  write_db $build_dir/7_route_failed.odb
  puts "ROUTE global route overflows, see $congestion and 7_route_failed.odb"
  error $message
}
puts "ROUTE overflow 0"
estimate_parasitics -global_routing
report_corners route_global

# REPAIR
# Slew, capacitance and hold on global-route wires, each followed by
# legalization and rerouting of the moved cells' nets. Hold takes two rounds,
# since legalizing its buffers moves it again (0.05 ns met, then -0.165 ns).
# Setup is left alone here, since global-route wires read it 0.5 to 0.9 ns
# worse than extraction did.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
time_shift_hold
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 0.05
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
}
estimate_parasitics -global_routing
report_corners route_repaired

# PIN DIODES
# A diode beside each SRAM input and at the side of each gate that an SRAM
# output drives (place_pin_diodes), after the last repair that can split
# their nets.
make_pin_rows 1
global_route -start_incremental
set pin_diodes [place_pin_diodes]
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
puts "ROUTE pin_diodes $pin_diodes"

# ANTENNAS
# Diodes go in before the filler cells, which would leave them no room.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# FILL CELLS
place_fill
check_placement -verbose

# DETAILED ROUTE
set_thread_count $threads
detailed_route \
  -output_drc $build_dir/7_route_drc.rpt \
  -output_maze $build_dir/7_maze.log \
  -droute_end_iter 64 \
  -verbose 1

repair_routed_antennas $build_dir/7_antennas.rpt $build_dir/7_route_drc.rpt

# REPORTS
set violations 0
if {[file exists $build_dir/7_route_drc.rpt]} {
  set report [open $build_dir/7_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
set antennas [check_antennas -report_file $build_dir/7_antennas.rpt]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
puts "ROUTE drc_violations $violations antenna_nets $antennas diodes $diodes"

# CHECKS
global_connect
check_placement -verbose
check_supply
check_macros
save_stage $build_dir/7_route.odb
write_def $build_dir/7_route.def
