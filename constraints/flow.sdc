# IMPLEMENTATION
# One set of functional clocks with test_mode and scan_en left free, so that
# placement and repair see the scan paths beside the functional ones.
set clk_period 8.695
set spi_sclk_period 50.0
set scan_shift 0

source constraints/makalu.sdc

# TEST CONTROL
# test_mode and scan_en change only while the clocks are stopped, so they are
# bounded like an asynchronous input.
set_input_delay 0.0 -clock clk [get_ports {test_mode scan_en}]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]
