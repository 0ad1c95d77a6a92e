source flow/makalu/setup.tcl
source flow/lib/openroad.tcl

load_stage $build_dir/3_pdn.odb constraints/flow.sdc
set block [ord::get_db_block]
set place_density [setting PLACE_DENSITY 0.60]

# MACRO HALOS
# The rows already stop 40 um from each macro. The halo is also kept on each
# instance for placement and the checks, only now because pdngen cuts the
# supply ring wherever an instance halo reaches it.
set halo [expr {round($macro_halo * 1000)}]
foreach inst [macro_instances] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# PIN-EDGE ROWS
# The grid has their rails. They leave until the routing stage's diodes
# (make_pin_rows), so no cell is placed in a halo.
remove_pin_rows

# GLOBAL PLACEMENT
global_placement -density $place_density -routability_driven

# ELECTRICAL REPAIR
# Slew, capacitance and the fanout limit of 8, from placement parasitics.
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# The fanout trees that repair_design builds from single-drive buffers cost
# up to 2.8 ns on the demodulator's control nets, so setup is repaired here
# from placement parasitics. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts [format "PLACE cells %d cell_area_um2 %.0f wns_ns %.3f tns_ns %.3f hold_ns %.3f" $cells $cell_area \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
check_supply
check_macros
check_constraints
save_stage $build_dir/4_place.odb
