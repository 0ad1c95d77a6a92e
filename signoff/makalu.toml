include = "signoff/makalu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/makalu/1_synth.v"
odb = "build/makalu/6_final.odb"
gds = "build/makalu/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# PORTS
# Every port is a pad: the board drives inputs and loads each output with 10 pF.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

# POWER
[power]
workload = "test=workload"
mode = "func"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["status*"]
stage = "layout"
reason = "scan flops, chain wiring and lockup latches are added after synthesis"
