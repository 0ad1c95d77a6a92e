# BIST MODE
set clk_period 8.695
set spi_sclk_period 50.0
set scan_shift 0

# The march runs with test mode and the scan enable low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The march owns every macro for the whole run, so the ownership flop is held
# set and the functional macro enables that it forces low are not timed.
# Synthesis names every flop after its RTL register, and scan and the tree
# keep the name, so the pin is the register u_core.bist_own of mbist.
set_case_analysis 1 [get_pins u_core.bist_own/Q]

source constraints/makalu.sdc
