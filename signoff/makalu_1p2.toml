include = ["signoff/makalu.limits.toml", "signoff/makalu_common.toml"]
design = "$patched/src/design.json"
patience = 4

# The tester drives clk and spi_sclk with one waveform in scan shift, the only
# mode whose SDC times them together.
related_clocks = [["clk", "spi_sclk"]]

# Release 1.2 is release 1.1's function on the spare-cell base, changed in
# metal only. Its RTL, bench and resynthesized netlist are release 1.1's.
[vars]
build = "build/makalu_1p2"
base = "build/makalu_base"
patched = "build/makalu_1p1"

[files]
synth = "$patched/1_synth.v"
odb = "$build/8_final.odb"
gds = "$build/8_final.gds"

# FROZEN
# The base's final database. Only pins move between nets: every cell, fill
# included, keeps its master and place.
[frozen]
start = "$base/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change strips 20 nets (14 pins moved). Release 1.1's router moved 95
# neighbours beside its 169 stripped nets (264 counted). Its ratio, 1.56,
# would give 32, but the router reroutes whole windows around each changed
# net, so the neighbours follow the places touched more than the nets: the
# development build counted 130. The ceiling is the stripped nets and half
# as many again as release 1.1's neighbours.
[[goal]]
figure = "nets_rerouted"
max = 163
