include = ["signoff/makalu.limits.toml", "signoff/makalu_common.toml"]
design = "design.json"
# Every tool's time-out is multiplied by patience, and gatesim waits 20
# minutes a run before that. On the final netlist the bench runs 30 to 40
# times as long as on the RTL: each part of the claims run took 57 to 65
# minutes in release 4.3's sign-off, against 80 minutes at a patience of 4,
# and in release 4.2's sign-off runs beside the other checks took up to twice
# their time alone, so 10 gives each run 200 minutes.
patience = 10

# The tester drives clk and spi_sclk with one waveform in scan shift, the only
# mode whose SDC times them together.
related_clocks = [["clk", "spi_sclk"]]

# The flow's build folder; another run is judged with -D build=FOLDER.
[vars]
build = "build/makalu"

[files]
synth = "$build/1_synth.v"
odb = "$build/8_final.odb"
gds = "$build/8_final.gds"
