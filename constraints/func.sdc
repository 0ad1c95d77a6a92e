# FUNCTIONAL MODE
set clk_period 8.695
set spi_sclk_period 50.0
set scan_shift 0

# Test mode and scan enable are tied off on the board in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/makalu.sdc
