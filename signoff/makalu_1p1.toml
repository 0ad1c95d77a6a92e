include = ["signoff/makalu.limits.toml", "signoff/makalu_common.toml"]
design = "$build/src/design.json"
patience = 4

# The tester drives clk and spi_sclk with one waveform in scan shift, the only
# mode whose SDC times them together.
related_clocks = [["clk", "spi_sclk"]]

# Release 1.1 is an ECO on release 1.0's final database, from the patched
# copy that make writes (eco/ and flow/eco.mk).
[vars]
build = "build/makalu_1p1"
released = "build/makalu"

# The resynthesized patched RTL is the netlist that the ECO's result is proved against.
[files]
synth = "$build/1_synth.v"
odb = "$build/8_final.odb"
gds = "$build/8_final.gds"
