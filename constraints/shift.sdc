# SCAN SHIFT MODE
# The tester drives clk and spi_sclk with one 25 MHz waveform.
set clk_period 40.0
set spi_sclk_period 40.0
set scan_shift 1

# Shift holds test mode and the scan enable for the whole load and unload.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/makalu.sdc
