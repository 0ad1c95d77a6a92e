# SCAN CAPTURE MODE
# Each domain is pulsed alone at its functional rate.
set clk_period 8.695
set spi_sclk_period 50.0
set scan_shift 0

# Capture keeps test mode and drops the scan enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/makalu.sdc
