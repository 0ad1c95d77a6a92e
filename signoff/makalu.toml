include = ["signoff/makalu.limits.toml", "signoff/makalu_common.toml"]
design = "design.json"
# Every tool's time-out is multiplied by patience, and gatesim waits 20
# minutes a run before that. On the final netlist the bench runs 30 to 40
# times as long as on the RTL: each part of the claims run took 68 minutes
# alone on release 4.2's final netlist, and runs beside the other checks take
# up to twice their time alone, so 10 gives each run 200 minutes.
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
