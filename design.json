{
  "top": "makalu",
  "files": [
    "rtl/makalu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sample_in.sv",
    "rtl/channelizer.sv",
    "rtl/correlator_templates.sv",
    "rtl/correlator_lane.sv",
    "rtl/detection_arbiter.sv",
    "rtl/correlator.sv",
    "rtl/capture_ring.sv",
    "rtl/scheduler.sv",
    "rtl/crc16.sv",
    "rtl/three_of_six.sv",
    "rtl/demod_datapath.sv",
    "rtl/demod_decoder.sv",
    "rtl/demodulator.sv",
    "rtl/frame_queue.sv",
    "rtl/spi_shift.sv",
    "rtl/spi_regs.sv",
    "rtl/host_spi.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/test_ctrl.sv",
    "rtl/makalu_core.sv",
    "rtl/makalu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "spi_sclk", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "makalu_tb",
    "files": ["tb/makalu_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=claims +part=1",
                 "+test=claims +part=2",
                 "+test=workload",
                 "+test=tmode",
                 "+test=resets",
                 "+test=bist",
                 "+test=spi",
                 "+test=errors",
                 "+test=review",
                 "+test=strong",
                 "+test=maxlen",
                 "+test=interrupted +verilator+seed+7 +verilator+rand+reset+2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
