# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name spi_sclk -period $spi_sclk_period [get_ports spi_sclk]
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ELECTRICAL
# Every port is a pad. The board is modelled as a mid-size buffer on each
# input, clocks included, and as 10 pF on each output.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# CLOCK CROSSINGS
# tck is asynchronous to clk. Each crossing is bounded by one core period from
# its launching register, and its hold check is cut.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

if {!$scan_shift} {
  # clk and spi_sclk are asynchronous outside scan shift, so their crossings
  # get the same bound and hold cut. In shift the tester drives both with one
  # waveform and they are timed as related.
  set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
  set_max_delay 8.695 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
}

# RESETS
# rst_n and trst_n assert asynchronously and rst_n is released through a
# synchronizer, so they get the bound of a crossing and no hold check. The
# input delay only gives the bound a start.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# SAMPLE BUS
# The strobe is synchronized on chip and the I/Q flag is taken with the word,
# so both are bounded like a crossing.
set_input_delay 0.0 -clock clk [get_ports {sample_strobe sample_iq}]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {sample_strobe sample_iq}]
set_false_path -hold -from [get_ports {sample_strobe sample_iq}]

if {$scan_shift} {
  set_input_delay -clock clk -max 16.0 [get_ports sample_data*]
  set_input_delay -clock clk -min 0.0 [get_ports sample_data*]
} else {
  # Sample words are held 300 ns around the strobe and taken only behind its
  # synchronized edge, so they are bounded like a crossing.
  set_input_delay 0.0 -clock clk [get_ports sample_data*]
  set_max_delay 8.695 -ignore_clock_latency -from [get_ports sample_data*]
  set_false_path -hold -from [get_ports sample_data*]
}

# SPI
# Port budgets count from the clock at its pin, so the delays name the clock
# alone and no reference register.
if {$scan_shift} {
  # The tester holds MOSI low through shift, when every flop takes its scan
  # input and nothing captures MOSI anyway.
  set_case_analysis 0 [get_ports spi_mosi]

  # MISO carries no scan data and the tester does not strobe it in shift. The
  # output delay only gives the false path a start.
  set_output_delay 0.0 -clock spi_sclk [get_ports spi_miso]
  set_false_path -to [get_ports spi_miso]
} else {
  set_input_delay -clock spi_sclk -max 20.0 [get_ports spi_mosi]
  set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_mosi]
  set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
}

# spi_cs_n resets the shift state asynchronously and is synchronized into clk.
# The host drops it at least 25 ns before the first edge, so one core period
# bounds both uses and hold is cut.
set_input_delay 0.0 -clock spi_sclk [get_ports spi_cs_n]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports spi_cs_n]
set_false_path -hold -from [get_ports spi_cs_n]

# JTAG
set_input_delay -clock tck -max 40.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 0.0 [get_ports {tdi tms}]

# TDO is launched on the falling edge, which leaves 10 ns to the pin.
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# STATUS AND INTERRUPT
# irq is quasi-static and read by the host at its own pace. A change must
# reach the pin within one core period of its launching register, so the
# host never sees two changes in flight.
set_max_delay 8.695 -ignore_clock_latency -to [get_ports irq]

if {$scan_shift} {
  set_output_delay -clock clk -max 20.0 [get_ports status*]
  set_output_delay -clock clk -min 0.0 [get_ports status*]
} else {
  # Outside shift status shows the busy flags, or in capture the chain tails
  # that only the next shift reads, so it gets the bound of irq.
  set_max_delay 8.695 -ignore_clock_latency -to [get_ports status*]
}
