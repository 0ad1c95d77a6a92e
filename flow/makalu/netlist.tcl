source flow/makalu/setup.tcl

# FINAL NETLIST
# The netlist that the scan shift, BIST and reset simulations read.
read_db $build_dir/8_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} $build_dir/8_final.v
puts "NETLIST written $build_dir/8_final.v"
