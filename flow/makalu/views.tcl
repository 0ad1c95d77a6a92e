source flow/makalu/setup.tcl
source flow/lib/openroad.tcl

# One corner a session, since with several loaded a timing view takes the
# slow corner's clock-to-output.
set corner [setting VIEW_CORNER slow]
set corners [list $corner]
set views_dir [setting VIEWS_DIR $build_dir/views]
file mkdir $views_dir
set_thread_count $threads
read_libraries
read_db $build_dir/8_final.odb

# TIMING VIEW
# A driving cell in the SDC would be counted into every arc of the model, so
# the functional mode is read with the board's driver left out.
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

# CORNER-FREE VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog $views_dir/$design.v
  write_sdc -no_timestamp $views_dir/$design.sdc
  puts "VIEWS $design.lef, $design.v and $design.sdc"
}
