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
# and 5 ties, 11 diodes go on SRAM inputs, and the antenna rounds of the base
# stage place 6 more on the two nets that the router moved aside for the
# fabric (run record of release 1.2).
[[goal]]
figure = "cells_added"
max = 1187

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
