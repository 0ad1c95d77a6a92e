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

# FROZEN
# Release 1.0's final database. The ECO adds gates, diodes and fill, removes
# the gates that its rewiring leaves dead, and moves no released cell.
[frozen]
start = "$released/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The gates that the rewired register inputs left driving nothing, which the
# ECO removes; the run record of release 1.1 lists each with its cell.
except = [
  "_50395_", "_50396_", "_50397_", "_50399_", "_50400_", "_50401_", "_50402_",
  "_50403_", "_50404_", "_50405_", "_50406_", "_50407_", "_50408_", "_50409_",
  "_50411_", "_50415_", "_50416_", "_50417_", "_50418_", "_50419_", "_50420_",
  "_50421_", "_50428_", "_50429_", "_50433_", "_50457_", "_50459_", "_50460_",
  "_50461_", "_50462_", "_50463_", "_50464_", "_50465_", "_50466_", "_50467_",
  "_50468_", "_53059_", "_53061_", "_53062_", "_53065_", "_53066_", "_53067_",
  "_59386_", "_59387_", "fanout9274"
]
reason = "the gates of release 1.0's read mux, LOSS, interrupt and IDCODE cones that the five rewired register inputs left driving nothing are removed"

# ECO SIZE
# Five register inputs change: two bits of the SPI read mux (VERSION and
# STATUS), the interrupt (LOSS) and two IDCODE capture bits. A read-mux bit
# selects among 25 registers, about 25 gates each; LOSS is the OR of 16
# counter bits, 7 gates; an IDCODE bit is 3 gates. So at most 63 gates are
# added, and at most as many of the released cones are removed with up to
# 12 of their repair buffers. Their nets, two a gate, and the 11 diode nets
# come to 287, and the router may move a third as many neighbours again.
# No released cell may move or change size.
[[goal]]
figure = "cells_added"
max = 63

[[goal]]
figure = "cells_removed"
max = 75

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
