include = ["signoff/makalu.limits.toml", "signoff/makalu_common.toml"]
design = "design.json"
patience = 4

# The tester drives clk and spi_sclk with one waveform in scan shift, the only
# mode whose SDC times them together.
related_clocks = [["clk", "spi_sclk"]]

# The spare-cell base: release 1.0's final database with the spare fabric and
# release 1.1's SRAM input diodes in free sites (flow/base.mk). It keeps
# release 1.0's function, so it is proved against release 1.0's netlist. It
# is the start of release 1.2, not a release, and is judged with --only.
[vars]
build = "build/makalu_base"
released = "build/makalu"

[files]
synth = "$released/1_synth.v"
odb = "$build/8_final.odb"
gds = "$build/8_final.gds"

[frozen]
start = "$released/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# BASE SIZE
# Placement compares positions only and equivalence passes a resized cell, so
# the goals hold every released cell. The fabric is 65 clusters of 13 spares
# and 5 ties. The 11 diodes on SRAM inputs and the 6 that the base stage's
# antenna rounds place are not counted as added cells, as release 1.1's 11
# were not.
[[goal]]
figure = "cells_added"
max = 1170

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
