# CORNERS
# The kit's three corners, with the pad cells' Liberty read beside the standard cells.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
# The kit's own SRAM timing views; the flow platform's copies state max_capacitance in the wrong unit.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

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
# Every port is a pad. The board drives each input like a mid-size buffer and
# loads each output with 10 pF.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

# The 10 pF board load lies beyond the output pads' own 2.1 pF and 1.2 ns limits,
# though within their delay tables, which reach 15 pF.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_status_*/pad", "u_pad_tdo/pad"]
reason = "the output pad drives the 10 pF board load, which its delay tables cover and its own limits do not"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["sample_strobe"]
to = ["u_core.u_sample_in.u_strobe_sync.stage1"]
reason = "the strobe passes the two-stage u_strobe_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["sample_data", "sample_iq"]
reason = "the word is held 300 ns around the strobe and taken only on the synchronized strobe edge"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_host_spi.u_cs_sync.stage1"]
reason = "chip select passes the two-stage u_cs_sync on clk before it sets spi_enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_spi.rx_toggle"]
reason = "the byte toggle of the shift domain passes the two-stage u_rx_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_spi.rx_byte", "u_core.u_host_spi.rx_first"]
reason = "the byte is held for a whole byte time and taken on clk only when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_spi.tx_toggle"]
reason = "the handover toggle passes the two-stage u_tx_sync on spi_sclk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_spi.tx_byte"]
reason = "the holding register is written at least 300 ns before use and loaded on spi_sclk only when the synchronized toggle has changed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.bist_start_request"]
reason = "the start request, high for one tck period, passes the two-stage u_request_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.bist_done", "u_core.bist_running"]
reason = "done and running pass the two-stage u_done_sync and u_running_sync on tck"

[[crossing]]
scheme = "qualified"
from = ["u_core.bist_fail", "u_core.bist_fail_addr", "u_core.bist_cycles"]
reason = "the march results are constant while done is high and are captured on tck only behind the synchronized done"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_jtag_tap.ir*", "u_core.bist_start_request"]
reason = "rst_n also clears the TAP's instruction and start request directly. The BIST procedure keeps tck still around rst_n, and a release that meets a tck edge leaves IDCODE or the shifted code, neither of which starts a march"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts at once and is released by the two-stage reset_sync of test_ctrl"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer, so rst_n clears every core flop directly and the tester holds it high through shift and capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP directly. In Test-Logic-Reset every TAP flop takes its reset value again, except the state, whose next code differs in one bit, and the first stages of u_done_sync and u_running_sync, which take bist_done and bist_running and can go to 1. Their second stages take the reset value on that edge whether or not the release is seen, so a release near a tck edge ends in a legal state"

[[crossing]]
scheme = "other"
from = ["u_core.u_host_spi.spi_enable"]
reason = "the clk flag releases the SPI domain reset only while spi_cs_n is seen high, when the host does not clock spi_sclk"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_host_spi.u_shift.*"]
reason = "spi_cs_n high holds the shift state in reset and the host drops it at least 25 ns before the first spi_sclk edge. In test mode the gate that rst_n drives masks it"

# POWER
# Activity from the workload run's full-load phase, between the window FIGUREs
# that it prints, in which all eight contexts are busy.
[power]
workload = "test=workload"
mode = "func"
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

# SCAN
# With test_mode at 0 the status pads show the busy flags in both netlists, so
# they stay compared. The chains only add loads to the sample_data pads.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["sample_data*"]
stage = "layout"
reason = "scan stitching rewires every flop's scan input and enable, the chain heads on sample_data and the status multiplexer, after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch (sg13g2_dllrq_1) passes a chain from one clock tree to the next and is open while the launching clock is low, so the capturing flop gets half a shift period of hold"

# TEST HAND-OFF
# The chain order handed to test is a committed copy of the one that
# scripts/chain_order.py writes from the final database with the views.
[[rebuilt]]
committed = "doc/scan_chains.txt"
built = "$build/scan_chains_final.txt"
