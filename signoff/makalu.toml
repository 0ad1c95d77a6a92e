include = ["signoff/makalu.limits.toml", "signoff/makalu_common.toml"]
design = "design.json"
patience = 4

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
